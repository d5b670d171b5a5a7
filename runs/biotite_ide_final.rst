Top to GDS and its first whole sign-off
=======================================

R5: C10 routed, filled and written to GDS
-----------------------------------------

``make final-biotite_ide`` took C10 from the build's global route (C10: T18's placement with the
chains taken one clock net at a time, scripts of b95c343, route stage of 70f740e) through the
detailed route on 14 threads, fill, the threshold swap, the final report and the GDS, with the
scripts of d8cd860. The detailed route ended with no marker in its 12th iteration, after
1 h 24 min, at a peak of 27.1 GB:

=========  ===========  ===========
iteration  R5 markers   R4 markers
=========  ===========  ===========
0          27,839       27,839
1          6,507        6,507
2          5,786        5,786
3          707
4          269
5          137
6          71
7          16
8 to 10    5
11         0
=========  ===========  ===========

R5 repeats R4 exactly as far as R4 went, at the same thread count. Fill took under a minute,
the final report 7 min. The flow's final report reads -21.4 ps of setup at SS (TNS -65.8 ps) and
-21.9 ps of hold at FF, 47,971 cells, 8,174 um2 of cells, 65.0% utilization, SLVT 4.5%.

.. image:: biotite_ide_r5.png

R5's GDS, with the partitions' routed layouts merged (KLayout, all layers): the four lanes
along the south edge, GHASH and the four SRAMs in the north, the band across the middle.

Whole sign-off of R5
--------------------

``signoff run signoff/biotite_ide.toml -j 8 --record --out build/signoff/biotite_ide`` judged
R5 in both modes in 1 h 30 min; drc ended last, 5,297 s after the start (236 of the die's 1,176
windows, as the command draws them). Its verdict is SIGNOFF FAIL. Every failed check is a check that passed
while signoff/pending still held a row for it from before the top had a layout ("nothing fails
under the pending row: remove the row"): gatesim, equiv, rtl, structure, crossings, placement,
macros, grid, routing, antenna, power, drc, lvs, corners, parasitics, clocks, sdc, constrained,
exceptions, goals and record. Those rows are removed. The checks left open are the top's misses:

===========  ===========================================================================
check        R5 at sign-off
===========  ===========================================================================
slack        setup -21.4 ps at SS in func and shift, 8 of 23,905 endpoints (-65.8 ps in
             all), every one from ``u_egress_control.head_done``; hold -21.9 ps at FF
             (77 endpoints) and -2.6 ps at TT (5), all from ``u_lane3``'s ``ks_data``
             outputs to ``u_ksb_b``'s write-data pins
electrical   45 pins over the 320 ps slew limit at SS (worst 371.8 ps, on nets of the top's
             own logic), one at FF (321.5 ps)
ir           static drop 2.10% on VDD and 2.15% on VSS against the top's 1.8% share, at one
             node: the register file ``u_counters.u_macro``
size         30,708 cells of the top's own, buffers and ties aside, against 30,000
levels       no run of the partitions' own has judged their GDS on this machine
===========  ===========================================================================

The figures written to runs/signoff.csv: setup -0.021409 ns, hold -0.021914 ns, 49,012 timed
endpoints, 8,173.9 um2 of cells, 57.8 mW, 935,335 um of wire.

Setup. The worst path is C10's: ``head_done`` (clock at 644 ps) runs over three buffers to the
NAND2 ``_29618_`` in the west, 915 ps, and back east through ten gates to
``u_egress_control.batch_number[31]`` at 1,475 ps, where 1,454 ps was required. The threshold
swap of R5's final stage did not reach it, because the session that chose the swaps timed the
clock wrongly (below).

Hold. ``u_lane3`` clocks its ``ks_data`` at 201 ps at FF and the view's clock-to-output brings
them out at 406 ps; they go straight to ``u_ksb_b``'s pins (28 ps of wire, no buffer), whose
clock arrives at 399 ps through five levelling buffers, and the SRAM wants 50 ps of hold. The
global route's estimate had these paths at +7.2 ps or more, so its repair added no buffer. Which
of the clock and data arrivals moved between the global and the detailed route was not traced.
The SRAM's clock is on the register tree, levelled to the top's registers; at C10's global
route the partitions' registers came 15 to 25 ps ahead of the top registers' mean at FF.

IR drop. Every node of the top lies within 0.7% but one: the register file, whose 5.9 mW (the
platform's model) enters through the M4 supply pins that the M5 stripes cross every 5.4 um. The
key store (an SRAM, 3.3 mW) reads 0.67%.

Timing at the flow's own stages. The route stage's report and the session that chose the
threshold swaps read -72.1 ps of setup and -106.0 ps of hold on R5, where the final report and
sign-off read -21.4 and -21.9 ps. The tree's scripts (clock_lib.tcl, partition_clock.tcl) and
the scan stitch give a buffer and its output net the same name; 1,369 nets of R5's filled
database do. OpenSTA resolves such a SPEF node as the instance's pin, so those sessions lost
those nets' parasitics: ``u_lane3``'s clock pin came 94 ps early in them at FF. The final
report renames the nets first (flow/lib/final.tcl), and a probe that renamed them on R5's filled
database before extracting read -21.4 and -21.9 ps, as sign-off does. The 224 setup swaps of R5
were therefore chosen on wrong paths.

Flat timing of R5
-----------------

``make -k flat-timing`` read R5's final netlist and SPEF with the routed partitions' netlists
and SPEFs (``read_spef -path`` for each copy), 311,268 instances, every net annotated:

=============  ========================  ====================================================
mode, corner   worst                     by crossing
=============  ========================  ====================================================
func SS        setup -21.4 ps, 9         top to lane +24.6, lane to top +38.1, top to GHASH
               endpoints (-66.1 ps)      +66.2, GHASH to top -0.3 ps
func FF        hold -27.0 ps, 96         top to lane +32.3, lane to top -27.0, top to GHASH
               endpoints (-936.2 ps)     +51.2, GHASH to top +6.5 ps
shift SS       setup +149.5 ps           failed: 28,453 unconstrained endpoints; passes
                                         with the script below
shift FF       hold -27.0 ps             failed: 28,453 unconstrained endpoints; with the
                                         script below, fails on hold alone
=============  ========================  ====================================================

Flat setup equals sign-off's. Flat hold is 5.1 ps worse than sign-off's on the partitions'
Liberty views, on the same kind of path (from a lane's outputs to the top); the cause was not
traced. Flat timing also reads a path from GHASH to the top at -0.3 ps of setup.

The shift runs failed on their own script, not on the design: flat timing frees ``scan_en`` in
shift mode so that the clock passes the clock gates, and every scan flop's SE pin then has
nothing to time. The script now counts an endpoint that the mode's case analysis holds constant
as held by the mode (flow/flat/flat_timing.tcl, a2008c7). Run again on R5, it counts all
28,453 as held by the mode: shift SS passes at +149.5 ps, shift FF fails on hold alone
(-27.0 ps).

Project checks and scan on R5
-----------------------------

``make final-checks`` on R5 and the partitions' final layouts: SLVT 4.5% of 47,971 cells (lane
3.0%, GHASH 0.8%), utilization of the lane 62.3% and of GHASH 60.3%, outline 415.692 x
277.020 um (1.5006:1), 7 channels of at most 2.36 um, no ingress or descriptor pin off the west
edge, no egress pin off the east edge: all pass. Clock insertion and skew (no limit stated):

=======  ==============================  ==============================  ==========================
corner   all clock sinks (10,939)        port registers (1,125)          hard blocks' pins (9)
=======  ==============================  ==============================  ==========================
SS       442.6 to 665.5 ps, 223.0 ps     589.6 to 640.7 ps, 51.2 ps      442.6 to 633.6 ps
TT       341.3 to 524.4 ps, 183.2 ps     449.7 to 516.2 ps, 66.5 ps      341.3 to 495.0 ps
FF       284.6 to 452.7 ps, 168.1 ps     369.9 to 444.9 ps, 75.0 ps      284.6 to 414.2 ps
=======  ==============================  ==============================  ==========================

All clock sinks are the top's 10,930 registers and the nine hard blocks' clock pins; the
partitions' clock pins are fed early by their views' latency, so the earliest sinks are theirs. The IR split fails on the top (2.105% and 2.153% against 1.8%); the partitions'
shares could not be read in that run, because their sign-off reports were not yet on this
machine.

``make scan-sim-biotite_ide SCAN_STAGE=6_final`` shifted all 54 chains of R5's final netlist with
the partitions' final netlists (10,928 scan flops of the top, 1,126 cycles of 10 ns, 15,835 of
47,980 instances kept): SCAN SIM PASS (S7).

T19 and C11: a copy of a shared gate for the region that feeds it
-----------------------------------------------------------------

The region script (``flow/biotite_ide/regions.tcl``, commit 4e5eb80) now copies a gate for a
region that both feeds it and reads it. A gate's sources are the regions of the flops and
memories in its fan-in, found forward through the logic; where a gate has loads in a region
other than its own that is also among its sources, a copy for that region reads the same nets
and drives that region's loads. A first form that copied every gate with loads in two regions
made 3,259 copies and was dropped before placement. The committed form made 627 copies on the
top's floorplan:

=========================  ======
home region > copy's       copies
=========================  ======
band > front end           467
back end > band            130
front end > band           22
band > back end            6
back end > front end       1
front end > back end       1
=========================  ======

T19 is T18 with those copies, placed from the floorplan in a worktree's own build folder
(eight threads, as the rules pin the top's placement), and C11 its tree and global route stages,
unchanged from C10's:

============================  ====================  ====================
figure                        C10                   C11
============================  ====================  ====================
placement                     -3.1 ps, TNS -12.2    -3.1 ps, TNS -19.6
cells placed                  39,811                40,446
tree stage report             -98.0 ps, hold -76.0  -64.1 ps, hold -82.8
setup after levelling (GRT)   -181.8 ps             -161.2 ps
hold after levelling (GRT)    -43.3 ps              -43.0 ps
setup after repair            -46.5 ps, TNS -436.6  +3.4 ps, TNS 0
hold after repair (FF)        +7.2 ps               +4.7 ps
hold buffers, global route    1,266                 1,236
cells                         47,971                48,674
cell area                     8,174 um2             8,237 um2
overflow                      none (18.8%)          none (18.9%)
============================  ====================  ====================

R6: C11 routed, filled and written to GDS
-----------------------------------------

``make final-biotite_ide`` in the same worktree routed C11 on 14 threads. It ran beside R5's
sign-off and the partitions' own sign-off runs for most of its time, and took 2 h 16 min to
no marker in its 31st iteration (peak 27.1 GB):

::

  28653 6703 5736 483 221 180 122 112 110 48 26 9 3 3, then 1 for 16 iterations, then 0

The final stage now names the nets apart before the threshold swap is chosen
(``flow/biotite_ide/unique_names.tcl``), and then moves the drivers of pins over the slew limit
to SLVT (``flow/biotite_ide/vt_slew.tcl``). Its choosing sessions read:

::

  vt_swap before setup_ps -21.5 tns_ps -25.0 hold_ps -22.4
  vt_swap round 1 (45 swaps) setup_ps 15.3 tns_ps 0.0 hold_ps -22.4
  vt_slew before (setup swaps: 45) slew_violations 34 setup_ps 15.3 hold_ps -22.4
  vt_slew round 1 (33 swaps) slew_violations 1 setup_ps 15.3 hold_ps -22.4

The one pin left over the limit (``_38337_/A``) has a driver that the script leaves alone (a
register, a clock cell or a block). The final report
reads +15.3 ps of setup at SS, -22.4 ps of hold at FF, 48,674 cells, SLVT 4.1%.

Before the swaps, the worst setup path is ``head_done`` to the ingress FIFO's head clock gate
in the band (-21.5 ps): the copy removed the round trip, and what is left is one crossing from
the back end to a clock gate's enable, which the tree clocks ahead of the registers behind the
gate. The hold
misses are R5's: ``u_lane3``'s ``ks_data`` into ``u_ksb_b``.

.. image:: biotite_ide_r6.png

R6's GDS, drawn as R5's.

Whole sign-off of R6
--------------------

``signoff run signoff/biotite_ide.toml -j 10 --record --out build/signoff/biotite_ide`` judged R6
in both modes, beside the flat timing and scan runs below, with the partitions' own runs of
G11 and L15 in the same build folder (clean_rebuild.rst). It took 58 min; drc ended last, 3,427 s
after the start (236 windows). Its verdict is SIGNOFF FAIL: 24 checks pass (drc, lvs, equiv,
antenna, routing, clocks and the rest), ``levels`` now passes but failed on the stale pending
row that the run still read (now removed), and four are open. Setup +15.285 ps and hold
-22.405 ps were written to runs/signoff.csv; the power figure (240.9 mW, R5 57.8 mW) now counts
each partition copy with its own run's power, which R5's run could not find on this machine.

===========  ===========================================================================
check        R6 at sign-off
===========  ===========================================================================
slack        setup passes at every corner (+15.3 ps at SS); hold -22.4 ps at FF (57 of
             23,904 endpoints, -446.8 ps in all), from ``u_lane3``'s ``ks_data`` into
             ``u_ksb_b``'s write-data pins as in R5; -14.6 ps at SS (5 endpoints) and
             -11.7 ps at TT (6), on scan links inside ``u_job_generator``
electrical   one pin over the slew limit at SS (``_38337_/A``, 320.2 ps) and one driver over
             its capacitance limit at every corner (``_38080_/Y``, 24.57 fF against 23.04)
ir           as R5: 2.10% on VDD and 2.15% on VSS at ``u_counters.u_macro``
size         30,708 cells of the top's own, as R5
===========  ===========================================================================

The scan links that miss hold at SS run from ``u_job_generator.length_entry[1][1]``'s QN
straight to ``length_entry[1][0]``'s SI. Both flops hang on the ungated register tree, on two
leaves whose clocks arrive at 556.7 and 652.9 ps at SS after the detailed route, and the link
has no hold buffer. How the two leaves stood at the global route, and why its repair left the
link as it was, was not traced.

``_38080_`` is an AOI21 that the slew swap moved from RVT to SLVT for a slew miss on its output;
the SLVT cell's capacitance limit is lower than the RVT cell's, and the swap script does not
check it.

Flat timing of R6
-----------------

``make -k flat-timing`` on R6, with the script that counts endpoints held by the shift mode:

=============  ============================  ================================================
mode, corner   worst                         by crossing
=============  ============================  ================================================
func SS        setup +15.3 ps, passes        top to lane +20.5, lane to top +51.7, top to
                                             GHASH +47.6, GHASH to top +39.3 ps
func FF        hold -27.2 ps, 79 endpoints   top to lane +26.4, lane to top -27.2, top to
                                             GHASH +55.3, GHASH to top +8.6 ps
shift SS       setup +148.9 ps, passes       28,453 endpoints held by the mode
shift FF       hold -27.2 ps, 79 endpoints   28,453 endpoints held by the mode
=============  ============================  ================================================

The flat runs time hold at FF only, so the SS and TT hold misses that sign-off reads on R6's
scan links are not in them; that is a gap of the flat script, listed as a weakness.
``make flat-timing-bad`` ran with the new script on R5's netlists: all three faults (a GHASH net
without parasitics, a missing lane netlist, and egr_valid without an output delay in shift)
fail the run for their own reason, as they must (FLAT TIMING BAD PASS).

Project checks and scan on R6
-----------------------------

``make -k final-checks`` on R6 and the partitions' final layouts: SLVT 4.1% of 48,674 cells,
outline, channels and pin sides as R5, the partitions as before: all pass. Clock insertion and
skew (no limit stated):

=======  ==============================  ==============================  ==========================
corner   all clock sinks (10,939)        port registers (1,125)          hard blocks' pins (9)
=======  ==============================  ==============================  ==========================
SS       491.3 to 695.3 ps               621.1 to 675.4 ps, 54.3 ps      491.3 to 664.3 ps
TT       376.3 to 554.0 ps               472.2 to 530.4 ps, 58.2 ps      376.3 to 516.8 ps
FF       311.7 to 475.1 ps               387.1 to 454.2 ps, 67.0 ps      311.7 to 431.5 ps
=======  ==============================  ==============================  ==========================

The IR split now reads the partitions' own runs on this machine: lane 0.529% and 0.475%, GHASH
0.491% and 0.441%, each within its 0.7%. The top's share is read from its sign-off report, which
that run did not have yet; R6's sign-off reads 2.10% and 2.15%, over the top's 1.8%.

``make scan-sim-biotite_ide SCAN_STAGE=6_final`` on R6: SCAN SIM PASS on all 54 chains (S8,
scan_and_fourstate.rst).

C12 and R7: the new grid with the keystream buffers' hold margin
----------------------------------------------------------------

C12 is the top's tree stage of 3431851 routed globally with the scripts of 43442a8: the grid of
I1 (runs/biotite_ide_ir.rst), the clock tree's cells held during every repair, and 35 ps more
hold uncertainty on ``u_ksb_a``'s and ``u_ksb_b``'s clock pins while the global route's repair
runs (flow/biotite_ide/pre_grt.tcl). The floorplan, placement and tree stages were built again
by ``make final-biotite_ide`` because the grid is in the floorplan's stamp. A first attempt
with the grid alone was stopped in its hold repair, when E12 had shown that the ECO's hold
buffers west of ``u_ksb_b`` are what its route cannot clear.

The hold repair found 1,598 endpoints under its margin (1,440 without the extra uncertainty)
and spent most of its 48 minutes on the keystream buffers' write data:

::

  iteration | WNS (ps) | endpoint
          0 |  -31.3   | u_ksb_b.u_macro/wd_in[128]    (with the extra 35 ps)
       1620 |  -11.5   | u_ksb_b.u_macro/wd_in[156]
       1650 |   +0.2   | u_ksb_b.u_macro/wd_in[169]
      final |   +6.2   | u_counters.u_macro/ren_in
  [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The register file's read enable stays at +6.2 ps against the 10 ps margin, as in earlier global
routes. The stage report, on the constraint's own uncertainty:

==================  ==========  ==========  ==========
global route        C11 (R6)    I2          C12
==================  ==========  ==========  ==========
setup at SS         +3.4 ps     +4.8 ps     +4.8 ps
TNS                 0           0           0
hold                +4.7 ps     +2.9 ps     +9.8 ps
cells               48,674      48,332      48,613
overflow            0           0           0
==================  ==========  ==========  ==========

The worst hold path after the repair is a scan link in ``u_context_flags`` at FF (+9.8 ps).
R7 is C12's detailed route on 14 threads.

R7, C12's detailed route on 14 threads (``make final-biotite_ide``, scripts of 43442a8), came to
zero markers in its 14th iteration, 1 h 31 min into the route, with a peak of 27.7 GB:

::

  iteration   0      1     2    3    4    5    6    7    8    9  10  11  12  13
  markers 28,569  6,972 5,758  902  501  284  258  223  136  108  13  12  12   0

Its final report read setup +15.2 ps at SS and hold -19.1 ps (``scan_in[10]`` to
``u_band_broadcast.bc_data[172]`` at SS; at FF ``u_segment_queue`` to ``u_egress_control``,
-16.9 ps). The keystream buffers' write data, R6's worst hold at FF, are no longer in the list.

``signoff run signoff/biotite_ide.toml -D top_variant=base -j 7`` on R7 (1 h 23 min):

=====================  =============================  ================================
check                  R6                             R7
=====================  =============================  ================================
setup at SS            +15.3 ps                       +15.2 ps
hold, worst corner     -22.4 ps at FF (57 endpoints)  -16.9 ps at FF (27 endpoints),
                                                      -12.8 ps at SS, -9.2 ps at TT
slew at SS             1 pin, 320.2 ps                1 pin, 330.8 ps (``wire1528/A``)
capacitance            1 pin, 24.57 fF                none
IR drop VDD / VSS      2.10% / 2.15%                  1.39% / 1.62% (limit 1.8%)
port skew at FF        42.7 ps                        51.9 ps (limit 47.15 ps)
DRC, LVS, equivalence  pass                           pass
=====================  =============================  ================================

The IR check passes: the worst VDD node is at ``u_counters.u_macro`` (133.78, 212.64 um, 0.6903
V) and the worst VSS node at ``u_ghash`` (215.9, 228.7 um, 11.3 mV). The sign-off says that
nothing fails under the pending row for IR drop, so the row is removed.

Port skew is a new miss. Three of the 1,136 registers on port paths arrive more than 5% of the
period from their mean at FF; the worst, ``u_keystream_return.present[52]``, arrives at 439.7
ps against a mean of 387.7 ps. Its leaf ``clkbuf_leaf_181_clk_regs`` hangs, through four
balancing buffers (``clk_balance_358``, ``_359``, ``_528``, ``clk_level_251``, 57 ps at FF),
on ``wire6766``, whose input net from ``clkbuf_4_8_0_clk_regs`` is long: 74.7 ps of wire
and 247 ps of slew at FF after the detailed route. Why the tree's balance left this leaf 52 ps
late was not traced: with the placement's estimate of the wires on C12, the branch wire reads
80 ps at FF, no shorter than routed, so the estimate of that one wire is not the whole cause.
The timing ECO does not change the tree, so its variant keeps this miss; the fix belongs to the
tree's stages.
