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
shift SS       setup +149.5 ps           failed: 28,453 unconstrained endpoints
shift FF       hold -27.0 ps             failed: 28,453 unconstrained endpoints
=============  ========================  ====================================================

Flat setup equals sign-off's. Flat hold is 5.1 ps worse than sign-off's on the partitions'
Liberty views, on the same kind of path (from a lane's outputs to the top); the cause was not
traced. Flat timing also reads a path from GHASH to the top at -0.3 ps of setup.

The shift runs failed on their own script, not on the design: flat timing frees ``scan_en`` in
shift mode so that the clock passes the clock gates, and every scan flop's SE pin then has
nothing to time. The script now counts an endpoint that the mode's case analysis holds constant
as held by the mode (flow/flat/flat_timing.tcl).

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
