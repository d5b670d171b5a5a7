# Biotite-IDE

Biotite-IDE is the transmit CXL IDE key and counter manager of one direction of a x4,
32 GT/s port, with AES-GCM-256 cipher lanes, in ASAP7 at 1.06 GHz. It keeps an active and a
pending key set for each of 16 LDs, turns every batch descriptor into keystream ahead of the
plaintext, encrypts the 512-bit payload of every 544-bit flit, and sends a MAC flit at the end
of every MAC epoch. The top `biotite_ide` holds the scheduler, the key store, the counter file
and two keystream buffers; four hardened `cipher_lane` partitions (rings of four AES-256 round
units) and a hardened `ghash_unit` partition (a four-stage Karatsuba GHASH with two SRAMs) sit
inside it.

![The top's final layout R6: the four cipher_lane partitions, ghash_unit and the top's four memories outlined, the top's cells coloured by placement region, the ports marked by edge; routing and power grid not drawn](runs/biotite_ide_r6_floor.png)

The specification is doc/plan.rst (structure, pipeline, memories, budgets, floorplan and
clocking) and doc/interface.rst (ports, formats, configuration outcomes, ordering). The review
table is doc/design_review.rst, the partitions' physical notes doc/partitions.rst, the notes
for the chip team doc/integration.rst, and the run records are in runs/.

## Status

The RTL is frozen at c1ba21d (runs/rtl_freeze.rst). The top's scheduler and job generator
changed after the first freeze (af95aaa), because the top bench found loads within the
interface note under which that RTL missed the throughput requirement (long batches, a key
install in the stream, a descriptor burst) and the preparation time; with a job queue in
front of the job generator, keystream rows taken per job and a new job priority, every one of
them passes (runs/job_queue_change.rst). The partitions' RTL did not change. c1ba21d, the last
change, adds no logic and gives the top 22 scan chains (`scan_in` and `scan_out` of 56 bits).

**The base on c1ba21d is not signed off, and no layout of c1ba21d is routed.** The last
finished, signed-off top is E15, of af95aaa's RTL, which has the three throughput and
preparation faults that the job queue mends. On c1ba21d the top is placed (T24: -5.2 ps,
TNS -38.5 ps, hold +0.4 ps, 47,920 cells) and its scan shift on that placement passes with
22 top chains of 568 or 569 flops (S12); GHASH is rebuilt and signed off again (G14), and the
lane is rebuilt to its views (L19, not signed off on this machine) (runs/layout_c1ba21d.rst). The flow's mends for E16's misses (more hold uncertainty on the
top's captures of partition outputs in the global route's repair, the partitions' 80 ps input
slew limit, the ECO's clock-slew target, split and hold uncertainty below edited clock nets)
have not run in a routed layout; the ECO's clock code has run on GHASH's routed database at
trial targets, where the first run found three faults in its split, mended in a0c7466.

The top on 5408039, the RTL before the freeze, is placed (T22), routed with no overflow and no
marker (C13, R8), and its timing ECO E16 is routed with no marker in its last round. E16's
sign-off fails on hold at FF (-3.5 ps on two of 27,080 endpoints), one clock slew pin
(323.3 ps against 320) and, under the configuration of that run, one reset crossing in the
shift mode, whose entry now names both modes; every other check that it ran passes, port skew
among them. Every other routed top named below (R5 to R7, E13 to E15, N1 to N5) is of
af95aaa's RTL. The revision `north` has no signed-off layout, and no single `make signoff` run
from a clean checkout has reached the end, so the block is not released.

- This session's machine (a fifth, with an empty build folder) rebuilt GHASH (G14) from
  d9df3a1's scripts byte for byte as G13 (`6_final.v` and `6_final.def`), and its sign-off
  passes again (28 checks). The lane (L19) is likewise byte for byte L18, but took 5 h 43 min
  from synthesis to views here (its detailed route 4 h 8 min; L18 on the machine before:
  2 h 35 min in all).
- E15 (af95aaa's RTL) signed off with `SIGNOFF PASS biotite_ide: 29 passed`: setup +19.9 ps
  at SS, hold +17.5, +10.5 and +0.6 ps at SS, TT and FF, port skew 40.0 ps, IR drop 1.62%.
  Those figures show what the flow reached on the old RTL; they are not the new design's.
- The shift mode times `scan_en` from its port to every scan enable and clock-gate test
  enable; on E16 sign-off's shift-mode setup is +142.9 ps at SS. `make signoff` runs the
  final-layout checks and flat timing on north with north's own SDCs, which have not run on a
  routed north yet.

Figures are from the runs named in the last column (records in runs/). T23 is of c1ba21d on
the scripts of d718f62; T24, S12, G14 and its sign-off on those of d9df3a1; the trial of the
ECO's clock code on a0c7466 (runs/layout_c1ba21d.rst). The RTL was first
frozen at commit af95aaa (runs/rtl_freeze.rst); 827b5cb arms the top's assertions after a reset in
simulation-only code, and 8bd2d5b and 0ae1ae8 change the top's scheduler and job generator
(runs/job_queue_change.rst), on which T21, G13 and the bench figures marked 0ae1ae8 were run;
5408039 writes the job queue's entry enables for Icarus, and T22, C13 and R8 are of it, on
the scripts of 4c132cd; E16, its sign-off and S11 on those of this record's commit (the
ECO's scripts of f821fa2 with the legalisation of the resized clock driver). Every other top run below is of af95aaa's RTL. L13
ran on the scripts of 1340ef2; T13, C5 and R1 on those of 8f5c07b (T10 and T12 on those of
af95aaa and later record commits); R2 on those of 1d209de; C8 on those of caf4605 (its tree
stage on b5d5360, whose tree-stage files are the same); R3, T14 to T17, G10 and L14 on those of
4e5558c (T16's region change is in 2f6e79c); C9 on those of 2f6e79c; G11, L15, T18 and C10
on those of b95c343 (the partitions' scripts are those of bf7e739); R5, its sign-off, flat timing
and S7 on those of d8cd860; T19, C11, R6, its sign-off and S8 on those of 058094a (the
partitions' sign-off runs on this machine, G11 and L15, as well); E2 and N0 on those of
27d9b3e; E3, E4 and L16's report on those of 29af264; the IR figures fed at the bumps on
27d9b3e's configuration; flat timing at three corners on 8b9c105; E5 to E7 on working versions of the ECO scripts
between 6f28b57 and 5662b3e that were not committed (their changes are described in
runs/biotite_ide_eco.rst); E8 on those of 5662b3e; I1 on those of 6f28b57 with the grid now in
3431851 applied in a build folder of its own, and I2 the same with the tree held as in 3431851;
E9 on the scripts of 63db29c (its repair and hold are E8's); E10 on those of 175f02f, and E11
on those with a release reach of 2.0 um; E12 on those of f205697; C12, R7 and R7's sign-off on those of 43442a8; E13 on those of f30826b, its last three steps and its sign-off on 56487c7; N1 on 56487c7; E14 on 3ba6eda with eco_finish.tcl of 7ebada2 (its open-round lines do nothing without that round), N2 on 3ba6eda's north.tcl with the guide fix of that commit, O1 by hand from E14's second round, S9, flat timing and the final checks of E14 on 7ebada2; E15 on the scripts of 2f4b9b8 (its repair and first round E14's), its first sign-off, S10 and final checks on 2f4b9b8, its whole sign-off, flat timing and hand-off on 8e1e08e; N3 on 6afed47, N4 on 2f4b9b8 with an uncommitted north.tcl (described in runs/biotite_ide_north.rst), N5 on c310fe2; the CI trials on 008d15d, 4751fd4, 3431851, 450bc32, 01ca611, be9d932, 49f156e and 6ce7b96; G12, L17, T20 and the sign-offs of G12 and L17 on be9d932; the top's function checks with the burst on 49f156e's RTL with the benches of 6c2fa5d, and `make throughput-checks` on 6ce7b96. Slack
is at the slow corner (SS) with 5% OCV and 28 ps uncertainty; placed figures have ideal clocks, and
the top's rest on its partitions' placed views and the SRAMs' typical-only views, so they are
estimates.

| target | specification | measured | run |
|---|---|---|---|
| throughput, 1-flit batches, LD change at every batch | at most 4,000 cycles per 1,000 flits | 4,000 with descriptors at the flit rate, with the queue kept full and with descriptors 3 cycles apart (4,292 on af95aaa's RTL) | bench `test=workload`, `make throughput-checks` on 0ae1ae8 |
| flits that wait for keystream (41-cycle lead) | 0 | 0 in every workload, burst and long-batch run (303 on af95aaa's RTL under the descriptor burst) | bench `test=workload` and `test=long` on 0ae1ae8 |
| throughput, batches of 48 to 64 flits, 2 or 16 LDs, E = 16 or 64 | at most 4,000 cycles per 1,000 flits, no late flit | 4,000 and no late flit in all seven rows (af95aaa's RTL: up to 5,568 and 1,041 late) | bench `test=long`, `make throughput-loads` on 0ae1ae8 (runs/job_queue_change.rst) |
| throughput with a key install in the stream | 4,000 plus the preparation's GHASH stop (27 cycles, 7 slots) and the install's own slot: 4,032 | 4,032 at install points 100 to 2,500 except 598 and 599, where the KEY_SWITCH comes right behind the install (4,035 and 4,039, misses); with a STATUS right behind the install 4,043 to 4,052, with a second KEY_INSTALL 4,063 to 4,072 (af95aaa's RTL, install alone: 4,295 and 4,552) | bench `test=install` on 0ae1ae8; runs/config_wait.rst on 3d14b28 |
| preparation time beside 64-flit batches | ready within 200 cycles | read ready 77 cycles after the install's response (af95aaa's RTL: not ready after 270) | bench `test=install` on 0ae1ae8 |
| bench, coverage, mutants at every level | pass; 90% lines and branches; 85% and 70% of mutants | pass; 100% and 100%; top 90% and 80% on the job queue RTL, lane 90% and 95%, GHASH 100% and 90%; top survivors 1, 12, 15, 94 and 96 proved equivalent and 100 checked by SBY, 91 and 100 listed as timing only, 0 caught by the credits run | runs/function_checks.rst (top: `--only lock,design,bench,coverage,mutants -j 2` with the benches of this landing) |
| `cipher_lane` placed timing at 943 ps | worst slack no worse than -47 ps | -1.7 ps (TNS -6.9 ps), hold -0.5 ps | L9 |
| `ghash_unit` placed timing | worst slack no worse than -47 ps | +29.6 ps, hold -0.1 ps | G5 |
| `biotite_ide` placed timing | worst slack no worse than -47 ps | -5.2 ps (TNS -38.5 ps), hold +0.4 ps, 47,920 cells, on c1ba21d (T23 on d718f62's scripts: -3.6 ps; T22 on 5408039: -37.5 ps) | T24, T23 (runs/layout_c1ba21d.rst), T22 |
| `biotite_ide` global route | no overflow | none after the tree's levelling and repair there, 19.6% of resources, on 5408039 | C13 (runs/job_queue_change.rst) |
| `biotite_ide` timing at the global route and detailed route | on the way to SIGNOFF PASS | C13 at the global route: setup -3.0 ps, hold +0.9 ps, 56,710 cells; R8 routed with 0 markers, +13.9 ps setup and -13.5 ps hold after its final steps (flow reports, before the ECO), on 5408039 | C13, R8 (runs/job_queue_change.rst) |
| `biotite_ide` timing at sign-off | SIGNOFF PASS | E16 (5408039): SIGNOFF FAIL, 26 passed, failed crossings (mended since), slack and electrical; setup +15.5 ps at SS, hold +15.2 ps at SS, +13.1 ps at TT and -3.5 ps at FF (2 of 27,080 endpoints, `u_lane3/ks_data[57]` and `[60]` into `u_keystream_return`), one clock slew pin over (`wire6903/A`, 323.3 ps against 320); af95aaa's RTL: E15: SIGNOFF PASS; setup +19.9 ps at SS, hold +17.5 ps at SS, +10.5 ps at TT, +0.6 ps at FF, electrical checks pass; E14 and E13 alike; R7 (the base before its ECO): setup +15.2 ps, hold -16.9 ps at FF | E15, E14, R7 (runs/biotite_ide_eco.rst, runs/biotite_ide_final.rst) |
| `biotite_ide` timing ECO on the routed database | hold, slew and capacitance clean at every corner, route clean | E16 on R8: 4 late port registers' clock pins moved to on-time leaves, 1 clock driver resized, 398 cells changed (373 hold buffers), setup +13.9 ps and hold +10.0 ps at its repair, four route rounds, 158, 17, 3 and 0 markers listed at two gcell sizes; its route left hold at -3.5 ps and one clock slew pin over (above). af95aaa's RTL: E15: four clock delay buffers bypassed for port skew, 306 cells changed, hold -19.1 to +10.0 ps at the repair; four route rounds, 148, 14, 4 and 0 markers listed at two gcell sizes; sign-off's routing check finds no violation (E14: 1, E13: 107) | E15, E14, E13 (runs/biotite_ide_eco.rst) |
| revision `north` | SIGNOFF PASS, at most 10% of instances changed | N5 on E14: 546 pins on the north edge from 292.4 to 414.8 um, setup -4.7 ps (on `scan_out` paths, estimated) and hold +10.0 ps at its repair, 6,062 nets routed again; six route rounds end at 12 markers against clock trunk nets; no sign-off (N1 to N4 routed the moved nets from the base's guides) | N5, N1 (runs/biotite_ide_north.rst) |
| hand-off views | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC of each mode, each read back | base built from E16 and read back (HANDOFF CHECK PASS, 5 minutes; E16 is not signed off); before from E15 and read back (HANDOFF CHECK PASS), before from E14 and R6; the check fails on each of five damaged views; north's not built | `make handoff-biotite_ide` on E15 |
| `biotite_ide` clock tree | balanced to the partitions' view latency, SRAMs on the register tree; registers on port paths within 5% of the period of the mean | E16's sign-off: mean arrivals 716.5, 554.2 and 460.5 ps at SS, TT and FF, port skew 29.1, 32.1 and 35.1 ps (R8 before its ECO: 60.0 ps at SS); af95aaa's RTL: E15's sign-off: mean arrivals 598.9, 465.5 and 388.5 ps at SS, TT and FF, port skew 40.0 ps, as E14's; E14 at FF: registers 360.2 to 440.6 ps around a mean of 388.5 ps, the 1,136 on port paths 362.1 to 425.7 ps (37.2 ps; sign-off's port skew 39.9 ps at SS, limit 47.15 ps; R7 51.9 ps at FF); at SS 559.0 to 643.8 ps, mean 598.9 ps | E15, E14 (sign-off's clock check; `make final-checks`) |
| `ghash_unit` whole sign-off, routed with GDS | SIGNOFF PASS | SIGNOFF PASS: setup +26.5 ps, hold +4.7 ps, IR drop 0.49% (limit 0.7%), DRC 0; again on G14 (28 checks) | G9 (runs/ghash_unit_signoff.rst), G14 |
| `cipher_lane` whole sign-off, routed with GDS | SIGNOFF PASS | SIGNOFF PASS: setup +15.3 ps (363 cells swapped to SLVT on the routed database; L12 was -14.3 ps), hold +7.1 ps, IR drop 0.53%, DRC 0 | L13 (runs/cipher_lane_route.rst) |
| round units per lane | 4 or 5, nearest 24,000 cells | 4 (56,676 cells; 5 give 68,298) | L3, L4 |
| SLVT share | at most 32% of cells | lane 3.0%, GHASH 0.8%, top 4.1% | `make final-checks` on L15, G11 and R6 |
| partition utilization | lanes 60%, GHASH 56% | 62.3%, 60.3% (cells, taps and SRAMs over the core) | L15, G11 (`make final-checks`) |
| top outline | rectangle 1.5:1, channels at most 10 um | 415.7 x 277.0 um, channels 2.1 to 2.4 um | top floorplan (runs/biotite_ide_floorplan.rst) |
| pin sides | ingress and descriptors west, egress east | as specified, held by the floorplan and final checks | top floorplan |
| routing layers | partitions M6, top M7 | set in the flow and held by the floorplan check | flow settings |
| scan | full scan, chains of at most about 600 flops | on c1ba21d the top's 22 chains hold 568 or 569 flops and all 56 chains shift on T24's placement (S12); no final netlist of c1ba21d yet; on 5408039 the top's 20 chains hold 625 or 626 flops (12,516 flops): all 54 chains shift on E16's final netlist, and the check fails on the length (S11); on af95aaa's RTL top 20 x 546 or 547, lane 6 x 502, GHASH 10 x 536 or 537; shift through all 54 chains passes on the top's final netlists with the partitions' (S10 on E15, S9 on E14, S8 on R6, S7 on R5), and before on T13's and T18's placements and the partitions' final netlists | S12 (runs/layout_c1ba21d.rst), S11, S10, S9, S8, S7, S5, S6, S1, S2 (runs/scan_and_fourstate.rst) |
| four-state reset | no control output unknown after reset | passes | F3 and the run on af95aaa |
| static IR drop | 2.5% a rail (1.8% top, 0.7% each partition) | GHASH 0.49%, lane 0.53%; top on E16 1.67% on VDD and 1.66% on VSS (sign-off, fed at the bumps); top 1.39% on VDD (worst at the register file `u_counters`) and 1.62% on VSS (at `u_ghash`), fed at its bump points (R6 read 2.71% and 2.61%) | G9, L12, R7, E13 (runs/biotite_ide_final.rst, runs/biotite_ide_ir.rst) |
| top's own cells | at most 1.5 times the planned 32,000 | 38,192 synthesised on 0ae1ae8 (32,855 on af95aaa, 30,708 at E15's sign-off without buffers and ties) | top synthesis of T21; `signoff --only lock,size` on af95aaa |
| die area at the frozen outline | top 115,200 um2, lane 11,620 um2, GHASH 14,370 um2 | 115,155 um2, 11,610 um2, 14,360 um2 | outlines of RTL freeze (runs/rtl_freeze.rst) |
| GDS, whole sign-off in both modes | SIGNOFF PASS at every level | base on 5408039: E16 fails three of 29 checks (hold at FF, one clock slew pin, a reset crossing in the shift mode since listed), DRC and routing clean; on af95aaa's RTL, base: SIGNOFF PASS at every level: GHASH and the lane (G9, L13, again on this machine G11 and L15) and the top's E15 (29 checks, 58 min; E14: one routing violation; E13: 107 markers); `north`: none yet | G9, L13, G11, L15, E15, E14 (runs/biotite_ide_eco.rst) |
| the project's final-layout checks | pass at every level | pass on E16 (`make final-checks`: outline, channels, pin sides, clock insertion at three corners, IR split 1.672% and 1.655% at the top, 2.201% and 2.131% at the worst sums) with the partitions' layouts, and `make final-check-bad` fails as it must; before on E15 (`make final-checks TOP_VARIANT=eco15`) and E14 (`make final-checks TOP_VARIANT=eco14`: outline, channels, pin sides, clock insertion and skew at three corners, IR split 1.386% and 1.619% at the top, 1.914% and 2.094% at the worst sums) and on the partitions' final layouts; `make final-check-bad` fails every check on its damaged input, as it must | E15, E14, L15, G11 |
| CI time | about 20 minutes | 20 to 34 min, 14 steps passed, of .ci/run in a fresh worktree (1,205 s on 008d15d beside an eight-thread route, 1,326 s on 4751fd4; 1,505 s on 3431851 beside E10's route; 2,028 s on 450bc32 beside the top's global route and proofs; 1,706 s on 01ca611 beside the hand-off; 1,006 s, 15 steps, on 969ab23 beside E15's sign-off; on the replaced, slower machine 2,209 s on be9d932, 2,028 s on 49f156e and 2,015 s on 6ce7b96, each beside the lane's route); the landing's CI run on f30826b took 1,292 s; on this machine 1,138 s on bec12dd and 1,322 s on 1566f12 beside north's route | CI trials |
| flat timing across the hierarchy | the project's own run, setup and hold at SS, TT and FF in both modes | E15: four of six runs pass; func SS setup -6.6 ps (`scan_in[27]` into `u_lane1`'s first scan flop) and func FF hold -0.6 ps (`scan_in[10]` into `u_band_broadcast`), both missed (E14: -5.2 and -0.3 ps); shift SS, TT, FF and func TT pass; `make flat-timing-bad` fails on all four of its faults | E15 (`make -k -j 3 flat-timing THREADS=1`), E14 |


## Closed and open

Closed:

- The specification (doc/plan.rst, doc/interface.rst) and the review table: all findings of
  the two plan reviews, and the eleven cases of the review of the revision north
  (doc/design_review.rst).
- Murphi models of the messages and of the scheduler's counter pipeline (`make model`), the
  Python reference model (model/), checked against the FIPS-197 AES-256 example and the
  AES-256 GCM test cases of McGrew and Viega.
- Full-size RTL of every level, frozen at c1ba21d (the partitions' since af95aaa); self-checking benches at every level with
  100% line and branch coverage and the mutant scores above; all 13 survivors that change a
  specified cycle proved equivalent (`make mutant-proofs`, each proof with a bad patch that must fail).
- The top's RTL assertions wait for a reset of the specified minimum length (827b5cb), so a run
  from a random state no longer stops on them.
- Constraints by level and mode; every level placed within the goal; GHASH and the lane
  signed off (G9, L13; again G11, L15), and rebuilt byte for byte from clean checkouts.
- The top routed to GDS with a whole sign-off in both modes (R5, R6), the flat timing across the
  hierarchy at SS, TT and FF in both modes (`make flat-timing`, four bad inputs), the
  final-layout checks, scan shift of every chain on the final netlists.
- The threshold swap scripts refuse a swap that puts a pin over its slew or capacitance limit.
- The top's hold, slew, capacitance and static IR drop at sign-off: E13 and E14 pass them at
  every corner in both modes (hold +0.6 ps at FF at the least; IR 1.39% and 1.62% against
  1.8%), with the grid of 3431851 and the ECO's repair.
- The top's port skew and layout deck: E14 passes both (39.9 ps against 47.15 ps; no deck
  marker), with the delay buffers above late port registers' leaves bypassed by the ECO.
- The top's routing check: E15 has no violation (E14: 1, E13: 107), with route rounds that
  count only markers that two gcell sizes list.
- The hand-off views of a revision (`make handoff-biotite_ide`: the top's GDS, LEF, Liberty at
  SS, TT and FF each from a session of its own, netlist, SPEF and SDCs, with the partitions'
  views) and their read-back check, which fails on five damaged views (`make handoff-check-bad`).
  They were built from R6, then from E14 and now from E15 into build/handoff/base, and read
  back.
- The top's SIGNOFF PASS on its base: E15's whole sign-off run in both modes passes all 29
  checks (58 min).
- The flow's stage report reads setup as sign-off does (scan_en low in the functional mode),
  which accounts for the lane's 6.5 ps gap (runs/cipher_lane_runtime.rst).
- The top's planned size is 32,000 cells, and its 32,855 synthesised cells pass.
- The throughput requirement under long batches, a descriptor burst and a key install in the
  stream, and the preparation time beside long batches: the RTL of 0ae1ae8 passes every load
  of the sign-off bench's `+test=long` and `+test=install` and `make throughput-checks`
  (runs/job_queue_change.rst; design review B1 to B4 and the change's review Q1 to Q5).
- The hand-off writes each mode's SDC from the final layout with OpenSTA, so the delivered SDCs
  source none of sign-off's procedures (tried on the top's placement; no hand-off built since).
- A fresh checkout keeps the partitions' abstracts and views in a build folder, since their
  rules now follow their scripts' content.
- CI (`make ci`) with the early sign-off of every level and the project's own checks. Its
  independent steps run side by side: the three levels' function checks on three threads each,
  the four-state runs and both partitions' flows beside them, and the two partitions' placements
  for the top's synthesis as two make processes. Trials of .ci/run in a fresh worktree took 20
  and 22 minutes.

Open (signoff/pending is empty; the top on the new RTL is not signed off):

- The base on the frozen RTL of c1ba21d: placed (T24) and its scan shifted on the placement
  (S12); its clock tree, global and detailed route, final steps, timing ECO, sign-off, flat
  timing, final-layout checks, scan shift on the final netlist and hand-off have not run
  (runs/layout_c1ba21d.rst). Both partitions are routed again on this machine (G14, L19), so
  the top's tree can start from their views.
- E16's misses, on 5408039, and the flow's mends for them, none yet run in a routed layout:
  hold at FF (-3.5 ps on `u_lane3/ks_data[57]` and `[60]` into
  `u_keystream_return.first_beat[3]`, below the clock net whose driver the ECO resized, which
  read 13.5 ps slower once rerouted; R8 before it read -13.5 ps on such paths, which the global
  route's parasitics hid by overstating the partitions' clock feed by 25 ps): the global
  route's repair now gives the top's captures of partition outputs 25 ps more hold
  uncertainty, and the ECO 28 ps below every edited clock net; one clock slew pin
  (`wire6903/A`, 323.3 ps at SS against 320 ps): the ECO now aims 25 ps under the limit and
  splits a net still over it. Whether these causes are the ones mended can only be read on
  the routed layout of c1ba21d. Port skew, which failed on R8 at 60.0 ps, passes on E16. Every
  signed-off top figure in the table is of af95aaa's RTL.
- The ECO's clock code ran on GHASH's routed database at trial targets of 40 and 60 ps
  (runs/layout_c1ba21d.rst): no split net has been routed, and the 60 ps trial's route was
  unfinished at the stop. Its hold uncertainty lies on every register below an edited net,
  so an edit near a tree root puts it on thousands of registers (2,933 pins and 6,664 changed
  cells in the 40 ps trial).
- The top's scan chains on c1ba21d: 22 chains of 568 or 569 flops on T24's placement (S12);
  not yet measured on a final netlist (on 5408039 the top's 20 chains held 625 or 626 flops
  against the limit of 600, S11).
- The revision north has no routed result on c1ba21d (a run on E16, of 5408039, was started
  and not finished); its sign-off, count, scan shift, final-layout checks, flat timing and
  hand-off have not run on a routed north.
- The project's flat timing on E16 (`make -j 2 flat-timing`) fails: func TT passes; func SS
  setup -48.1 ps on `u_reset_sync.rst_sync_n` into `u_lane0/reset_n` (one endpoint; the
  lane's view times its input at the ideal slew of its SDC while the top drove it at 190 to
  270 ps; the partitions' views now limit their input slew to 80 ps, which T24's repair meets
  on all but one of 1,150 pins, at 80.3 ps, and which has not run in a routed layout); func
  FF hold -8.4 ps on 11 endpoints, the lane-to-top paths that sign-off misses by -3.5 ps. Make
  stopped after these, so the three shift-mode runs did not run. The final-layout checks pass
  on E16 and the hand-off was built from it and read back, though E16 is not signed off.
- A config flit right behind a KEY_INSTALL that starts a preparation waits for the
  preparation's jobs, up to 62 cycles after the install's response (runs/config_wait.rst,
  design review B5). In the sustained load it costs 4,043 to 4,072 cycles per 1,000 flits
  against the 4,032 allowed for an install, and the sign-off bench's `+test=install` fails at
  `+install_after=598` (4,035) and `599` (4,039), where the KEY_SWITCH comes right behind the
  install. Its runs in CI and sign-off use the install point 300, which passes.
- The assertion that a context's in-flight sum never wraps has not been seen to fail: no bench
  load drives one context past 127 flits.
- Mutant proofs: every proof passed in its last run on the new RTL, but no single `make
  mutant-proofs` run passed as a whole (`lane_second_beat` timed out twice at 30 minutes on the
  loaded machine). Top mutants 91 and 100 are listed as timing only (runs/function_checks.rst).
- The global route runs without the detailed router's pin access, since with it the repair's
  legalisation stopped with DRT-9419 on C13's first try; the cause inside the router was not
  found (a pin swap and a threshold swap of the cell by hand did not reproduce it).
- The project's flat timing on E15: func SS setup -6.6 ps (`scan_in[27]` into `u_lane1`'s
  first scan flop) and func FF hold -0.6 ps (`scan_in[10]` into `u_band_broadcast`), both passed
  by sign-off (E14: -5.2 and -0.3 ps). The first was read on E14: `scan_in[27]`'s input buffer (`BUFx2`) drives 37.8 fF with a
  255 ps slew into a hold buffer inside the lane (304.7 ps), which the lane's Liberty view times
  at its own pin; ASAP7's scan flop has an unconditional setup check on SI, so the path is timed
  in the functional mode too. The second was not traced. Fixing either needs another ECO of the
  base.
- The revision north: N5 (on E14) routed to 12 markers, all against held clock trunk nets;
  the release now frees a named trunk net and reroutes the other net (1193f66). North now runs
  on E16 (item above); its figures in doc/integration.rst, and so release 1.0, wait for it.
- `make signoff` in one working session. The lane's detailed route is 71% of its 3 h 18 min;
  per-layer global-route capacities cut the router's CPU time by 28% (L16), but are not yet in
  the flow, since GHASH has not been routed with them and L16 has no sign-off. Flat timing takes
  15 to 17 minutes a run at two threads, six runs. On the replaced machine the lane alone took
  5 h 9 min (L17), so the run from a clean checkout spans sessions: the third rebuild has built
  and signed off GHASH and the lane, and built the top's placement and tree; its global route
  was running at the stop. On the fifth machine GHASH took 3 h 41 min to its views and the
  lane 5 h 43 min (G14, L19). A build folder kept
  between sessions resumes it from the stages built.
  The top's tree waits for the lane's routed views only for the latency of the lane's own tree,
  which is known after the lane's tree stage; starting the top's tree from views of the lane's
  global route would overlap the two routes, and has not been tried.

Known weaknesses: the top's tree is balanced on the global route's estimate of its clock wires,
which the routed nets beat by up to 75 ps on some branches; the global route's parasitics also
overstate the partitions' clock feed at FF by 25 ps; the lane's threshold-swap session reads a
SPEF whose scan-enable nets share names with instances (STA-1652), so 64 nets have no parasitics
when its swaps are chosen; the hand-off now writes each mode's SDC with OpenSTA's write_sdc from a session on the final layout, so that it
sources nothing (tried on the top's placed database only: timing at three corners equals the project's SDC's in both modes; E15's delivered SDCs were copies that source sign-off's own sdc.tcl, and no hand-off has been built with the change); the hand-off's
Liberty models are of the functional mode only; write_timing_model gives the top's clock
insertion without the partitions' trees, which the hand-off writer corrects from the latency
report; flat timing reads hold inside the partitions 4 to 5 ps worse than sign-off's views; the ECO's
router counts no marker against the wires of the nets that it holds (E13: none by its count, 107
at sign-off); each round is now counted again on the whole layout by the router's checker at two
gcell sizes, keeping what both list (on E14's last round exactly sign-off's one violation; its
merge has a CI test with bad inputs, but no make target feeds the count a bad layout); the ECO's last round that holds no net (ECO_OPEN_ROUND) is off and has never
run in the stage (its trial O1 took 25 minutes a pass); the port-skew step estimates a bypassed
leaf's arrival from the removed buffer's own delay and fixes only late port registers (early
ones are reported); the revision north keeps its unchanged nets' guides from the base (routed in N5), and its
repair estimates the changed nets from their global route, which read -4.7 ps on `scan_out`
paths in N5 where N4's placement estimates read +19.3 ps; the
ECO release script's checks (a marker report that does not parse, or whose count differs from
the router's) were seen to fail on two damaged reports by hand, but have no make target with a
bad input, since they need a routed database; the threshold swap at the end of the setup repair
still runs unchecked on data cells; `scan_out[50]` routes on M2 to M4 in I2 and passes the
global route by 16.3 ps only.

## Test command

    make ci

It runs the reference model's tests, `signoff run --only lock,design,bench,coverage,mutants`
at every level, the flow through global placement of `cipher_lane` with its checks (an
unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected
supply fails it), the project's floorplan and scan check on the placed lane and on a damaged
copy that must fail, `signoff run --early` on every level (the placed partitions and the top's
synthesized netlist), the scan shift simulation of both partitions, and the top's four-state
reset simulation, each with a damaged input that must fail. .ci/run installs what it needs and
calls it. Outside CI, `make model` runs the Murphi models (Debian's `rumur`), and the stages of
each level have their own targets (`make place-cipher_lane`, `make synth-biotite_ide` and so
on, listed in the Makefile).

Outside CI, `make signoff` rebuilds every level to GDS, routes the top's timing ECO and the
revision north, runs `signoff run --record` at each level and revision, and then the project's
own checks, each with its bad input: the final-layout checks of both revisions (`make
final-checks`, `make final-checks-north`), the copy of
the bump points that sign-off reads (`make sources-check`), flat timing across the hierarchy
of both revisions (`make flat-timing`, `make flat-timing-north`), the scan shift of every chain
on the final netlists of both revisions, the
four-state run, the count of the revision's changed instances (`make north-count`) and the
hand-off views of both revisions. Independent steps run side by side with pinned thread
counts (flow/signoff.sh): the two partitions on four threads each with the top's synthesis and
placement beside them, each partition's sign-off as soon as its layout is built, and the
revision north beside the top's sign-off. Every step prints its start, end and thread count,
and a step whose inputs failed is reported as failed, not run. Its critical path is the lane's
build (3 h 18 min in L15, 5 h 9 min on the replaced machine in L17), the top's tree, global and
detailed route (about 3 h 30 min in R6), the timing ECO and north's route, so it takes more than
one working session, and it has not yet run to the end. It also runs `make throughput-checks`,
which passes on the RTL of 0ae1ae8.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only SIGNOFF PASS at
every level signs the design off. It also needs OpenROAD and OpenROAD-flow-scripts (with the
ASAP7 platform, in `$FLOW_HOME`), Yosys with read_slang, Verilator, Icarus Verilog, KLayout,
Python 3 with pytest, and for `make model` Debian's `rumur`.
