Job queue change after the RTL freeze
=====================================

Three loads within the interface note missed the throughput requirement or the preparation
time on the RTL of af95aaa (with 827b5cb's simulation-only change). The top bench now runs
them (``+test=long`` and ``+test=install``, and ``make throughput-loads`` one target each),
and the RTL was changed for them in 8bd2d5b and 0ae1ae8. The design review keeps the findings
as B1 to B4 and the review of the change as Q1 to Q5.

Causes
------

- A batch entered stage A only with all its keystream rows reserved in the 64-row ring. A
  64-flit batch therefore waited until the batch before it had left egress, and its first
  flit left 30 cycles after it arrived, against 5 on an idle block.
- The job generator issued a key job only when its data register was empty, and the two lane
  credits came back 7 or 8 cycles after issue. Under a long batch, a descriptor burst or a
  stream that a preparation had put behind, the data register never emptied, so a tag mask
  waited 150 to about 2,000 cycles and the epoch ends waited for it.
- A preparation's jobs took only the stage A and lane slots that no segment wanted, so beside
  two 64-flit batches the set stayed not ready for about 270 cycles.

Change
------

- The scheduler reserves, for each batch, its worst-case segment count in the egress segment
  queue and in a new four-entry queue in front of the job generator's data register, and at
  most 96 flits scheduled ahead of egress. It never stops inside a batch, so a config flit at
  the ingress head cannot wait for it. Each data job waits in the job generator for its own
  keystream row (10-bit flit sequence numbers).
- The job generator uses a lane credit in the cycle it returns, which makes the loop 6 cycles
  and lets two credits carry the ring's two jobs every 7 cycles. It issues an urgent data job
  (fewer than 10 flits ahead of egress) first, then a hash key or tag mask job, then any other
  data job.
- Stage A takes a preparation's jobs ahead of segments.

The first version (8bd2d5b) put a preparation's jobs ahead of urgent data at the lanes and had
no bound on the flits ahead. A review of the plan by worked cases showed that one context could
then have up to 768 flits scheduled, past its 7-bit in-flight count, and that the preparation's
jobs could delay an urgent data job by about 14 cycles. 0ae1ae8 adds the bound of 96 flits,
with assertions on it and on the in-flight sum, and puts urgent data first.

The urgency threshold of 10 flits comes from the keystream's latency of about 24 cycles (6
flits). On a scratch copy, thresholds of 8 to 12 passed every load; 6 failed the descriptor
burst (4,063 cycles per 1,000 flits) because data jobs came too close to their flits, and 16
failed two long-batch rows (4,004 and 4,008) because the masks waited.

Results
-------

Verilator runs of the top bench, seed 1, on the RTL before (827b5cb) and after (0ae1ae8):

=========================================  ===============================  ==============
load                                       before                           after
=========================================  ===============================  ==============
long, B = 48, E = 16, 2 LDs                4,000                            4,000
long, B = 56, E = 16, 2 LDs                4,460, 961 late                  4,000, 0 late
long, B = 63, E = 16, 2 LDs                5,568, 1,024 late                4,000, 0 late
long, B = 64, E = 16, 16 LDs               5,132, 1,041 late                4,000, 0 late
long, B = 56, E = 64, 2 LDs                4,000                            4,000
long, B = 62, E = 64, 2 LDs                4,320, 992 late                  4,000, 0 late
long, B = 64, E = 64, 2 LDs                4,448, 1,024 late                4,000, 0 late
install in the stream, after flit 300      4,295 (limit 4,032)              4,032
install in the stream, after flit 210      4,552                            4,032
preparation beside 64-flit batches         not ready 270 cycles after       ready 77 cycles
                                           the install's response           after
descriptor burst, gap 3, delay 1, alone    4,292, 303 late                  4,000, 0 late
descriptor burst, gap 3, delay 14          4,291, 319 late                  4,000, 0 late
=========================================  ===============================  ==============

The long-batch figures are cycles per 1,000 data flits at egress; the install figures are the
worst 1,000 consecutive data flits. After the change every flit of every long-batch row left
egress 5 or 6 cycles after it arrived. The install in the stream gave 4,032 at every install
point tried (150, 195, 210, 250, 280, 300, 320 and 400 on 8bd2d5b; 150, 210, 300 and 400 on
0ae1ae8). The preparation's stop of GHASH is
visible at egress as two gaps between data flits, of 12 and 23 cycles in place of 4, which is
27 cycles in all.

A scratch copy of the RTL with monitors (not in the repository) measured, on the RTL of
8bd2d5b, a config flit's wait at the ingress head of at most 14 cycles over the sign-off
bench's runs and three more random seeds, and 52 to 61 cycles from a config's end to its
set's ready flag.

The sign-off function checks on 0ae1ae8 (``signoff run signoff/biotite_ide.toml --only
lock,design,bench,coverage,mutants -j 4``) pass: 15 bench items, 100% of 1,528 lines and
790 branches, mutants 26 of 30 (86.7%) and control 16 of 20 (80%),
with mutant 93 set aside by the tool's rule. Survivors 0, 91 and 100 are new for this RTL;
1, 12, 15, 94 and 96 are those proved before, whose proofs must be run again on the new job
generator and credit loop (see runs/function_checks.rst).

Placement
---------

T21 places the top on the new RTL with the partitions' placed views, as T20 did:

=====  =====================  ========  =======  ======  ============  ======
run    RTL                    WNS (ps)  TNS      hold    area (um2)    cells
=====  =====================  ========  =======  ======  ============  ======
T20    af95aaa                -3.1      -19.6    +0.5    7,219         40,446
T21    0ae1ae8                -2.9      -20.6    +0.7    8,162         46,164
=====  =====================  ========  =======  ======  ============  ======

The top's synthesis gives 38,192 cells (32,855 before), within 1.5 times the planned 32,000.
Utilization is 65.0%. The figures rest on the partitions' placed views and the SRAMs'
typical-only views, so they are estimates.

Layout
------

T22 places the top again on 5408039, which changes only how the job queue's entry enables are
written (for Icarus): -37.5 ps (TNS -444.0 ps), hold +0.7 ps, 46,203 cells, its worst paths
chain tails into ``scan_out[18]`` and ``scan_out[19]``. C13 builds the tree on T22 and routes it
globally, and R8 routes C13 in detail and runs the
final steps (threshold swap, GDS). Two stops in the global route's repair came first:

- ``[ERROR RSZ-3006] Failed to insert buffer before loads for net net6743``. The net is
  ``scan_en`` behind its input buffer, with 24 loads: six scan enable buffers, ``u_lane0`` and
  the test enables of 16 top clock gates, four of them new in the job queue. The repair holds
  every clock driver dont_touch (flow/lib/clock_hold.tcl), clock gates included, and a
  dont_touch load bars buffering in front of it. The gates are dont_use, so they are now left
  free; their masters are recorded and compared after the repair (44 watched).
- ``[ERROR DRT-9419] Inst _43789_ not found in insts_set_``, after the timing repair, in the
  legalisation's parasitics update. The detailed router's incremental pin access had lost a
  repaired NOR2. A pin swap and a threshold swap of that cell by hand, in a session of their
  own, did not reproduce it. The global route now runs without ``pin_access``.

=====  ===================================  ========  =======  ======  ======  ========
run    stage                                WNS (ps)  TNS      hold    cells   overflow
=====  ===================================  ========  =======  ======  ======  ========
C13    tree, before its repair              -59.6     -1493.5  -122.7  53,446
C13    global route, levelled               -105.0             -61.8
C13    global route, after repair           -3.0      -3.0     +0.9    56,710  none
R8     detailed route (0 markers)           -20.1     -87.6    -13.5   56,710
R8     final, after the threshold swap      +13.9     0.0      -13.5   56,710
=====  ===================================  ========  =======  ======  ======  ========

The global route uses 19.6% of the resources (M2 27.9%, M3 22.4%, M4 26.7%). Its repair took
68 minutes, most of it in hold repair, whose worst endpoint stayed at ``u_ksb_b.u_macro/wd_in``
with the keystream buffers' extra 35 ps of uncertainty. The detailed route took 78 minutes on
14 threads and ended with no marker in its 16th iteration. The figures are the flow's own
reports at SS for setup and FF for hold.

Sign-off's timing checks on R8 before its ECO (``signoff run signoff/biotite_ide.toml -D
top_variant=base --only corners,parasitics,slack,clocks,electrical -j 3``) agree with them:
in the functional mode setup +13.9 ps at SS, hold +3.9 ps at SS and -13.5 ps at FF, where 22
of 27,080 endpoints miss (worst ``u_lane3/ks_data[60]`` into ``u_keystream_return``). One pin
is over its slew limit (``wire6903/A``, 331 ps against 320 at SS) and one over its
capacitance limit (``_46784_/Y``, 23.6 fF against 23.04). These are what the timing ECO
repairs. The clocks check also fails on port skew: three of 1,139 port registers are late,
the worst ``u_ingress_fifo.head_flit[339]`` by 60.0 ps at SS, 67.2 ps at TT and 70.3 ps at FF
against 47.15 ps. The ECO's port-skew step, which bypasses delay buffers above the leaves of
late port registers, found no such buffer above their leaves and reported the four leaves
unfixed, so the ECO of that time did not mend this. A first run of that ECO (367 hold buffers,
13 slew and capacitance buffers; route rounds of 145 and then 9 markers) was stopped in its
third round.

.. image:: biotite_ide_r8.png
   :width: 60%

R8's GDS drawn by flow/lib/layout_picture.py: the four lanes along the south edge, GHASH and
the top's SRAMs along the north.

E16: the timing ECO of R8
-------------------------

Three causes were read on R8 with sign-off's own parasitics, in sessions of their own on its
sign-off layout, before E16 ran:

- Port skew. The late registers are the ingress FIFO's head registers at the ends of scan
  chains (port registers because each drives a ``scan_out`` port). Their gated clock
  ``u_ingress_fifo.head_clk`` is balanced within 14 ps of the mean at FF on 38 of its leaves,
  but one branch is not: its level-two buffer ``clkbuf_2_2__f_u_ingress_fifo.head_clk`` at
  x = 245 um drives one repair buffer of the tree's wire repair (``wire6911``, at x = 202 um),
  which drives nine leaves over 211 um of routed wire on M4 to M6 from the east end of their
  span (x = 71 to 199 um). The far leaves' inputs see a 229 ps slew and 76 ps of wire delay at
  FF, and their registers arrive 63 to 70 ps after the mean. No levelling buffer lies between
  those leaves and their clock gate; bypassing the five above the gate would make the gate's
  other 38 leaves early and take 44 ps from the gate's own setup check (+27.2 ps at SS). The
  port-skew step (flow/biotite_ide/port_skew.tcl) now moves a late port register that no bypass
  brings in to the nearest leaf of the same gated clock within 40 um whose registers all lie
  within the window less 10 ps and which is not the clock's most loaded leaf. On R8 it moved
  four: ``head_flit[339]`` and ``[347]`` to leaf 17 (+3.2 to +4.5 ps), ``[359]`` to leaf 16
  (-2.0 to -0.5 ps), ``[374]`` (+42.0 ps, inside the limit, outside the window) to leaf 26
  (+21.1 to +21.7 ps), 8 to 33 um away.
- Clock slew. ``wire6903/A`` (331.2 ps at SS against 320 ps) ends 190 um of wire from
  ``clkbuf_4_8_0_clk_regs``, a ``BUFx8``. The repair holds the tree's cells, so it could not
  mend it. The ECO now gives such a driver the master ``BUFx16f_ASAP7_75t_SL``: 309.8 ps with
  R8's wires (``BUFx24``: 308.1 ps; ``BUFx8`` at SLVT: 325.3 ps). The driver is ``FIRM`` and
  larger, so it is legalised with the new cells and ``FIRM`` again after; the first try left it
  in place and stopped at ``[ERROR DPL-0033] detailed placement checks failed``.
- Setup. These two changes took setup from +13.9 to +3.5 ps (``u_keystream_return.present[28]``,
  whose clock passes the resized driver), so the ECO now repairs setup to 10 ps by sizing
  alone (four cells: one up, three threshold swaps).

E16 is ``make eco-biotite_ide`` on R8 with the scripts of this record's commit (f821fa2 with
the legalisation change above), eight threads in its route:

==================  ===========================================================
step                result
==================  ===========================================================
repair (223 s)      setup +13.9 ps, hold +10.0 ps, no slew or capacitance pin
                    over; 398 cells changed (373 hold buffers, 13 slew and
                    capacitance buffers, 4 setup resizes, 1 clock driver), 4
                    clock pins moved, 2,732 nets to route
route rounds        158, 17, 3 and 0 markers listed at both gcell sizes (the
                    router counted 14, 0, 0, 0); 22:40 to 00:44
final report        setup +15.5 ps, hold -3.5 ps, 57,103 cells, 9,493.6 um2
==================  ===========================================================

Sign-off of E16 (``signoff run signoff/biotite_ide.toml -j 6 --record``, 71 minutes beside
north's build) ends with ``SIGNOFF FAIL biotite_ide (not signed off): 26 passed; failed:
crossings, slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record``.
Setup is +15.5 ps at SS in the functional mode (+142.9 ps in the shift mode, which now times
``scan_en``), hold +15.2 ps at SS and +13.1 ps at TT. The three failed checks:

- slack: hold -3.5 ps at FF in both modes on two of 27,080 endpoints, ``u_lane3/ks_data[57]``
  and ``[60]`` into ``u_keystream_return.first_beat[3]``, a direct wire from the lane's pin with
  no hold buffer (R8: -13.5 ps on the same group). The ECO's repair reported +10.0 ps and put
  no buffer on them. Its session loads the partitions' three Liberty views together, and
  sign-off's closing notes say that with several corners loaded the fast view gets the slow
  delays; that this hid these paths is the likely cause, but it was not tested.
- electrical: ``wire6903/A`` at 323.3 ps at SS (320.3 ps at TT, 320.6 ps at FF) against
  320 ps. The resized driver's net was routed again, and its new wire is slower than R8's, for
  which 309.8 ps was read.
- crossings: ``rst_n`` into ``u_reset_sync.stage1_n`` was listed for the functional mode only;
  since ``scan_en`` is timed in the shift mode, functional paths are searched there too. The
  entry now names both modes (both revisions), and ``--only crossings`` on E16 passes.

The other 26 checks pass, among them the clocks check: port skew 29.1, 32.1 and 35.1 ps at
SS, TT and FF against 47.15 ps, about the mean arrivals 716.5, 554.2 and 460.5 ps (R8: 60.0 ps
at SS). Routing has no violation, the DRC deck (236 of 1,176 windows) none beyond the
stock-block classes, and static IR drop is 1.67% on VDD and 1.66% on VSS. The
project's scan shift on E16 (``make scan-sim SCAN_STAGE=6_final``) shifts all 54 chains, but
fails its chain length limit: the top's 20 chains hold 625 or 626 flops against 600, since the
job queue raised the top's flops to 12,516 (10,930 on af95aaa's RTL); more chains need more scan
ports.

The project's own checks on E16: ``make final-checks`` passes (IR split 1.672% and 1.655% at
the top) and ``make final-check-bad`` fails as it must; the hand-off was built and read back
(HANDOFF CHECK PASS). Flat timing (``make -j 2 flat-timing``) fails: func TT passes, func SS
misses setup by 48.1 ps on ``u_reset_sync.rst_sync_n`` into ``u_lane0/reset_n`` (not traced),
func FF misses hold by 8.4 ps on 11 endpoints of the lane-to-top paths above. Make stopped
there, so the shift-mode runs did not run.

.. image:: biotite_ide_e16.png
   :width: 60%

E16's GDS drawn by flow/lib/layout_picture.py.

Not checked
-----------

- The assertion on the in-flight sum was not seen to fail: no bench load drives one context
  past 127 flits, even with the bound on flits ahead raised to 255 on a scratch copy.
- The mutant proofs were not run again on this RTL when this record was written.
