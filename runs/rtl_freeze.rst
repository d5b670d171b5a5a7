RTL freeze
==========

The RTL is frozen at commit c1ba21d, its last change. The partitions' RTL has not changed since
af95aaa, the first freeze, from which both partitions' signed-off layouts (G9, L13 and their
rebuilds G13, L18) are built. The top's RTL changed after that freeze in 8bd2d5b, 0ae1ae8 and
5408039, because the top bench found loads under which it missed the throughput requirement and
the preparation time (job_queue_change.rst), and in c1ba21d, which gives the top 22 scan chains
in place of 20 (``scan_in`` and ``scan_out`` of 56 bits), because the job queue's flops filled
20 chains to 625 or 626 flops against the plan's 600 (S11). c1ba21d changes no logic: the
partitions' chains move up by two, and the top bench and its coverage pass on it unchanged.
T21 is of 0ae1ae8; T22, C13, R8, E16 and S11 are built from 5408039, and every later top run
from c1ba21d; T10 to T20 and the routed tops R5 to R7, E13 to E15 and N1 to N5 are of
af95aaa's RTL. A later change to rtl/ needs a reason from a report, a review finding
or a failing test, named in its commit.

The last RTL changes before the first freeze came from the top's placement runs T6 to T10
(runs/biotite_ide_placement.rst): registered crossings between the front end and the back end,
a reset register per region, the one-cycle-old mask-ready copy at egress with its assertion,
and the config control fields copied from the head in idle cycles. Their function checks are
in runs/function_checks.rst.

Outlines
--------

=============  ====================  ===========  ===============================  =========
level          width x height        area         channels                         run
=============  ====================  ===========  ===============================  =========
biotite_ide    415.692 x 277.02 um   115,154 um2  2.13 to 2.36 um between blocks   T13, C5
cipher_lane    101.412 x 114.48 um   11,610 um2                                    L13
ghash_unit     151.524 x 94.77 um    14,360 um2                                    G9
=============  ====================  ===========  ===============================  =========

The top's outline is 1.5006:1. Its seven channels, from the floorplan log of T13::

  channel u_counters.u_macro       u_ghash                    2.20 um
  channel u_counters.u_macro       u_key_store.u_macro        2.24 um
  channel u_ghash                  u_key_store.u_macro        2.20 um
  channel u_ghash                  u_ksb_a.u_macro            2.13 um
  channel u_lane0                  u_lane1                    2.36 um
  channel u_lane1                  u_lane2                    2.36 um
  channel u_lane2                  u_lane3                    2.36 um

What stayed open at the first freeze: the top has not passed its sign-off (its clock tree does not
hold its balance after routing, runs/biotite_ide_clock.rst), and the top's own cells are about
30,700 against 30,000 (signoff/pending).
