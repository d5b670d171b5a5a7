Biotite-IDE integration notes
=============================

Biotite-IDE is delivered as one hard block, ``biotite_ide``, in ASAP7, 415.692 x 277.02 um,
with four ``cipher_lane`` partitions and one ``ghash_unit`` partition merged into its layout.
It comes in two revisions: the base, with today's port budgets, and ``north``, with the egress
channel on the north edge and the link layer's tighter budgets. These notes give what the chip
top needs to place, connect, time and test it.

The base on the frozen RTL of c1ba21d has no signed-off layout yet, and no routed one. E15,
the last signed-off layout, is of af95aaa's RTL, before the scheduler change, and its figures
below show what the flow reached there. E16, the timing ECO of the top on 5408039, is routed
and fails sign-off on hold at FF (-3.5 ps on two endpoints) and on one clock pin's slew
(323.3 ps against 320 ps).
The revision ``north`` has no signed-off layout yet. The figures below are
E15's unless a line says otherwise, and the README lists what is open.

What make delivers
------------------

``make handoff-biotite_ide`` (base) and ``make handoff-biotite_ide-north`` write the views into
build/handoff/REVISION/, and check that each reads back (LEF and Liberty load in OpenROAD, the
netlists link, the GDS opens in KLayout with ``biotite_ide`` as its only top cell).

==================  ====================================  ======================================
folder              files                                 notes
==================  ====================================  ======================================
``top/``            ``biotite_ide.gds``                   partitions merged; the SRAM and
                                                          register-file cells are empty
                    ``biotite_ide.lef``                   abstract, pins and obstructions
                    ``biotite_ide_SS.lib``, ``_TT``,      timing models, each written with one
                    ``_FF``                               corner loaded, functional mode
                    ``biotite_ide.v``, ``.spef``          final netlist and its extraction
                    ``biotite_ide.func.sdc``,             constraints by mode
                    ``biotite_ide.shift.sdc``
``cipher_lane/``,   LEF, Liberty at SS, TT and FF,        the partitions' own views, the same
``ghash_unit/``     netlist, SPEF                         in both revisions
==================  ====================================  ======================================

The base's hand-off was built from E15 and read back (HANDOFF CHECK PASS, 3 minutes); E15's
views are of af95aaa's RTL, not of the frozen RTL of c1ba21d. The Makefile builds the hand-off
from the timing ECO's layout, the flow variant ``eco``. ``north``'s has not been built.

The project's SDCs take the port budgets from the mean clock arrival at the registers, with
the sign-off command's own procedures (``at_mean_arrival``). The hand-off does not copy them.
It reads each mode's SDC on the final layout as sign-off does (tree built, routed parasitics,
the three corners, ``scan_en`` held low in func) and writes it out with OpenSTA's ``write_sdc``,
so that every port budget names its reference register clock pin and the file sources nothing.
The read-back check loads each delivered SDC on the delivered netlist with the platform's slow
Liberty and the partitions' SS models, and fails on a ``source`` line or a call of the sign-off
procedures. E15's delivered views were built before this change, with the project's SDCs
copied, and have not been built again. The Liberty models are of the functional mode only: in
them ``scan_en`` has a hold arc and no setup arc.

Pins
----

All signal pins are on M4, 0.024 x 0.24 um, on M4 tracks, in bus order from the south.

==========  =====================================================  =========================
edge        pins                                                   y (um)
==========  =====================================================  =========================
west        ``ing_credit``, ``ing_valid``, ``ing_data[543:0]``     115.9 to 221.0, with
                                                                   ``clk`` at 147.5 and
                                                                   ``rst_n`` at 149.5
west        ``desc_valid``, ``desc_ld``, ``desc_flits``,           221.7 to 232.7
            ``desc_ready``
west        ``scan_en``, ``scan_in`` and ``scan_out`` of the top,  233.4 to 275.7
            ``u_lane0``, ``u_lane1`` and ``u_ghash`` (42 each)
east        ``scan_in`` and ``scan_out`` of ``u_lane2`` and        116.0 to 122.7
            ``u_lane3`` (12 each)
east        ``egr_credit``, ``egr_valid``, ``egr_data[543:0]``     123.0 to 275.8
==========  =====================================================  =========================

In ``north`` the 546 egress pins (``egr_valid``, ``egr_data[0]`` to ``egr_data[543]``,
``egr_credit``, west to east) move to the north edge between x = 292.4 and 414.8 um,
alternately on M5 (0.024 um wide) and M7 (0.032 um), 0.24 um long. Every other pin stays.

Clock and port budgets
----------------------

There is one clock, ``clk``: 943 ps in the functional mode and 10 ns in scan shift. Port
budgets count from the mean clock arrival at the block's registers, so the chip top must
deliver the clock to ``clk`` with that latency in mind.

======================================  ===========  ===========  ===========
figure (E15)                            SS           TT           FF
======================================  ===========  ===========  ===========
mean clock arrival at the registers     598.9 ps     465.5 ps     388.5 ps
registers, earliest to latest           559.0 to     435.5 to     360.2 to
                                        643.8 ps     514.8 ps     440.6 ps
registers on port paths (1,136)         559.0 to     435.5 to     362.1 to
                                        627.3 ps     493.8 ps     425.7 ps
======================================  ===========  ===========  ===========

The mean arrivals are sign-off's figures for E15; the ranges were read from sign-off's timing
tables of E14 (each register's arrival is the mean of its early and late arrival), whose tree
and repair E15 shares, with the same means. The registers on port paths stay within 5% of the
period of the mean at every corner (sign-off's port skew figure is 40.0 ps on E15, at SS).
The partitions' clock pins
arrive early by their own trees' latency, which their Liberty views carry.

==================================  =========  ===========  ===============  ==========================
ports                               direction  base (max)   ``north`` (max)  E15 worst slack at SS
==================================  =========  ===========  ===============  ==========================
``ing_valid``, ``ing_data``         in         425 ps       515 ps           +92.3 ps
``ing_credit``                      out        375 ps       375 ps           +355.9 ps
``egr_valid``, ``egr_data``         out        375 ps       470 ps           +193.3 ps
``egr_credit``                      in         380 ps       380 ps           +144.8 ps
``desc_valid``, ``desc_ld``,        in         380 ps       380 ps           +166.1 ps
``desc_flits``
``desc_ready``                      out        375 ps       375 ps           +329.7 ps
``scan_in``                         in         380 ps       380 ps
``scan_out``                        out        375 ps       375 ps
==================================  =========  ===========  ===============  ==========================

Every minimum delay is 0. ``scan_en`` is held low in the functional mode and has no budget
there. It changes between shift and capture at the shift clock, so the shift mode times it
from its port to every scan enable and clock-gate test enable, with 2 ns of the 10 ns period
outside the block and a minimum of 0, in both revisions. Inputs are driven by a ``BUFx4_ASAP7_75t_L`` and outputs load 5 fF.
The uncertainty is 28 ps for setup and 8 ps for hold, with 5% derates both ways (10% on the
SRAMs, which have a typical view only).

Power
-----

The supplies are ``VDD`` (0.7 V nominal) and ``VSS``. The top's grid runs M1 and M2 rails, M5, M6 and M7
straps, and a mesh of M8 straps 2.0 um wide on a 6.0 um pitch and M9 straps 1.6 um wide on an
8.0 um pitch; the block pins are the M9 straps, 51 for VDD and 52 for VSS, the height of the
die. The plan feeds them from bumps on a 50 um array of 16 um pads for each rail, the two
arrays offset by half a pitch; the 210 VDD and 288 VSS source points are in
signoff/biotite_ide.sources.toml.

The 2.5% static drop limit of each rail is shared as 1.8% at the top and 0.7% in each
partition. Fed at the bumps, E15 reads 1.39% on VDD (worst at the register file
``u_counters``) and 1.62% on VSS (over ``u_ghash``), within the top's share; R6, on the grid
before 3431851, read 2.71% and 2.61% (runs/biotite_ide_ir.rst). The partitions read 0.53%
(lane) and 0.49% (GHASH). The analysis takes 6 mW for each 64x256 SRAM and 3 mW for
the 64x64 register file on top of their Liberty power, and the workload's activity; power at TT
is 240.9 mW (R6).

Reset
-----

``rst_n`` is asynchronous, active low, and enters a two-flop synchronizer; every other flop has
a synchronous reset. It must be low for at least 8 cycles with the clock running. After it
rises the block returns no ingress credit and counts no egress credit for 16 cycles (the quiet
time), and its own reset has ended by cycle 3 after ``rst_n`` rises. The interface note gives
the details.

Scan
----

Every flop but the reset synchronizer's is on a chain, 56 chains in all: 22 of the top, six in
each lane (502) and ten in GHASH (536 or 537), numbered as in the interface note. The top's
12,516 scan flops filled its earlier 20 chains to 625 or 626 flops, over the plan's limit of
600, so the top has two more scan inputs and two more scan outputs; an even split gives 568
or 569 flops a chain, which the scan shift measured on the top's placement T24 (S12); no final
netlist of this RTL has been built yet. E15, of af95aaa's RTL, has
54 chains (20 of the top, 546 or 547 flops). Shift runs at the 10 ns clock with ``scan_en``
high; the scan flops have only an inverted output, so each chain inverts. A shift simulation through every chain passes on E15's final
netlists (S10).

Estimates and open items
------------------------

- The SRAM and register-file models are typical only, so every SRAM path at SS and FF is an
  estimate.
- The project's flat timing misses two scan-input paths in the functional mode on E15 (setup
  -6.6 ps at SS into ``u_lane1``, hold -0.6 ps at FF into ``u_band_broadcast``), which sign-off
  passes. Both start at a ``scan_in`` port and end at a scan input, so they matter only if the
  chip top drives ``scan_in`` in the functional mode.
- The revision ``north`` has no layout, sign-off or hand-off yet.
