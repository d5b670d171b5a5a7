Runs
====

Timing is at the slow corner for setup and the fast corner for hold, in ps, with ideal clocks
up to placement and the built tree after it.
Synthesis slack has no wires. Overflow is the global placer's estimate of routing overflow, as a
share of its tiles, or the global route's. DRC is the detailed router's count. Area is the standard
cell area in um2 (GHASH has 3,112 um2 of SRAM on top), cells exclude taps.

===  ===========  ================================  =========  =======  ======  ========  ===  ====  =====
run  level        stage reached                     WNS        TNS      hold    overflow  DRC  area  cells
===  ===========  ================================  =========  =======  ======  ========  ===  ====  =====
L1   cipher_lane  synthesis, LVT RVT SLVT           0 (+60)    0                               7026  61269
L2   cipher_lane  synthesis, LVT RVT                -82.6      -12358                          6759  58978
L3   cipher_lane  synthesis, -nordff                0 (+180)   0                               6487  56676
L4   cipher_lane  synthesis, 5 round units                                                     7718  68298
G1   ghash_unit   synthesis                         0 (+204)   0                               4146  28134
T1   biotite_ide  synthesis, clock only             -142.0     -14773                          5252  32466
L5   cipher_lane  detailed placement, one SE net    -534.9     -442482  -10.8   0.34%          6729  55345
L6   cipher_lane  placement with repair             -5.5       -231     -0.3    0.34%          6682  54957
G2   ghash_unit   global placement, stopped
G3   ghash_unit   placement with repair             -0.3       -2.7     -0.5    0.90%          4635  28534
L7   cipher_lane  placement with repair             -1.7       -6.9     -0.5    0.40%          6559  53746
G4   ghash_unit   placement with repair             -1.3       -23.2    -0.2    0.90%          4635  28526
L8   cipher_lane  clock tree with repair            -1.0       -2.6     -3.5    0.40%          6862  56863
L9   cipher_lane  placement with repair             -1.7       -6.9     -0.5    0.40%          6559  53746
G5   ghash_unit   placement with repair, 10 chains  0 (+29.6)  0        -0.1    0.93%          4637  28557
S1   cipher_lane  scan shift of placement, pass                                                      53746
S2   ghash_unit   scan shift of placement, pass                                                      28559
S3   biotite_ide  scan shift of placement, fail                                                      40795
F1   biotite_ide  four-state RTL run, pass
T2   biotite_ide  placement with repair             -1302.5    -2.29e6  1.3                    7386  40786
T3   biotite_ide  placement, global route           -599.5     -1.60e6  0.9     36 edge        7393  41045
T4   biotite_ide  placement, global route           -341.1     -608651  0.9     165 edge       7187  39863
T5   biotite_ide  placement, global route           -184.7     -490484  1.2     142 edge       7147  39634
T6   biotite_ide  placement, global route           -8.3       -265     0.9     85 edge        7093  39448
T7   biotite_ide  placement, global route           -166.8     -208     0.8     0              7100  39520
T8   biotite_ide  placement, global route           -260.0     -1520    1.0     0              7204  39973
T9   biotite_ide  placement, global route           -4.9       -69      1.3     0              7212  39993
T10  biotite_ide  placement, global route           -28.2      -123     0.7     0              7207  39956
T11  biotite_ide  detailed placement, failed
T12  biotite_ide  placement, global route (as T10)  -28.2      -123     0.7     0              7207  39956
C1   biotite_ide  clock tree, stopped (RSZ-0060)    -132.7              -63.2
C2   biotite_ide  clock tree, no hold repair        -132.7              -183.4
S4   biotite_ide  scan shift of placement, pass                                                      39643
F2   biotite_ide  four-state RTL run, fail
F3   biotite_ide  four-state RTL run, pass
L10  cipher_lane  global route with repair          -0.9       -1.9     10.0    0              6875  57009
L10  cipher_lane  routing, 5,404 left after pass 2
L11  cipher_lane  detailed route, fill              -28.7      -208.0   6.3               0    6875  57009
G6   ghash_unit   clock tree, stopped (RSZ-0060)
G7   ghash_unit   global route with repair          -3.6       -5.3     10.0    0              5186  34334
G7   ghash_unit   detailed route, fill, GDS         0 (+14.1)  0        6.5               0    5186  34334
G8   ghash_unit   whole sign-off of G7              +39.0      0        6.5               0    5186  34334
G9   ghash_unit   route with margins, sign-off      +26.5      0        4.7               0    5193  34351
L12  cipher_lane  route with margins, fill, GDS     -14.3      -51.3    7.1               0    6899  57235
E1   cipher_lane  timing ECO of L12, route stopped  +15.2 est  0        15.0
L13  cipher_lane  threshold swap of L12, sign-off   +15.3      0        7.1               0    6899  57235
T13  biotite_ide  placement, east scan ports        -4.9       -36.1    0.9                    7163  39770
C3   biotite_ide  tree studies on T13, no repair    -190.9              -70.1
C4   biotite_ide  clock tree with repair            -3.0                -5.9    121 edge       8601  56099
C5   biotite_ide  tree with HB hold, global route   -60.2               -69.3   0              8393  50164
R1   biotite_ide  detailed route, stopped                                                 4
S5   biotite_ide  scan shift of T13 placement                                                        39779
R2   biotite_ide  detailed route of C5, stopped                                           1
C6   biotite_ide  leaf levelling after the tree     -87.9               -53.6                        51040
C7   biotite_ide  gate and leaf levelling, moves    -111.4              -88.1                        49322
C8   biotite_ide  levelled and repaired at GRT      -69.0      -996     -11.3   0              8749  53458
R3   biotite_ide  route of C8, stopped, 3,728 left
G10  ghash_unit   clean rebuild of G9, to GDS       as G9                                      5193  34351
T14  biotite_ide  placement, keep-out, DPL-0036
T15  biotite_ide  buffers re-placed, repair start   -725.2     -209596
T16  biotite_ide  placement, band 12 um lower       -3.9       -39.6    0.8                    7159  39791
T17  biotite_ide  T15 on T16, repair start          -826.1     -226453
C9   biotite_ide  T16 levelled, repaired at GRT     -8.1       -8.1     1.6     0              8620  52380
L14  cipher_lane  clean rebuild of L13, to GDS      as L13                                     6899  57235
G11  ghash_unit   second clean rebuild, to GDS      as G9                                      5193  34351
L15  cipher_lane  second clean rebuild, to GDS      as L13                                     6899  57235
T18  biotite_ide  placement, chains by clock net    -3.1       -12.2    0.5                    7162  39811
C10  biotite_ide  T18 levelled, repaired at GRT     -46.5      -436.6   7.2     0              8174  47971
R4   biotite_ide  route of C10 stopped, 5,786 left
S6   biotite_ide  scan shift of T18 placement                                                        39820
R5   biotite_ide  C10 routed, final, sign-off       -21.4      -65.8    -21.9             0    8174  47971
S7   biotite_ide  scan shift of R5 final netlist                                                     47980
T19  biotite_ide  T18 with copies of shared gates   -3.1       -19.6    0.5                    7219  40446
C11  biotite_ide  T19 levelled, repaired at GRT     3.4        0.0      4.7     0              8237  48674
R6   biotite_ide  C11 routed, final, sign-off       15.3       0.0      -22.4             0    8237  48674
S8   biotite_ide  scan shift of R6 final netlist                                                     48683
L16  cipher_lane  L15's tree, route layers, GDS     +19.3      0        6.5     0         0    6903  57269
E2   biotite_ide  timing ECO of R6, 2,870 left      +15.3 est  0        10.0
E3   biotite_ide  E2 and neighbours, 1,425 left     +15.3 est  0        10.0
N0   biotite_ide  north on R6, repair only          +11.8 est  0        10.0
E4   biotite_ide  E3 again, 1,425 left, stopped     +15.3 est  0        10.0
E5   biotite_ide  E3 with all guides, stopped       +15.3 est  0        10.0
E6   biotite_ide  E5, pin access first, stopped     +15.3 est  0        10.0
E7   biotite_ide  E6, kept wires FIXED, stopped     +15.3 est  0        10.0
E8   biotite_ide  held special, 304 left, stopped   +15.3 est  0        10.0
I1   biotite_ide  R6 with a stronger grid, GRT      -31.0      -376.4   3.4     0                    48304
E9   biotite_ide  ECO in rounds, wires lost         +15.3 est  0        10.0              364
I2   biotite_ide  I1, tree held in repair, GRT      4.8        0.0      2.9     0                    48332
E10  biotite_ide  ECO rounds, stopped in round 3    +15.3 est  0        10.0              18
E11  biotite_ide  E10 round 2, 2 um reach, stopped  +15.3 est  0        10.0              78
E12  biotite_ide  ECO round 1, pin bands            +15.3 est  0        10.0              214
C12  biotite_ide  I2's grid, GRT, ksb hold margin   4.8        0.0      9.8     0                    48613
R7   biotite_ide  C12 routed, final, sign-off       15.2       0.0      -16.9             0    8229  48613
E13  biotite_ide  R7 ECO, sign-off: 107 markers     18.1       0.0      0.6               0    8251  48914
N1   biotite_ide  north on E13, unrouted nets       14.5 est   0        10.0              6
N2   biotite_ide  N1 with guides, 2,169, stopped    14.5 est   0        10.0
E14  biotite_ide  R7 ECO, port skew, sign-off       19.8       0.0      0.6               0
O1   biotite_ide  E14 round 2 none held, 981, stop
S9   biotite_ide  scan shift of E14 final netlist
E15  biotite_ide  R7 ECO, two-grid, SIGNOFF PASS    19.9       0.0      0.6               0    8251  48914
N3   biotite_ide  north on E14, stopped in pass 0
N4   biotite_ide  N3 incremental only, stopped      19.3 est   0        10.0
N5   biotite_ide  north on E14, full GRT, 12 left   -4.7 est   0        10.0              12
S10  biotite_ide  scan shift of E15 final netlist
G12  ghash_unit   third clean rebuild, sign-off     as G9                                      5193  34351
L17  cipher_lane  third clean rebuild, sign-off     as L13                                     6899  57235
T20  biotite_ide  placement of the third rebuild    -3.1       -19.6    0.5                    7219  40446
T21  biotite_ide  placement on the job queue RTL    -2.9       -20.6    0.7                    8162  46164
G13  ghash_unit   rebuild, sign-off, scan_en timed  26.5       0.0      4.7               0    5193  34351
L18  cipher_lane  rebuild, sign-off, scan_en timed  15.3       0.0      7.1               0    6899  57235
T22  biotite_ide  placement on 5408039's RTL        -37.5      -444.0   0.7                    8179  46203
C13  biotite_ide  T22 tree, repaired at GRT         -3.0       -3.0     0.9     0              9464  56710
R8   biotite_ide  C13 routed, final (flow report)   13.9       0.0      -13.5             0    9464  56710
E16  biotite_ide  R8 timing ECO, final (flow)       15.5       0.0      -3.5              0    9494  57103
S11  biotite_ide  scan shift of E16, chains > 600                                                    57112
G14  ghash_unit   rebuild on d9df3a1, sign-off      26.5       0.0      4.7               0    5193  34351
L19  cipher_lane  rebuild on d9df3a1, final         15.3       0.0      7.1               0    6899  57235
T23  biotite_ide  placement on c1ba21d's RTL        -3.6       -16.1    0.7                          46200
T24  biotite_ide  T23 with partition slew limits    -5.2       -38.5    0.4                    8435  47920
S12  biotite_ide  scan shift of T24, pass                                                            47920
===  ===========  ================================  =========  =======  ======  ========  ===  ====  =====

Records: cipher_lane_synthesis.rst (L1 to L4), ghash_unit_synthesis.rst (G1), cipher_lane_placement.rst
(L5, L6), ghash_unit_placement.rst (G2, G3), biotite_ide_synthesis.rst (T1). T1's area and
cells are the top's own, without the partitions and SRAMs. L7 and G4 rebuild both partitions
from the RTL and scripts of the same day with no change of method, and L8 runs the lane's clock
tree stage once from L7 to try its hooks (see cipher_lane_placement.rst). L9 and G5 follow the
supply fix for repair cells, G5 also with GHASH's ten chains. S1 to S3 and F1 are
the scan shift and four-state runs (scan_and_fourstate.rst), and their cells are those of the
simulated netlists.
The top's placements T2 to T5 are in biotite_ide_floorplan.rst and biotite_ide_placement.rst.
T5 is the current RTL with 20 top chains, placed by make alone, and S4 is the scan shift of its
placement. The overflow of T3 to T5 counts the gcell edges that still overflow after ten passes
of the global route; their slack with the route's parasitics is -1259, -1055 and -752 ps.
ghash_unit_route.rst). G6 is GHASH's first clock tree, in which hold repair at the SRAM inputs ran
out of buffers, with the worst SRAM input at -122.4 ps before repair. L10's detailed route was
still running when it was recorded. G9 routes GHASH again with the routing margins and passes
its whole sign-off (ghash_unit_signoff.rst). L12 routes the lane again with the same margins.
T6 to T11 are the top's placements with the region crossings registered
(biotite_ide_placement.rst); T12 repeats T10 from the committed files, and C1 is the top's
first clock tree, C2 a study of it outside the build (biotite_ide_clock.rst). T13 places the
top again with the scan ports of the eastern lanes on the east edge; C3 studies the new tree
structure on it (partitions fed from the port, the tree levelled) and C4 runs it in the build,
whose global route then overflowed (biotite_ide_clock.rst). C5 frees the HB hold buffers and
routes with a 15% layer adjustment; its slack is the stage report's after the tree stage's
repair on placement parasitics. R1 is the top's first detailed route, stopped
for time at 4 router markers, and R2 the same route taken to one marker in its 50th iteration
and stopped. C6 and C7 change the levelling after the tree and are worse than C5 on the stage
report (placement parasitics); C8 keeps C5's tree stage and levels and repairs again on the
global route, whose parasitics its figures use (biotite_ide_clock.rst). S5 is the scan shift of
T13's chains (scan_and_fourstate.rst). R3 is C8's detailed route, stopped in its ninth
iteration with 3,728 markers under u_ghash's pin edge; T14 to T17 are placements that study
that strip, and T16 changes the band region for the build (biotite_ide_route.rst). G10 builds
GHASH again from a clean checkout, with the same final netlist and DEF as G9, and L14 the lane,
with L13's (clean_rebuild.rst).
C9 is the build's top on T16, with C8's tree and global route stages (biotite_ide_route.rst). G8 is GHASH's first whole sign-off
(ghash_unit_signoff.rst), whose WNS and hold are sign-off's own, with extracted parasitics. L11 is the lane's detailed route,
which reached no router violation after 1 h 43 min on 4 threads; its slack is from the flow's report
after routing.
G11 and L15 build both partitions again from an empty build folder, with the same final
netlists and DEFs as G9 and L13 (clean_rebuild.rst). T18 is T16 with the top's chains taken one
clock net at a time, and C10 its tree and global route stages, as C9's; R4 is C10's detailed
route on 14 threads, stopped for session time after its third iteration (biotite_ide_route.rst).
S6 is the scan shift of T18's chains (scan_and_fourstate.rst).
R5 is C10's full detailed route, fill, final report and GDS, and its slack and hold are
sign-off's; S7 is the scan shift of its final netlist (biotite_ide_final.rst). T19 places the
top with a copy of each shared gate for the region that feeds it, C11 is its tree and global
route, and R6 C11's route, final stage and GDS, with sign-off's slack and hold
(biotite_ide_final.rst); S8 is the scan shift of R6's final netlist (scan_and_fourstate.rst).
L16 routes L15's clock tree stage again with per-layer capacities for the global route. Its WNS
and hold are the flow's final report, which now reads setup with scan_en held low, and it has
no sign-off run (cipher_lane_runtime.rst).
E2 is the first whole run of the timing ECO stage on R6. Its slack and hold are the ECO's
repair's, on R6's extraction and placement estimates for the changed nets, and its DRC count is
the router's after its second pass, before it stopped on DRT-1231. E3 routes the nets of the
cells beside each change as well, and stopped the same way after its second pass; E4 repeats
E3 exactly and reads its markers by layer (biotite_ide_eco.rst). N0 is the first session of the revision north's script on R6, at the
revision's budgets, with no route (doc/plan.rst). E5 to E7 keep every net's guides, run pin
access first and encode the kept wires as FIXED, and each stopped on DRT-1231 in its third
pass; E8 holds the kept nets as special nets during the route, ran past that point and was
stopped after its 51st pass (biotite_ide_eco.rst). Their
slack and hold are the ECO's repair's, as E2's. I1 builds the top again from its floorplan to
the global route with a stronger power grid in a build folder of its own, and its figures are
the global route's (biotite_ide_ir.rst); I2 is its global route again with the clock tree's
cells held during repair. E9 routes in rounds: its second round ended at 364 markers, and the
router had destroyed the held nets' own wires, so it has no layout (biotite_ide_eco.rst). E10
holds them detached and releases nets with their wires; it came down to 17 markers after two
rounds and was stopped in its third with the session. E11 repeats E10's second round with a
wider release and was stopped after six passes.
C12 is the top's tree stage built again with I1's grid and routed globally with the tree held
during repair and 35 ps more hold uncertainty on the keystream buffers' clock pins; R7 is its
detailed route, final stage and GDS, with sign-off's slack and hold (biotite_ide_final.rst).
E13 is the timing ECO of R7 to its finished layout, with sign-off's slack and hold; its router
count is the ECO route's last, and sign-off's routing check read 107 markers
(biotite_ide_eco.rst).
N1 and N2 are the revision north's runs on E13, with the repair's slack and hold; N2's stage
gives its router's count after pass 10 of round 1 (biotite_ide_north.rst). E14 is the timing ECO of R7
with the port registers' delay buffers bypassed and each round counted on the whole layout,
with sign-off's slack and hold; sign-off's routing check read one violation on it. O1 routes
E14's second round again with no net held, and its stage gives its router's count in pass 1
when it was stopped (biotite_ide_eco.rst). S9 is the scan shift of E14's final netlist
(scan_and_fourstate.rst). E15 is the timing ECO of R7 with each round's markers
counted only where the checker lists them at two gcell sizes, with sign-off's slack and hold and
no routing violation; its whole sign-off run passes (biotite_ide_eco.rst). N3 to N5 are the revision north's runs on E14, with
the repair's slack and hold; N5's count is the markers listed at both sizes after its sixth
round (biotite_ide_north.rst). S10 is the scan shift of E15's final netlist.
G12, L17 and T20 are the third rebuild, ``make signoff`` from a clean checkout of be9d932 on a
replaced machine, in two pieces (clean_rebuild.rst): G12 and L17 have the same final netlists
and DEFs as G9 and L13, their sign-off runs pass again with G9's and L13's figures, and T20 is
the top's placement with T19's figures.
T21 places the top on the RTL of 0ae1ae8, with the job queue (job_queue_change.rst).
T22 places the top again on 5408039, whose job generator decodes its entry enables at module
level for Icarus; its worst paths are chain tails into ``scan_out[18]`` and ``scan_out[19]``.
C13 and R8 build the tree, global route, detailed route and final steps on T22 with the
scripts of 4c132cd (job_queue_change.rst, Layout); R8's figures are the flow's own reports.
E16 is the timing ECO of R8 (job_queue_change.rst, E16): clock pins of four late port
registers moved, one clock driver resized, 373 hold buffers; its route's last round lists no
marker. Its figures are the flow's own report; its sign-off fails on hold at FF (-3.5 ps), one
clock slew pin (323.3 ps against 320) and, before its configuration was mended, one reset
crossing in the shift mode.
S11 is the scan shift of E16's final netlist (``make scan-sim SCAN_STAGE=6_final``): all 54
chains shift, and it fails because the top's 20 chains hold 625 or 626 flops against the
project's limit of 600.
G14, L19, T23, T24 and S12 are the layout of the frozen RTL of c1ba21d (layout_c1ba21d.rst).
G14 rebuilds GHASH from the scripts of d9df3a1 on a fifth machine, byte for byte G13, and its
sign-off passes again (28 checks). L19 is the lane's rebuild beside it, byte for byte L18
(its sign-off not run). T23 is the top's placement on the scripts of d718f62, of which only the
figures were kept; T24 is the same on d9df3a1's, whose partition views limit their input slew
to 80 ps. S12 is the scan shift of T24's placement: 22 top chains of 568 or 569 flops.
G13 rebuilds GHASH on a fourth machine from the scripts of df56fb6 and signs it off (``signoff
run signoff/ghash_unit.toml -j 3 --record``: SIGNOFF PASS, 28 checks, 18 min) with the shift
mode timing ``scan_en``: 28,243 endpoints timed against G9's 22,846, one exception against
two, and G9's setup and hold. Its final netlist and DEF differ from G9's byte for byte
(``6_final.v`` 8dad2aee..., ``6_final.def`` 67fcb9fe...), on the same thread count.
L18 rebuilds the lane the same way in 2 h 35 min on four threads (L17: 5 h 9 min on the third
machine) and signs it off (SIGNOFF PASS, 27 checks, 20 min): 15,268 endpoints timed against
12,246, one exception against two, and L13's setup and hold. Its final netlist and DEF differ
from L13's byte for byte (``6_final.v`` 9043eced..., ``6_final.def`` c0a1e4c6...).
