Layout of the frozen RTL (c1ba21d)
==================================

This record holds the layout runs of the frozen RTL of c1ba21d: the partitions rebuilt on a
fifth machine, whose build folder started empty, the top's placement and its scan shift, and
the first run of the timing ECO's clock code. No top of c1ba21d has been given its clock tree,
routed, repaired by the ECO or signed off yet, and the revision north has not been built on
it; the last signed-off top is E15, of af95aaa's RTL.

Runs
----

=====  ===========  ==========================================  ========  =======  ======  ======
run    level        what                                        WNS (ps)  TNS      hold    cells
=====  ===========  ==========================================  ========  =======  ======  ======
G14    ghash_unit   rebuild on d9df3a1, final, SIGNOFF PASS     +26.5     0.0      +4.7    34,351
L19    cipher_lane  rebuild on d9df3a1, final and views         +15.3     0.0      +7.1    57,235
T23    biotite_ide  placement on d718f62's scripts              -3.6      -16.1    +0.7    46,200
T24    biotite_ide  placement on d9df3a1's scripts              -5.2      -38.5    +0.4    47,920
S12    biotite_ide  scan shift of T24's placement, pass
=====  ===========  ==========================================  ========  =======  ======  ======

Setup is at SS and hold at FF, from the flow's stage reports; placed figures have ideal clocks
and rest on the partitions' placed views and the SRAMs' typical-only views.

G14 is ``make views-ghash_unit`` from an empty build folder on the scripts of d9df3a1, four
threads: its final netlist and DEF are byte for byte G13's (``6_final.v`` 8dad2aee...,
``6_final.def`` 67fcb9fe..., SHA-256), the detailed route ends with 0 markers, and ``signoff
run signoff/ghash_unit.toml -j 3 --record`` gives ``SIGNOFF PASS ghash_unit: 28 passed`` in
31 minutes, with figures equal to those already in runs/signoff.csv. Beside two routes and a CI
trial on this machine it took 3 h 41 min from synthesis to views (its detailed route 2 h 38
min).

L19 is the lane's rebuild beside it, on the same scripts and four threads: its final netlist
and DEF are byte for byte L18's (``6_final.v`` 9043eced..., ``6_final.def`` c0a1e4c6...), the
detailed route ends with 0 markers after five iterations, and the final report reads L18's
+15.3 ps and +7.1 ps. It took 5 h 43 min from synthesis to views, its detailed route 4 h 8 min
(L18 on the machine before: 2 h 35 min in all). Its sign-off was not run on this machine.

T23 placed the top on c1ba21d with the scripts of d718f62 on the machine before this one; only
the figures above were kept, its reports went with that machine. T24 places it again from the
scripts of d9df3a1 (``make place-biotite_ide``, eight threads in the placement steps), whose
partition views limit the slew at their input pins to 80 ps (flow/lib/view_limits.tcl). That
is the only change between the two, and T24 has 1,720 cells more than T23. Its worst path is a
chain tail, ``u_mac_queue.g_entry[1].counter_q[11]`` through eight wire buffers into
``scan_out[21]`` (545.2 ps against 540.0 ps). Synthesis: 38,280 top cells and 12,516 flops;
cell area 8,434.9 um2, utilization 65.2%. A first try of T24 on the machine before gave the
same figures; only they were kept.

.. image:: biotite_ide_t24.png
   :width: 60%

T24 drawn from its placement boxes by flow/lib/picture.py: the four lanes along the south edge,
GHASH and the SRAMs in the north half, the top's cells coloured by placement region.

S12 is ``make scan-sim-biotite_ide`` on T24's placement: ``SCAN SIM PASS``, 56 chains,
12,514 scan flops, 1,170 shift cycles of 10 ns. The top's 22 chains hold 568 (chain 0) or 569
flops, the lanes' 502 and GHASH's 536 or 537, all within the plan's 600. The scan shift of a
final netlist of c1ba21d, which the plan's limit is judged on, has not run.

Partition input slew on T24
---------------------------

Flat timing on E16 read setup -48.1 ps on ``u_reset_sync.rst_sync_n`` into ``u_lane0/reset_n``:
the views that ``write_timing_model`` writes give each input one setup and one hold number,
taken at the ideal slew of the view's SDC, while the top drove the lanes' ``rst_n`` at 190 to
270 ps. The views now carry a ``max_transition`` of 80 ps on every input pin but the clock and
supplies, so the top's repair must meet it. A session on T24's placed database (placement
parasitics, SS) read all 1,150 connected partition input pins: one over 80 ps
(``u_ghash/hk_len[4]``, 80.3 ps), then 79.3 ps on two more ``hk_len`` pins and 78.3 ps on
``u_lane2/scan_in[0]``; no lane ``rst_n`` pin is among the ten slowest (the tenth is 53.7 ps).
The global route's repair reads the same limits. Whether the flat-timing miss is gone can only
be read on a routed top.

Timing ECO clock code
---------------------

The ECO's clock code of d718f62 (driver resize, a split of a net's far loads, hold uncertainty
below edited clock nets) had only been parsed. It was run on G14's routed database, in a flow
variant of its own, with the ECO stage's partition settings and a trial target of 40 ps in
place of the top's 295 ps, so that some of GHASH's clock pins (up to 76.7 ps) are over it::

  make -f $FLOW_HOME/Makefile DESIGN_CONFIG=$PWD/flow/lib/route.mk \
    BLOCK_CONFIG=$PWD/flow/ghash_unit/config.mk WORK_HOME=$PWD/build/ghash_unit NUM_CORES=3 \
    DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*' \
    FLOW_VARIANT=ecotest ECO_SOURCE=base ECO_SETUP_MARGIN=20 ECO_HOLD_MARGIN=15 \
    ECO_SLEW_MARGIN=20 ECO_CAP_MARGIN=20 ECO_CLOCK_DRIVER=BUFx16f_ASAP7_75t_SL \
    ECO_CLOCK_SLEW_TARGET_PS=40 ECO_CLOCK_EDIT_HOLD_PS=28 do-script SCRIPT=$PWD/flow/lib/eco.tcl

Three faults came out, and a0c7466 mends them:

- ``insert_buffer`` takes ``-buffer_name`` and ``-net_name`` as stems and numbers them
  (``eco_clock_split7917``, ``eco_clock_split_net7915``), so looking the net up by the given
  name returned NULL and the stage stopped. The new net and buffer are now taken from a moved
  load.
- The far loads were those beyond half the farthest load's distance; on
  ``clknet_0_state_z_clk`` that was all 16, so the new buffer only stood in series.
- A pin of the list made before the splits then sat on the new net, which was split again: 12
  buffers in series on that net, hold -104.6 ps and setup -27.7 ps after the repair.

With the mend the split takes the far half of the loads by count, and each net is split once:

======================================  ==============================================
step (trial target 40 ps)               result
======================================  ==============================================
drivers resized to BUFx16f              21 (BUFx8 and BUFx12 tree buffers)
nets split                              7: 8 of 16, 8 of 16, 9 of 19, 7 of 15, 7 of 15,
                                        5 of 10 and 8 of 16 loads
pins left over the target               15, nine of them tree-root inputs whose driver
                                        is not a buffer (reported, left)
timing after the clock edits            setup -0.1 ps, hold -16.0 ps
clock pins at 28 ps in the hold repair  2,933
after the repair                        setup +17.3 ps, hold +15.0 ps, no slew or
                                        capacitance violation
changed cells, nets to route again      6,664, 26,614
======================================  ==============================================

The stage ran to its end (legalization, incremental global route, the database written for
the route); the ECO's route rounds were not run on it, so the detailed route of split nets and
their slew once routed have not been seen. The trial edits far more of the tree than the top's
295 ps target is expected to. Its 28 ps of hold uncertainty lies on every register below an
edited net, so an edit near a root puts it on thousands of registers and adds hold buffers to
match (here 6,664 changed cells against E16's 398).

A second trial at a 60 ps target ran the whole partition ECO (variant ``ecotrial``, the same
command with ``ECO_CLOCK_SLEW_TARGET_PS=60``, then the hold list and the route rounds as
``make eco-ghash_unit`` runs them, on four threads). Five tree drivers were resized
(``clkbuf_0_state_z_clk`` and the four ``clkbuf_2_*_0_u_multiplier.stage1_clk``, BUFx8 and
BUFx12 to BUFx16f) and no net needed a split; 721 clock pins carried 28 ps in the hold repair,
which ended at setup +20.2 ps and hold +15.0 ps with 2,036 changed cells and 13,615 nets to
route again. The route's first round was in its fourth pass (1,254 markers after its third)
70 minutes after it began, when this record was written; its result was not seen.

Not run
-------

The top's clock tree, global and detailed route and final steps on T24, its timing ECO, its
sign-off, flat timing, final-layout checks, scan shift on the final netlist and hand-off; the
revision north on the base of c1ba21d; the lane's sign-off on this machine. The
global route's hold mend for partition outputs (d718f62: 1,548 capture clock pins of T23 with
25 ps more hold uncertainty) has been probed on T23's placement only.
