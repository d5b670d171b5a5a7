# Biotite-IDE

Biotite-IDE is the transmit CXL IDE key and counter manager of one direction of a x4,
32 GT/s port, with AES-GCM-256 cipher lanes, in ASAP7 at 1.06 GHz. It keeps an active and a
pending key set for each of 16 LDs, turns every batch descriptor into keystream ahead of the
plaintext, encrypts the 512-bit payload of every 544-bit flit, and sends a MAC flit at the end
of every MAC epoch. The top `biotite_ide` holds the scheduler, the key store, the counter file
and two keystream buffers; four hardened `cipher_lane` partitions (rings of four AES-256 round
units) and a hardened `ghash_unit` partition (a four-stage Karatsuba GHASH with two SRAMs) sit
inside it.

![Top placement (T10) with its global route, which has no overflow](runs/biotite_ide_t10.png)

The specification is doc/plan.rst (structure, pipeline, memories, budgets, floorplan and
clocking) and doc/interface.rst (ports, formats, configuration outcomes, ordering). The review
table is doc/design_review.rst, the partitions' physical notes doc/partitions.rst, and the
run records are in runs/.

## Status

The design is **not signed off**. Every level is routed and written to GDS. Both partitions
pass their whole sign-off runs in both modes (SIGNOFF PASS: `ghash_unit` G9, `cipher_lane` L13,
and again on this machine on their rebuilt layouts G11 and L15). The top has had two full
passes, each with a whole sign-off in both modes (runs/biotite_ide_final.rst):

- R5, the first (C10 routed): SIGNOFF FAIL with setup -21.4 ps at SS (every failing path from
  the egress control's `head_done`, through a gate in the west and back east), hold -21.9 ps
  at FF (`u_lane3` into `u_ksb_b`'s write-data pins), 45 pins over the slew limit, static drop
  2.10% against the top's 1.8% at the register file, and the top's own cells over 30,000.
- R6, the build's top now (C11 routed: the region script copies a gate for a region that both
  feeds it and reads it; the final stage names nets apart before it chooses threshold swaps,
  and moves drivers of pins over the slew limit to SLVT): setup passes (+15.3 ps at SS).
  SIGNOFF FAIL on hold (-22.4 ps at FF into `u_ksb_b`, and -14.6 ps at SS and -11.7 ps at TT on
  scan links between leaves of the tree about 96 ps apart), one pin over the slew limit and
  one over its capacitance limit, static drop 2.10% at the register file as R5, and the top's
  own cells; the other 24 checks pass, drc and lvs among them.

Flat timing of R5 and R6 across the hierarchy agrees with sign-off on setup and reads hold at FF
about 5 ps worse.

Figures are from the runs named in the last column (records in runs/). The RTL is frozen at
commit af95aaa, its last change, on which the function checks ran (runs/rtl_freeze.rst). L13
ran on the scripts of 1340ef2; T13, C5 and R1 on those of 8f5c07b (T10 and T12 on those of
af95aaa and later record commits); R2 on those of 1d209de; C8 on those of caf4605 (its tree
stage on b5d5360, whose tree-stage files are the same); R3, T14 to T17, G10 and L14 on those of
4e5558c (T16's region change is in 2f6e79c); C9 on those of 2f6e79c; G11, L15, T18 and C10
on those of b95c343 (the partitions' scripts are those of bf7e739); R5, its sign-off, flat timing
and S7 on those of d8cd860; T19, C11, R6, its sign-off and S8 on those of 058094a (the
partitions' sign-off runs on this machine, G11 and L15, as well). Slack is at
the slow corner (SS) with 5% OCV and 28 ps uncertainty; placed figures have ideal clocks, and
the top's rest on its partitions' placed views and the SRAMs' typical-only views, so they are
estimates.

| target | specification | measured | run |
|---|---|---|---|
| throughput, 1-flit batches, LD change every batch | at most 4,000 cycles per 1,000 flits | 4,000 | bench `test=workload` (runs/function_checks.rst) |
| flits that wait for keystream (41-cycle lead) | 0 | 0 | bench `test=workload` |
| bench, coverage, mutants at every level | pass; 90% lines and branches; 85% and 70% of mutants | pass; 100% and 100%; top 90% and 80%, lane 90% and 95%, GHASH 100% and 90% | runs/function_checks.rst |
| `cipher_lane` placed timing at 943 ps | worst slack no worse than -47 ps | -1.7 ps (TNS -6.9 ps), hold -0.5 ps | L9 |
| `ghash_unit` placed timing | worst slack no worse than -47 ps | +29.6 ps, hold -0.1 ps | G5 |
| `biotite_ide` placed timing | worst slack no worse than -47 ps | -4.9 ps (TNS -36.1 ps), hold +0.9 ps, with the eastern lanes' scan ports on the east edge (T10: -28.2 ps) | T13 (runs/runs.rst) |
| `biotite_ide` global route | no overflow | none after the tree's levelling and repair there, 18.8% of resources | C10 (runs/biotite_ide_route.rst) |
| `biotite_ide` timing at the global route | on the way to SIGNOFF PASS | setup +3.4 ps, hold +4.7 ps, 48,674 cells, after levelling and repair there, with a copy of each shared gate for the region that feeds it (C10: -46.5 ps, +7.2 ps, 47,971 cells) | C11 (runs/biotite_ide_final.rst) |
| `biotite_ide` timing at sign-off | SIGNOFF PASS | R6: setup +15.3 ps at SS (45 cells moved to SLVT on the routed database); hold -22.4 ps at FF (57 endpoints into `u_ksb_b`), -14.6 ps at SS and -11.7 ps at TT (5 and 6 scan links); R5: setup -21.4 ps, hold -21.9 ps | R6, R5 |
| `biotite_ide` clock tree | balanced to the partitions' view latency, SRAMs on the register tree | on R6's final layout at SS: all 10,939 clock sinks 491.3 to 695.3 ps (no limit stated), of which the nine hard blocks' clock pins 491.3 to 664.3 ps (the partitions' pins early by their views' latency) and the registers on ports 621.1 to 675.4 ps; at FF all sinks 311.7 to 475.1 ps | R6 (`make final-checks`; R5 alike) |
| `ghash_unit` whole sign-off, routed with GDS | SIGNOFF PASS | SIGNOFF PASS: setup +26.5 ps, hold +4.7 ps, IR drop 0.49% (limit 0.7%), DRC 0 | G9 (runs/ghash_unit_signoff.rst) |
| `cipher_lane` whole sign-off, routed with GDS | SIGNOFF PASS | SIGNOFF PASS: setup +15.3 ps (363 cells swapped to SLVT on the routed database; L12 was -14.3 ps), hold +7.1 ps, IR drop 0.53%, DRC 0 | L13 (runs/cipher_lane_route.rst) |
| round units per lane | 4 or 5, nearest 24,000 cells | 4 (56,676 cells; 5 give 68,298) | L3, L4 |
| SLVT share | at most 32% of cells | lane 3.0%, GHASH 0.8%, top 4.1% | `make final-checks` on L15, G11 and R6 |
| partition utilization | lanes 60%, GHASH 56% | 62.3%, 60.3% (cells, taps and SRAMs over the core) | L15, G11 (`make final-checks`) |
| top outline | rectangle 1.5:1, channels at most 10 um | 415.7 x 277.0 um, channels 2.1 to 2.4 um | top floorplan (runs/biotite_ide_floorplan.rst) |
| pin sides | ingress and descriptors west, egress east | as specified, held by the floorplan and final checks | top floorplan |
| routing layers | partitions M6, top M7 | set in the flow and held by the floorplan check | flow settings |
| scan | full scan, chains of at most about 600 flops | top 20 x 546 or 547, lane 6 x 502, GHASH 10 x 536 or 537; shift through all 54 chains passes on the top's final netlists with the partitions' (S7 on R5, S8 on R6), and before on T13's and T18's placements and the partitions' final netlists | S8, S7, S5, S6, S1, S2 (runs/scan_and_fourstate.rst) |
| four-state reset | no control output unknown after reset | passes | F3 and the run on af95aaa |
| static IR drop | 2.5% a rail (1.8% top, 0.7% each partition) | GHASH 0.49%, lane 0.53%; top 2.10% on VDD and 2.15% on VSS, at one node, the register file `u_counters` (every other node within 0.7%; missed) | G9, L12, R5, R6 |
| top's own cells | at most 30,000 (1.5 x 20,000) | 30,708 at sign-off, buffers and ties aside (missed) | R5 |
| GDS, whole sign-off in both modes | SIGNOFF PASS at every level | GHASH and the lane pass (again on this machine, G11 and L15); the top has its GDS and whole sign-offs in both modes that fail: R6 on hold (-22.4 ps at FF, -14.6 ps at SS, -11.7 ps at TT), one slew and one capacitance pin, IR drop and size, with 24 checks passing; R5 also on setup (-21.4 ps) and 45 slew pins | G9, L13, G11, L15, R6, R5 (runs/biotite_ide_final.rst) |
| the project's final-layout checks | pass at every level | pass on R6, R5 and the partitions' final layouts (SLVT, utilization, outline, channels, pin sides, clock insertion and skew at three corners); the IR split passes on the partitions (lane 0.529%, GHASH 0.491% at most) and fails on the top (2.105% and 2.153% against 1.8%); `make final-check-bad` fails every check on its damaged input, as it must | R6, R5, L15, G11 |
| flat timing across the hierarchy | the project's own run at SS and FF in both modes | R6: setup +15.3 ps at SS in func and +148.9 ps in shift (sign-off's +15.3 ps), hold -27.2 ps at FF in both modes (sign-off -22.4 ps); R5: setup -21.4 ps, hold -27.0 ps; hold is timed at FF only, so the SS and TT hold misses are not in it; `make flat-timing-bad` fails on all three of its faults | R6, R5 (`make -k flat-timing`) |


## Closed and open

Closed:

- The specification (doc/plan.rst, doc/interface.rst) and the review table of all 14 findings
  of the first review and the six cases of the second (doc/design_review.rst).
- Murphi models of the messages and of the scheduler's counter pipeline (`make model`, about
  2 minutes), with six counterexamples turned into bench cases; see model/murphi/FINDINGS.md.
- The Python reference model (model/), checked against the FIPS-197 AES-256 example and the
  AES-256 GCM test cases of McGrew and Viega.
- Full-size RTL of every level, with the six memories and five partition instances.
- Self-checking benches at the top and at each partition; coverage and mutants pass at every
  level (CI runs them).
- Constraints by level and mode; synthesis and placement of every level within 5% of the
  period; the top's floorplan, grid with bump source points, placement and global route
  without overflow (T10).
- GHASH to GDS with a passing whole sign-off (G9), and the lane to GDS with a passing whole
  sign-off after a threshold swap on its routed database (L13); both in runs/signoff.csv.
- Both partitions rebuilt to GDS from a clean checkout, twice (G10 and L14; G11 and L15 from
  an empty build folder on a new machine), give G9's and L13's final netlists and DEFs byte
  for byte (runs/clean_rebuild.rst).
- CI (`make ci`) with the early sign-off of every level and the project's own checks.
- RTL freeze at commit af95aaa, the last RTL change, with the outlines of every level
  (runs/rtl_freeze.rst). A later RTL change needs a reason from a report, a review finding or
  a failing test.

Open (each is listed in signoff/pending with its figure):

- The rebuffering timing ECO stage (`make eco-cipher_lane`, E1) is not usable: its
  incremental detailed route did not converge (1.7 million markers in the first pass). The
  lane was closed by the threshold swap instead.
- The top's sign-off misses on R6 (runs/biotite_ide_final.rst). Hold: -22.4 ps at FF from
  `u_lane3`'s outputs straight into `u_ksb_b`'s pins, which the global route's repair left
  unbuffered at +4.7 ps or more (R5 alike), and -14.6 ps at SS and -11.7 ps at TT on scan links
  between two leaves of one clock net that arrive about 96 ps apart after the detailed route.
  Electrical: one pin over the slew limit (320.2 ps) and one driver over its capacitance limit
  (24.6 fF against 23.0 fF), the latter an AOI21 that the slew swap moved from RVT to SLVT,
  whose capacitance limit is lower; the swap scripts do not yet check capacitance. IR: static drop 2.10% and 2.15% at
  the register file `u_counters`, against the top's 1.8%.
- The timing ECO stage that would add hold buffers on a routed database is not usable (E1
  above), so the hold misses need the global route's repair to leave margin at the SRAM pins,
  or a working ECO route.
- `make signoff` has not run to the end: from a clean checkout the partitions take 1 h 53 min
  (GHASH) and 3 h 18 min (the lane) on four threads each, the top to its global route about
  1 h 15 min after the lane's views, its detailed route 1 h 24 min on 14 threads, and its
  sign-off 1 h 30 min, which is more than one working session on this machine.
- The top's own logic is 30,708 cells against 30,000 (R5, R6).
- Mutant survivors that the benches cannot reach are argued, not proved
  (runs/function_checks.rst).

Known weaknesses: the top's tree is balanced on a placement estimate of the clock wires that
its routed nets do not follow, and the levelling on the global route (C8, C9) is not yet
checked against a detailed route's extraction (runs/biotite_ide_clock.rst); for C5 the tree
stage's repair log read -5.7 ps of setup and the stage report -60.2 ps, which times clock wires
at the platform's estimate (below); the
top's detailed route ends in stubborn-tiles iterations of half an hour each on one marker (R2),
so the flow now stops it after 40 iterations; until d1c2082 a partition's synthesis stamp left
out its RTL files, so an RTL change of a partition would not have restaged it (none was made
after their synthesis); the flow's own report of the tree
stage times clock wires at the platform's estimate, not the tree's; the lane's final report
reads 6.5 ps less setup than sign-off and the session that chose its threshold swaps, which we
have not traced; the top's RTL assertions fire at time 0 from a random state before reset,
since they are disabled only by the synchronized reset; the lane uses flat S-box tables, so
each lane is about 2.3 times the planned 24,000 cells and the die grew from the planned
300 x 200 um; the global route of the top is read before any repair, where the long wires
between regions lose 200 to 450 ps against the placement estimate; flat timing checks hold at
FF only, so it does not show the SS and TT hold misses that sign-off reads on R6; on R6 two
leaves of the ungated tree arrive 96 ps apart at SS after the detailed route; the top's
route-stage report before 058094a timed the clock without the parasitics of nets named like
their drivers.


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

Outside CI, `make signoff` rebuilds every level to GDS, runs `signoff run --record` at each
level, and then the project's own checks, each with its bad input: the final-layout checks
(SLVT, utilization, the top's outline, channels and pin sides, the IR drop split, clock
insertion and skew; `make final-checks`), flat timing across the hierarchy (`make
flat-timing`), the scan shift of every chain on the final netlists and the four-state run. It
takes hours and has not yet run to the end, because the top has no route.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only SIGNOFF PASS at
every level signs the design off. It also needs OpenROAD and OpenROAD-flow-scripts (with the
ASAP7 platform, in `$FLOW_HOME`), Yosys with read_slang, Verilator, Icarus Verilog, KLayout,
Python 3 with pytest, and for `make model` Debian's `rumur`.
