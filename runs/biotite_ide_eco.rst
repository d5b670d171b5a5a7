Timing ECO of the routed top
============================

R6 failed sign-off on hold at every corner, one slew pin and one capacitance pin. This record
finds the cause of each, and builds the ECO stage that repairs them on the routed database
(``make eco-biotite_ide``, flow/lib/eco.tcl and flow/lib/eco_route.tcl). The stage's layout,
the flow variant ``eco``, is the delivered base top.

Causes in R6
------------

Hold at FF into ``u_ksb_b``
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 57 failing endpoints are write-data pins of ``u_ksb_b``, fed straight from ``u_lane3``'s
``ks_data`` outputs. The same path at FF, read on C11's global route and in R6's sign-off:

==============================================  ==============  ============  ======
point                                           C11 (global)    R6 (routed)   change
==============================================  ==============  ============  ======
``u_lane3/clk`` (partition feed)                250.4 ps        225.5 ps      -24.9
``u_lane3/ks_data[30]`` (view's clock to out)   444.8 ps        417.5 ps      -27.3
``u_ksb_b.u_macro/wd_in[158]``                  498.0 ps        455.9 ps      -42.1
``u_ksb_b.u_macro/clk`` (register tree)         428.1 ps        420.3 ps      -7.8
required (8 ps uncertainty, 50 ps hold)         486.1 ps        478.3 ps      -7.8
slack                                           +11.9 ps        -22.4 ps      -34.3
==============================================  ==============  ============  ======

The SRAM's clock does not come late: it arrives with the lane's launching registers, and the
SRAM model asks 50 ps of hold at its pins. What changed is the estimate. The global route's
parasitics made the partition feed (trunk, hub and branch, long M5 to M7 nets) 25 ps slower
and the wire from the lane's pins to the SRAM's pins 15 ps slower than the routed extraction,
while the register tree's path to the SRAM moved by 8 ps. The repair at the global route saw
+11.9 ps on this path and left it alone.

Hold at SS and TT on scan links
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The links from ``u_job_generator.length_entry[1][1]`` to ``length_entry[1][0]`` and their
neighbours join flops on two leaves of the register tree whose paths part at
``clkbuf_0_clk_regs``, the second level of the tree. Late arrivals at SS:

=================================  ==============  ==========================
leaf                               C11 (global)    R6 (routed, sign-off)
=================================  ==============  ==========================
``clkbuf_leaf_188_clk_regs``       689.1 ps        about 615 ps (early 556.7)
``clkbuf_leaf_187_clk_regs``       669.2 ps        650.5 ps
=================================  ==============  ==========================

The levelling on the global route put the two leaves 20 ps apart. After the detailed route,
the branch to leaf 188 (``clkbuf_1_0_0`` to ``clkbuf_4_3_0``, ``max_length6765`` and its
balance buffers) is 74 ps faster than its estimate and the branch to leaf 187 only 19 ps, so
leaf 188 came 35 ps early. The hold check adds the 5% derate on the 400 ps of tree below the
common point, about 40 ps, which is where the reported 96 ps between the launch and capture
leaves comes from. The global route's estimate of a few clock nets is therefore off by up to
75 ps, and a scan link across two such branches keeps too little margin.

Slew and capacitance
~~~~~~~~~~~~~~~~~~~~

The pin over its capacitance limit, ``_38080_/Y`` (AOI21x1, 24.57 fF), was over the limit before
the threshold swap: AOI21x1 has the same 23.04 fF limit in RVT and SLVT at every corner, and
the final stage's slew swap read one capacitance violation before its first swap. The swap did
not cause it. The routed load of the net is above the cell's limit, which the global route's
repair did not see. The slew pin ``_38337_/A`` (320.2 ps) is driven by a cell that the slew swap
may not change. Both need a buffer or a larger driver, which is repair on the routed database.

The swap scripts now undo any swap that puts a pin over its slew or capacitance limit and
report it as refused (flow/lib/vt_footprint.tcl). On the lane's L15 the new flow/lib/vt_swap.tcl
chose the same 363 swaps, and on R6 neither script refused a swap.

E1 explained
------------

E1, the ECO on the lane's L12, started its detailed route at 1.7 million markers. Every net of
a routed database keeps its guides from the global route (49,713 of R6's 49,781 nets have both
guides and wires), and the detailed router routes every net that has guides, over the wires
that the net already has. E1 destroyed the wires of the changed nets only, so the router laid a
second route over every other net. The ECO stage now takes the guides away from every net that
keeps its wires, after the incremental global route, and keeps all guides in ``eco.guides``.

A trial on R6 with 40 wires destroyed and no other change confirmed it: the router read the
guides of those 40 nets only (414 guide shapes) and counted no marker in the first tenth of its
first pass and 55 in the first fifth, where E1 had 1.7 million at 80%. The trial was stopped
there.

The ECO stage on R6
-------------------

``make eco-biotite_ide`` reads R6's final database and its final report's SPEF at SS, TT and
FF. Before any change its session reads exactly sign-off's figures, so the repair works on the
same numbers:

============  ======  =========  ===========  ==========
figure        R6      repaired   sign-off R6  margin
============  ======  =========  ===========  ==========
setup         +15.3   +15.3      +15.3        0 ps
hold          -22.4   +10.0      -22.4        10 ps
slew pins     1       0          1            5%
cap pins      1       0          1            5%
============  ======  =========  ===========  ==========

It changed 373 cells (362 BUFx2 hold buffers, the rest buffers for the slew and capacitance
pins) and took 3 to 4 minutes. The detailed route then runs on eight threads in a session of
its own. Its attempts so far:

=======  =================================================  ===========================
attempt  nets routed                                        markers, and how it ended
=======  =================================================  ===========================
E2       702: the changed nets                              DRT-1231 on ``key_key[43]/SE``
                                                            at 80% of pass 0; again with
                                                            that net routed: 4,857 after
                                                            pass 0, 2,870 after pass 1,
                                                            DRT-1231 on ``mac_q[76]/D``
                                                            at the start of pass 2
E3       2,277: also the nets of the 750 cells beside a     11,447 after pass 0, 1,425
         changed cell in its row                            after pass 1; DRT-1231 on
                                                            ``ready_even[26]/SI`` and
                                                            ``mac_q[76]/D`` in pass 2
E3, 2    2,279: E3 with those two nets                      12,769, 2,680, 2,233, 1,921,
                                                            1,871, 1,811, 1,785 and 1,768
                                                            after passes 0 to 7, three
                                                            minutes a pass from pass 4;
                                                            stopped in pass 8
=======  =================================================  ===========================

The pins that DRT-1231 names belong to nets that kept their wires. The router rips such a net
up once it stands in a marker's way, in its third pass, and then finds no access point on one
of its pins. A separate pin-access run on E3's database gave every one of the 163,957 pins an
access point, so the failure cannot be predicted from pin access alone. The stage destroys the
named net's wire, restores its guides from ``eco.guides`` and runs the route again, which starts
from the first pass: each retry costs 40 to 50 minutes.

The second attempt of E3 ran past the pass where the first stopped, but its markers fell by
only 1 to 3% a pass from pass 3 on, where R6's own route fell from 5,786 to 707. The markers
were not read, since the router writes its report only when it ends. The next step is the
method that ``signoff help closing`` gives for holding other wires: in a scratch session the
nets that keep their wires become special nets with their shapes as special wires, so the
router can neither rip them up nor ask for their pins' access points, the changed nets are
routed, and their wiring is put back into the database.

E4 ran E3 again with the markers written after every pass. Its first pass gave 11,447 markers,
exactly E3's, so the route repeats at eight threads. They are mostly shorts and end-of-line
rules where the new routes meet kept wires, on every layer from M2 to M7:

::

  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
  CutSpcTbl            0      0      0      0    334      0    221      0     64      0     69      0
  EOL                  0    221      0    192      0    136      0     38      0     25      0      5
  Metal Spacing      159    571      0    384      0     98      0     30      0     34      0      5
  Recheck             10    843      0    669      0    211      0     71      0     20      0      4
  Short                0   1253     62   1283      8    848     29    344     10    243      5     95
  eolKeepOut           0   1194      0    750      0    633      0    153      0    108      0     15

Its second pass gave 1,425, again exactly E3's:

::

  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
  CutSpcTbl            0      0      0      0     34      0     13      0     18      0     24      0
  EOL                  0     12      0     22      0     11      0      3      0      0      0      1
  Metal Spacing      140    280      0    128      0      8      0      3      0      2      0      1
  Recheck              3    134      0    106      0     17      0      0      0      0      0      0
  Short                0     74      5     83      2     34      1     11      0      6      0      2
  eolKeepOut           0     72      0     77      0     71      0     21      0      3      0      3

The router lays no M1 wire, so the 140 M1 spacing markers lie between cells' M1 shapes and the
M1 enclosures of the vias on their pins. E4 read them as spacing between the cells' own shapes,
which E7 below disproves. The option to write markers after every pass wrote no file in this
run, so the markers' places were not read. E4 met DRT-1231 on the same two pins as E3 at the
start of its third pass, and was stopped there.

Why the router stops on unchanged nets
--------------------------------------

The detailed router routes a net that has wires as routed, and in its first three passes it
routes only the nets without wires (its incremental mode); from the fourth pass on it may rip
up any net. E2 to E4 took the guides away from the nets that keep their wires, which left those
nets without a route region once ripped up. E5 kept every net's guides:

=======  ==========================================  ==================================
attempt  change                                      markers, and how it ended
=======  ==========================================  ==================================
E5       every net keeps its guides                  7,956 and 1,360 after passes 0 and
                                                     1; DRT-1231 on
                                                     ``flit_q[422]/SE`` of
                                                     ``u_ingress_fifo.g_entry[0]`` at
                                                     10% of pass 2; stopped in the retry
E6       E5, with pin access run first as a          the same counts and the same stop;
         command of its own                          the retry was stopped by a memory
                                                     shortage
E7       E6, with the kept wires encoded as FIXED    7,547 and 953; the same stop; its
                                                     retry was stopped for E8
=======  ==========================================  ==================================

Pin access alone gave all 163,957 pins an access point in E6, so the pin is not without one.
The router raises DRT-1231 when a pin that it takes into a worker has no access point inside
that worker's box. ``flit_q[422]``'s SE pin is 1 um wide, with an M2 bar inside the cell and
its only access point at the east end. R6's route reached it on M2 at the west end, away from
that point. When a pass-2 worker's edge falls between the two ends, the worker takes the net in
through its wire and finds no access point of the pin inside its box. The router's own routes
always end at an access point, so a full route never meets this, but an ECO that keeps R6's
wires does, on whichever pin a later pass's worker edges happen to split. FIXED wires do not
keep a net out of the workers.

E7 also removed the 140 M1 spacing markers from the count after pass 1, since the router
counts no marker between two fixed objects. They are between kept vias and new cells, and so
remain real errors for sign-off's DRC unless the net with the via is routed again.

The fix held in the stage now:

- The nets that keep their wires become special nets for the route, each with a special wire
  that copies its shapes exactly (flow/lib/eco_hold_wires.py, which checks the copy net by
  net). The router never takes a special net into a worker, treats its shapes as fixed, and
  asks no access point of its pins. The special wires are taken away after the route and its
  antenna repair, and the stage fails if any kept wire has changed.
- The nets of the cells beside a changed cell in its row are routed again, now leaf clock nets
  included, so that no kept via stands next to a new cell. Trunk nets with the tree's
  non-default rule keep their wires.

E8
--

E8 runs the stage with the kept nets held as special nets. The repair changed the same 373
cells as before; 750 cells stand beside them, whose nets (1,741, leaf clock nets now included)
are routed again with the changed ones, 2,443 nets in all, and 47,642 nets are held. The route
passed the point where E5 to E7 stopped and ran on without DRT-1231. Markers after each pass:

::

  passes  0 to  7   6,032  1,617  1,198    568    471    415    376    357
  passes  8 to 15     329    321    306    241    219    215    199    187
  passes 16 to 23     165    529    346    287    257    230    221    220
  passes 24 to 31     188  1,049    365    238    209    205    201    199
  passes 32 to 39     195  1,140    349    304    269    269    243    213
  passes 40 to 47     212  1,042    600    395    391    359    353    346
  passes 48 to 50     342  1,315    304

After pass 7 most of the markers are shorts and end-of-line rules on M2 and M3:

::

  Viol/Layer          M2     V2     M3     V3     M4     M5     M6     V6     M7
  CutSpcTbl            0      0      0      9      0      0      0      0      0
  EOL                  8      0     14      0      2      0      0      0      0
  Metal Spacing        6      0     18      0      1      0      0      0      0
  Recheck              2      0      0      0      0      0      0      0      0
  Short               80     13     71      1     12      2      3      1      5
  eolKeepOut          36      0     51      0     19      3      0      0      0

Passes 8 to 40 took one to two minutes each, against nine to fifteen for the first two, and
the later ones up to twelve. The count settles near 200 between the router's periodic rip-up
passes and then rises to about 300, which shows markers that the routed nets alone cannot
clear: the held wires around them cannot move. E8 was stopped in its 52nd pass at the end of
the working session, so the router wrote no marker report and the variant has no finished
layout. Its markers' places and nets were therefore not read.

The next step is a second round in the same stage: the nets named in the markers left by the
first route, held ones included, lose their wires and are routed again with every other net
still held. Those nets have no kept wire, so they cannot raise DRT-1231.

E9
--

E9 runs the route in rounds of 17 passes (0 to 16). The router's passes 17, 25, 33 and 41 rip
up every net in a marker's box, and in E8 each took the count up again (165 to 529, 188 to
1,049, 195 to 1,140, 212 to 1,042), so a round ends before pass 17. A later round routes again
the nets that the last round's markers name, and those with a shape within 0.25 um of a marker
on its layer or the next ones, held nets included, while every other net is held.

The first attempt crashed after its last pass, while the router wrote the cells' access points
back to the database:

::

  [INFO DRT-0267] cpu time = 03:21:50, elapsed time = 00:43:12, memory = 16424.37 (MB), peak = 18429.02 (MB)
  Signal 11 received
   2# odb::dbITerm::setAccessPoint(odb::dbMPin*, odb::dbAccessPoint*)
   3# drt::io::Writer::updateDbAccessPoints(odb::dbBlock*, odb::dbTech*)

The held database had access points from R6's route on every cell but the 372 that the repair
added or resized (``pin access index: 0 14325, 1 14448, 2 12817, 3 12445, -1 372``). The round
now clears that catalog first (every cell's pattern index and the master pins' access points),
so the router computes every cell's access points afresh, as it does anyway. A route of the
lane's L15 with 40 nets destroyed and the rest held crashed the same way with only the cells'
indices cleared, and ran through with the whole catalog cleared.

Round 1 then repeated E8's passes exactly and wrote its database at 165 markers (46 min on
eight threads, 18.4 GB peak). Most are shorts and end-of-line rules on M2 and M3:

::

  48 Short M2              27 Lef58EolKeepOut M2     8 Metal Spacing M3
  32 Short M3              12 Lef58EolKeepOut M3     7 Short M4
   6 Cut Short V2           5 Lef58SpacingEndOfLine M2  (and 20 more of other kinds)

The release took 932 nets for round 2 (137 named by the markers, 792 of them held) and held
the 2,303 nets that round 1 had routed. Round 2 destroyed the released nets' wires and routed
them from their guides. It converged slowly and ended above round 1:

::

  round 2, passes 0 to 16: 4,503  2,679  2,683  2,092  1,843  1,676  1,606  1,566
                           1,397  1,265    914    703    577    498    436    429    364

A net rerouted from its guides among fixed wires has to find its old tracks again in every
worker it crosses, while the router's incremental mode starts from the wire and rips up only
what stands in a marker. From E10 on, a released net keeps its wire and gets its guides back.

E9 also showed that the router destroys the regular wire of every special net when it writes
back its result (47,642 held nets had their wires before round 1 and none after it, the special
copies being intact). E8 would have lost them too. The hold step now detaches each held net's
wire and lists it in eco.held_wires, and the wire is attached again when the net is released.
On the lane's L15, 57,122 wires detached this way came through a route unchanged and attached
again with no unrouted net. E9 itself has no layout, since its held nets' wires were gone.

E10 and E11
-----------

E10 runs the stage as make runs it (``make eco-biotite_ide``, scripts of 175f02f): the repair as
before (373 cells changed, hold +10.0 ps), the hold step with detached wires, and rounds whose
released nets keep their wires and guides. Round 1 repeated E9's exactly (165 markers). The
markers lie in a few places, and 127 of them in a box of 10 by 20 um (x 370 to 380 um,
y 180 to 200 um) at the west pin edge of ``u_ksb_b``. 129 of the 165 name a held net and a net
that round 1 routed, 29 only routed nets and 7 a supply. The router cannot clear a marker
against a held wire, which is why the count stalled in E8.

::

  round  nets released   held before   markers after passes 0 to 16
  1      2,443 changed   -             6,032 1,617 1,198 568 471 415 376 357 329 321 306 241
                                       219 215 199 187 165
  2      932             792           214 212 212 163 152 146 141 140 107 107 106 98 98 22
                                       22 17 17
  3      203             16            21 21 21 20 20 19 19 18 (stopped)

Passes 0 to 2 of a later round route only nets without wires, so the count stays until pass 3,
where the router starts to rip up the nets in markers. With a few markers left it moves to its
guide and stubborn-tile passes, which took five to seven minutes each in round 3 beside a CI
trial. E10 was stopped in round 3 with the session, so it wrote no layout.

The 17 markers left after round 2 all lie between x 371.4 and 374.0 um and y 187.0 and
192.2 um, a few microns west of ``u_ksb_b``'s pins (its west edge is at 377.0 um, with a 2 um
halo). They are shorts and spacing rules on M2 to M5 between the nets
``ksb_high_read[...]``, nets of cells beside them, a leaf of the egress clock, a scan-enable net
and VSS on M3:

::

  Short  net:ksb_high_read\[138\] net:ksb_high_read\[50\]   (371.6530, 187.0080) on Layer M4
  Short  net:_08582_ net:ksb_high_read\[91\]               (373.2960, 191.4610) on Layer M5
  Metal Spacing  net:VSS net:scan_enable_19_3_net         (374.0250, 190.0960) on Layer M3

Round 3 released only 203 nets around them. The next steps are a release around such a
cluster wide enough to let its wires move (E11's reach of 2.0 um), and keeping the repair's new
cells out of the channel in front of an SRAM's pins, where the router has the least room.

E11 repeats E10's second round from E10's first with a release reach of 2.0 um in place of
0.25 um, on six threads beside E10. It released 3,279 nets (2,985 of them held) and read 238,
237, 237, 138, 122 and 78 markers after passes 0 to 5, ahead of E10's second round from pass 3
on (78 against 146 after pass 5). It was stopped there to leave E10 the cores, so the stage
keeps 0.25 um, and whether the wider reach ends lower was not seen.


E12: pin bands
--------------

E12 tried the second of those steps on a copy of R6 (scripts of f205697, six threads). A band
6 um deep in front of each hard block's pins, as long as its pins on that side, was a placement
blockage while the changed cells were legalized, and a changed cell inside one was first moved
out of it on the side away from the block. The repair was E10's (372 cells changed, hold
+10.0 ps, setup +15.3 ps, no slew or capacitance pin after legalization), and 41 cells left a
band: 24 at ``u_ksb_b``, 9 at ``u_ksb_a``, 4 at the register file ``u_key_store`` and 4 above
``u_lane3``.

Round 1 ended higher than E10's, and its cluster grew and moved west:

::

  E12 round 1: 5,927 1,550 1,164 577 468 411 366 356 326 307 287 273 246 234 222 219 214

  markers between x 360 and 380 um, y 180 and 200 um    E10: 139    E12: 197
  of them in x 360 to 370 um                            E10:  12    E12:  52

The cluster is not in the channel in front of the pins but in the egress datapath's cells west
of them, where the SRAM's read data (``ksb_high_read``, 59 mentions in E12's markers there) and
``scan_enable_19_3_net`` (43) run on M2 and M3. The cells moved out of the band landed in that
logic. The bands were taken out of the flow again.

The hold buffers in that area exist because the global route's repair left the lane-to-SRAM
paths at +10 ps, 32 ps short of what the routed extraction reads at FF. From 43442a8 on, that
repair gives the keystream buffers' clock pins 35 ps more hold uncertainty (43 ps in place of
the constraint's 8 ps), so these buffers are placed before the detailed route, among nets that
are all free to move. On R6's database that uncertainty moves the worst hold path into
``u_ksb_b`` from -11.6 to -46.6 ps with placement parasitics and back again once it is unset,
and the SDC written afterwards holds only the clock's own 8 ps. The base is being routed again
with it and with the grid of 3431851 (R7).

The release after the second round now reaches 2.0 um (ECO_RELEASE_REACH_LATE), since E10's
third round, with 0.25 um, released 203 nets around 17 markers and cleared one marker in eight
passes, while E11's 2.0 um was ahead of E10 in every pass that it ran. The first release keeps
0.25 um.

E13: the first finished ECO layout
----------------------------------

E13 is ``make eco-biotite_ide`` on R7 (scripts of f30826b, eight threads, beside R7's sign-off).
The repair changed 302 cells in 167 s: hold went from -19.1 to +10.0 ps on R7's extraction and
the placement's estimate of the changed nets, setup from +15.2 to +15.1 ps, and the one slew
pin was cleared. With 628 neighbouring cells, 2,208 nets were routed again.

::

  round 1 (2,208 nets, 47,745 held), passes 0 to 16, 51 min:
    5,217 1,038 779 259 119 73 53 40 35 35 29 29 19 19 19 19 19
  round 2 (263 nets released around the 19 markers, reach 0.25 um), passes 0 to 5, 20 min:
    33 33 33 3 3 0

Round 1 left 19 markers where R6's E10 had left 165: the keystream buffers' hold buffers are
now placed at the global route (R7), and the ECO adds few cells in front of ``u_ksb_b``'s pins.
Round 2 reached zero in its sixth pass, and no held net's wires changed (``kept_wires_changed
0``).

The final steps then stopped: the engine's step that names the final constraints copies the
routed stage's, which the ECO's variant does not have. From 56487c7 the top's final steps take
the filled database's constraints for every variant, and E13's last three steps were run by
hand with those commands. The threshold swap took setup to +15.8 ps (six swaps), and the final
report read hold +0.4 ps: the route took 9.6 ps of the repair's 10 ps hold margin.

``signoff run signoff/biotite_ide.toml -j 6 --record`` on E13 (the variant ``eco``, 1 h 23 min,
beside the first run of the revision north and E14's first try):

==========================  ============================  ==================================
check                        R7                            E13
==========================  ============================  ==================================
setup at SS                  +15.2 ps                      +18.1 ps
hold at SS / TT / FF         -12.8 / -9.2 / -16.9 ps       +19.5 / +10.6 / +0.6 ps
slew, capacitance            1 slew pin (330.8 ps)         none
IR drop VDD / VSS            1.39% / 1.62%                 1.39% / 1.62%
port skew at FF              51.9 ps                       51.1 ps (limit 47.15 ps)
routing check                pass                          107 markers
layout deck (DRC)            pass                          21 markers
LVS, equivalence, gatesim    pass                          pass
==========================  ============================  ==================================

Hold, slew, capacitance and IR drop pass on E13, so their pending rows are removed. Two new
misses are the ECO's own. Sign-off's routing check, which runs the router's checker on the
whole layout with every net's wires read back, found 107 markers (end-of-line keep-outs on M3
to M5, corner spacing on M2 and M4, end-of-line spacing, two metal spacing), in the ingress
FIFO's and the egress datapath's areas where the repair placed most of its buffers; the layout
deck found 21 at the same places. Of the 342 net pairs that the checker's tiles name, 280 are
between a net that the ECO routed in round 1 and a net that it held, 31 between two ECO nets
and 23 between two held nets. The router had counted zero after round 2: it does not count
these rules against a held net's special wire. The known weakness (a held wire too close to a
new pin is not in the router's count) is thus the cause of a real miss.

The fix counts each round's markers again on the whole layout with every held net given its
own wire back (flow/lib/eco_check.py writes that copy without the timing engine; in a session
with the design's libraries loaded the same release took 17 minutes), with the router's checker
(``drt::check_drc``) on strips of the die 70 um wide and a gcell grid of 1,871 units: on the
routing grid the whole die took more than 27 GB and was stopped, and on strips it took 10.4 GB
and 2.5 minutes. The next round releases the nets around those markers as before. On E13's
second round the check read 243 markers where the router had read 0 (the strips' edges list a
few twice, and the finishing step has not yet run), so the count fails on a layout that sign-off
fails.

E14: the port registers' clock
------------------------------

Sign-off's clock check holds the registers on port paths within 5% of the period (47.15 ps)
of the mean register arrival at each corner. R7 and E13 miss it at FF by 4.8 and 4.0 ps, on
``u_keystream_return.present[52]``, ``[54]`` and ``[61]``:

::

  clkbuf_4_8_0_clk_regs/Y   233.1 ps (late arrival at FF)
  wire6766/A                317.2      branch wire of 84 ps, 253 ps slew
  clk_balance_358/A         374.1      (fanout 6)
  clk_balance_359/A         402.4      delay buffers from the tree stage
  clk_balance_528/A         418.4
  clk_level_251/A           433.3      delay buffer from the global route's levelling
  clkbuf_leaf_181/A         448.8
  present[52]/CLK           465.9      early 413.5, mean of both 439.7; register mean 387.7

The two egress registers ``u_egress_control.credit_pin`` and ``u_egress_datapath.egr_valid``
sit 47.0 and 44.1 ps after the mean on two more such chains. flow/biotite_ide/port_skew.tcl
reads the routed base at FF alone, finds the registers on port paths as the check names them
(1,136 on R7, as sign-off counts), and lists the delay buffers above each late leaf to bypass,
nearest the leaf first, until the leaf is 8 ps inside the window. On R7 it read the mean and
the worst offset as sign-off did (387.7 ps, 51.9 ps) and listed four buffers of 14.5 to 14.8 ps
(``clk_level_251``, ``clk_level_250``, ``clk_balance_692``, ``clk_balance_597``), which
leaves the worst leaf at an estimated 37.4 ps. The repair's script bypasses them before its
repair, so that the hold repair sees the new arrivals, and the nets whose pins changed are routed
again with the others.

E14's first try also raised the hold margin from 10 to 15 ps, for the 9.6 ps that E13's route
took. Its repair then changed 1,961 cells (1,950 of them BUFx2 hold buffers) in place of 302
and sent 13,012 nets to the route in place of 2,208; its first round was killed for memory when
a trial of the whole-die check ran beside it. The margin is back at 10 ps.

E14 ran as the scripts of 3ba6eda make it (eight threads), in a flow variant of its own
(``eco14``), beside the revision north's trial N2 and the trial O1 below. The port-skew step
listed the same four buffers on R7 as in the analysis above, and the repair's script bypassed
them; the repair then changed 306 cells (hold -19.1 to +10.0 ps, setup +15.1 ps, the slew pin
cleared) and sent 2,238 nets to the route. Each round's markers, by the router and by the
check on the whole layout:

=====  ===========  ======================  =============  ============  =======
round  nets routed  router, passes 0 to 16  router's last  whole layout  minutes
=====  ===========  ======================  =============  ============  =======
1      2,238        5,270 to 18             18             288           41
2      1,785        149 to 0                0              157           22
3      6,579        95 to 0                 0              150           25
4      6,646        49 to 0                 0              144           25
=====  ===========  ======================  =============  ============  =======

The rounds that hold nets no longer converge once the router's own count is zero: rounds 3
and 4 released 6,579 and 6,646 nets within 2 um of the markers and took the check from 157 to
144. In round 4's check, 119 of the 144 markers name one net only (end-of-line keep-outs on M2,
M3 and M5, minimum width, spacing), all of them nets that the rounds routed; the checker does
not name the other side of an end-of-line keep-out, which in the router's view was a held net's
special wire. The markers cluster where E13's did, in the ingress FIFO's rows at y = 148.05 um
and in the egress datapath. The finishing step wrote a layout with these 144 markers
(``route_violations 144``, ``kept_wires_changed 0``); the threshold swap then took setup to
+19.8 ps with ten swaps, and the final report read hold +0.4 ps.

O1 tries the remedy: E14's database after round 2, with every held net given back its own wire
and nothing held, routed as one more round on six threads. It stopped once on DRT-1231 at a
scan-enable pin (``u_scheduler.segment_counter[43]``), whose net the round destroys and routes
again by design, and its pass 0 then read 995 markers. The ECO route can end with such a
round when the rounds that hold nets leave markers (flow/lib/eco_open.py, ECO_OPEN_ROUND=1 in
flow/lib/eco_rounds.sh); the finishing step counts the nets that it routed again. It is off, for
the reasons below, and has not been run as part of the stage.

O1 was stopped after 55 minutes: its pass 1 stood at 80% with 981 markers for half an hour.
With every net routed and none held, each pass walks the whole die, and pass 0 alone took
about 25 minutes on six threads, so one such round costs about as much as the four rounds that
hold nets.

``signoff run signoff/biotite_ide.toml -D top_variant=eco14 -j 6 --record`` on E14:

==========================  =============================  ===============================
check                        E13                            E14
==========================  =============================  ===============================
setup at SS                  +18.1 ps                       +19.8 ps
hold at SS / TT / FF         +19.5 / +10.6 / +0.6 ps        +19.9 / +10.5 / +0.6 ps
slew, capacitance            none                           none
IR drop VDD / VSS            1.39% / 1.62%                  1.39% / 1.62%
port skew                    51.1 ps at FF (limit 47.15)    39.9 ps at SS (37.2 ps at FF)
routing check                107 markers                    1 marker
layout deck (DRC)            21 markers                     pass
LVS, equivalence, gatesim    pass                           pass
==========================  =============================  ===============================

The verdict is SIGNOFF FAIL with 26 checks passing: ``drc`` and ``clocks`` fail only on their
pending rows, under which nothing fails any more, and ``routing`` is open on its one violation.
The layout deck passes. The bypass brought the port registers at FF from 362.1 to 439.7 ps to
362.1 to 425.7 ps around a mean of 388.5 ps, 37.2 ps at the widest, as port_skew.tcl had
estimated (37.4 ps); sign-off's port skew figure is now 39.9 ps, at SS on the early side, and
hold stays met at every corner. Sign-off's routing check reads one violation on E14
(corner spacing on M4 between ``gh_block[45]`` and ``net5507`` at 227.853, 176.820 um, at
``u_ghash``'s pin edge), where it read 107 on E13; its tiles' own runs listed 5 to 62 markers
each. The project's whole-layout count read 144 on the same routed database before the
finishing step: it counts markers that sign-off's check does not report, so E14's rounds 3
and 4 chased many of them. Which of its markers are real was not sorted out; until it is, the
count drives the release but is not a verdict.

``make -k -j 3 flat-timing TOP_VARIANT=eco14`` (the top's and the partitions' final netlists
and SPEF timed flat, at SS, TT and FF in both modes, 25 min) fails two of its six runs:

===========  ===================  ==============================================================
run          setup / hold         worst
===========  ===================  ==============================================================
func SS      -5.2 / +20.6 ps      setup from ``scan_in[27]`` to ``u_lane1/beat_data[81]``'s SI
func TT      +124.5 / +10.5 ps    pass
func FF      +190.2 / -0.3 ps     hold from ``scan_in[10]`` to ``u_band_broadcast.bc_data[172]``'s SI
shift SS     +146.6 / +20.6 ps    pass
shift TT     +181.7 / +10.5 ps    pass
shift FF     +203.2 / +0.6 ps     pass
===========  ===================  ==============================================================

Both misses are scan-input port paths in the functional mode, where ``scan_in`` has the
specification's 380 ps input budget. Sign-off times the first at the lane's Liberty view of its
``scan_in`` pin and passes it. The second lies in the top alone and was R7's worst hold at SS;
sign-off passes E14 at FF with +0.6 ps elsewhere as its worst. Why the flat runs read them 5.2
and 0.3 ps short was not traced in this session; both are listed misses of the project's flat
timing.

E15: markers that every gcell size lists
----------------------------------------

Sign-off's routing check reported one violation on E14, where the project's count read 144.
The router's checker builds its structures on the block's gcell grid, and what it lists
depends on that grid: on E14's last round it listed 144 markers at a grid of 1,871 units,
51 at 2,428 and 191 at 3,000. Only one marker is listed at both 2,428 and 3,000 units, the
corner spacing on M4 between ``gh_block[45]`` and ``net5507`` at 227.853, 176.820 um, which
is exactly the violation that sign-off reported. That marker first appears in round 4's list:
E14's last round made it, and no round followed.

So each round's check now runs once at each of two gcell sizes, 2,428 and 3,000 units (17 and
21 um over 7), and a marker counts only when both lists hold it with the same type, layer and
box (flow/lib/eco_check.tcl and eco_check_merge.py; tests/eco_check_merge.sh checks the merge
on a good pair and three bad inputs and runs in CI). The route may take six rounds and stops
at the first with no such marker.

E15 is the ECO of R7 with these scripts (2f4b9b8, eight threads), in a flow variant of its own
(``eco15``). Its port-skew step, repair and first round's route are E14's: their inputs and
scripts did not change, and the stage repeats exactly at a pinned thread count, so the first
round's routed database, the repair's database and its lists were copied from E14, the held
list was written again by the stage's own step (47,715 nets, as E14's), and the rounds script
began at round 1's check. Every later step ran as make runs it:

=====  ===========  ======================  =============  ======================  =======
round  nets routed  router, passes 0 to 16  router's last  listed at both sizes    minutes
=====  ===========  ======================  =============  ======================  =======
1      2,238        5,270 to 18 (E14's)     18             148 (198 and 335)       (E14's)
2      1,178        131 to 0                0              14 (64 and 204)         22
3      781          34 to 0                 0              4 (54 and 194)          20
4      458          29 to 0                 0              0 (50 and 190)          19
=====  ===========  ======================  =============  ======================  =======

The finishing step wrote the layout with ``route_violations 0`` and ``kept_wires_changed 0``;
the threshold swap made six swaps and the final report read setup +15.9 ps and hold +0.4 ps
(estimates of the flow's report, before sign-off).

``signoff run signoff/biotite_ide.toml -D top_variant=eco15 -j 8 --record`` on E15 (layout of
the scripts of 2f4b9b8, run while this record was written):

==========================  ===============================
check                        E15
==========================  ===============================
setup at SS                  +19.9 ps (shift +153.5 ps)
hold at SS / TT / FF         +17.5 / +10.5 / +0.6 ps
slew, capacitance, fanout    pass (``electrical``)
IR drop                      pass (``ir``)
clock checks, port skew      pass (``clocks``)
routing check                no violation
LVS, equivalence, gatesim    pass
==========================  ===============================

``routing`` reports FAIL only on its pending row: "nothing fails under the pending row
biotite_ide:routing: remove the row". The row is removed. The layout deck (``drc``) passes, and
the run ends ``SIGNOFF FAIL biotite_ide (not signed off): 28 passed; failed: routing``, the one
failure being that row. runs/signoff.csv holds this run's figures (setup 19.9 ps, hold 0.6 ps).
With the row removed, ``signoff run signoff/biotite_ide.toml -D top_variant=eco15 --only routing``
passes (``PASS routing``). E15's shift simulation through all 54 chains passes (S10,
``make scan-sim SCAN_STAGE=6_final TOP_VARIANT=eco15``), and ``make final-checks
TOP_VARIANT=eco15`` passes; its IR split lines read the top's figures from the default sign-off
folder (build/signoff/biotite_ide), not from E15's run, whose own ``ir`` check passes.

E15 signed off
--------------

E15 was then made the build's ``eco`` variant (the top's default), and the whole sign-off ran
on it without the pending row: ``signoff run signoff/biotite_ide.toml -j 8 --record`` (scripts
of 8e1e08e, 58 minutes). It ends ``SIGNOFF PASS biotite_ide: 29 passed; not applicable:
frozen, antenna, rebuilt, faults, record``. Its figures equal the first run's: setup +19.9 ps
at SS (shift +153.5 ps), hold +17.5, +10.5 and +0.6 ps at SS, TT and FF in both modes, port
skew 40.0 ps, IR drop 1.62%, 0 layout-deck and 0 routing violations, so runs/signoff.csv,
which the run wrote again, did not change. The base's hand-off views were then built from E15
(``make handoff-biotite_ide``, 3 minutes): HANDOFF CHECK PASS.

Flat timing on E15 (``make -k -j 3 flat-timing THREADS=1``) gives the same two misses as on
E14, on the same paths: func SS setup -6.6 ps (``scan_in[27]`` into ``u_lane1``'s
``beat_data[81]`` SI pin; E14 -5.2 ps) and func FF hold -0.6 ps (``scan_in[10]`` into
``u_band_broadcast``'s ``bc_data[172]`` SI pin; E14 -0.3 ps). Func TT passes (setup +124.6 ps,
hold +10.5 ps). Both misses are functional-mode paths from a ``scan_in`` port to a scan input,
which the SI pin's unconditioned setup and hold arcs time with ``scan_en`` held low; sign-off
passes both, the first because it reads the lane through its timing view.

E15's layout picture is runs/biotite_ide_e15.png, drawn from its GDS by flow/lib/layout_picture.py.
