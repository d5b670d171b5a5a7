Function checks of the three levels
===================================

``signoff run signoff/LEVEL.toml --only lock,design,bench,coverage,mutants`` was run at each
level on the RTL and benches of this landing. The top's bench runs the whole block, and each
partition has a bench of its own. The runs below are the last ones before landing, and CI
repeats them.

Bench and coverage
------------------

===========  ====  ================================  =====  ========
level        runs  figure                            lines  branches
===========  ====  ================================  =====  ========
biotite_ide  10    kflit_cycles 4000, late_flits 0   100%   100%
cipher_lane  8     lane_cycles_per_kblock 3500       100%   100%
ghash_unit   11    ghash_cycles_per_kflit 4000       100%   100%
===========  ====  ================================  =====  ========

The workload run sends 1,040 one-flit batches with an LD change at every batch, all 16 LDs
keyed at epoch length 16 with their epochs aligned, one descriptor every 4 cycles and every
first flit exactly 41 cycles after its descriptor. Every data flit had the same
ingress-to-egress latency of 6 cycles, so no flit waited for keystream.

Mutants
-------

The first draw at the top caught 25 of 30 (83.3%, against 85%) and failed. The survivors were
answered with better tests, not with changes to the design or the draw:

- a present flag stuck set at one keystream row: the order run now lets egress wait for
  keystream once at each of the 64 rows;
- a mask-ready flag that a returned MAC does not clear: the credits run ends with every context
  running far ahead of egress, so epoch ends wait for their masks at both parities;
- partition outputs loaded while their valid is low: the partition benches check that
  ``ks_data``, ``ks_tag``, ``mac_*``, ``done_ctx`` and ``kd_*`` hold between pulses, which the
  interface now states.

The figures below are from ``signoff run signoff/LEVEL.toml --only
lock,design,bench,coverage,mutants`` at each level on 2026-12-27, on the RTL and benches of
af95aaa (the top with ``-j 2``, the partitions with ``-j 1``, each into an out folder of its
own). They equal those of the runs before, because no bench changed. Every survivor was studied
again, and none can be reached by a test that keeps to the interface note, so each is answered
by a formal proof or stays listed with its reason.

===========  ==============  ==============  ========================
level        all (bar 85%)   control (70%)   survivors left
===========  ==============  ==============  ========================
biotite_ide  27 of 30, 90%   16 of 20, 80%   3 and 4
cipher_lane  27 of 30, 90%   19 of 20, 95%   3 and 1
ghash_unit   30 of 30, 100%  18 of 20, 90%   0 and 2
===========  ==============  ==============  ========================

Sign-off's own equivalence proof works on the whole design and gives up after about a minute,
so it counts a mutant that we have proved as a survivor, and the scores do not move. The proofs
are SBY scripts in tests/mutants, run by ``make mutant-proofs`` (see tests/mutants/README.md for
how each one is built and what it assumes). The numbers are those of the runs above.

=====  ======  ======================================================  ========================
level  mutant  change                                                  answer (proof)
=====  ======  ======================================================  ========================
top    1       ``front_last`` dropped from GHASH's carry decision      ``ghash_carry``
top    12      ``EPOCH_LEN`` counter write data, ``op[1]`` stuck at 0  ``config_counter_data``
top    15      entry 0 kept on a take from it, cleared on one from 1    ``top_input_valid``
top    91      stage A waits behind every segment but a switch check   listed, timing only
top    94      lane 0's output entry 0 loaded by every result          ``lane_result_entry``
top    96      ``b_kind`` loaded when idle, held on a key issue        ``scheduler_stage_kind``
top    100     a config starts while the position write is due         listed, timing only
lane   2       output entry 0 loaded by every result                   ``lane_result_entry``
lane   11      slot 1 loaded whenever slot 0 is valid                  ``lane_slot_load``
lane   27      unit 0's last-round compare, bit 2 stuck at 1           ``lane_last_round``
lane   102     second beat taken on the held first beat alone          ``lane_second_beat``
GHASH  94      launch age reset to 6 instead of 7                      ``ghash_launch_age``
GHASH  95      key job step idles at 15 instead of 0                   ``ghash_job_step``
=====  ======  ======================================================  ========================

- A miter compares the module with a copy that carries the mutant's patch, output by output. A
  shadow runs the mutant copy of a submodule beside the design's own and compares it wherever
  the design reads it. A check asserts that the mutated expression equals the original in every
  reachable state (``lane_slot_load``, ``lane_last_round``).
- ``lane_result_entry`` holds for any result stream in which every result follows a take by
  14 cycles and no take has two others in the 3 cycles before it. ``lane_result_latency`` proves
  the first for any input and ``lane_take_spacing`` the second under the lane contract.
  ``top_lane_contract`` proves that the top's job generator keeps that contract, with its first
  beats 3 or more cycles after their credit.
- ``make mutant-proofs-bad`` applies a patch to each proof that must make it fail (a
  neighbouring mutant that changes the outputs, or a ring, latency or credit change that breaks
  a check), and each ends in FAIL.

Both targets ran on 2026-12-27 on the RTL of af95aaa, with ``make -f tests/mutants/rules.mk``
because the root Makefile does not read those rules yet. ``mutant-proofs`` passed in 19 min
56 s, and every bad run ended in FAIL.

======================  ==========  ==============  ==========
proof                   result      time            bad patch
======================  ==========  ==============  ==========
ghash_launch_age        PASS        under 1 s       FAIL
ghash_job_step          PASS        under 1 s       FAIL
ghash_carry             PASS        18 s            FAIL
config_counter_data     PASS        8 min 26 s      FAIL
scheduler_stage_kind    PASS        58 s            FAIL
lane_last_round         PASS        under 1 s       FAIL
lane_slot_load          PASS        under 1 s       FAIL
lane_second_beat        PASS        9 min 38 s      FAIL
lane_result_entry       PASS        8 s             FAIL
lane_result_latency     PASS        1 s             FAIL
lane_take_spacing       PASS        19 s            FAIL
top_lane_contract       PASS        under 1 s       FAIL
top_input_valid         PASS        10 s            FAIL
======================  ==========  ==============  ==========

Mutant 15 keeps lane 0's entry 0 valid on a take from it and clears it on a take from entry 1
instead (the table of the first proofs described it the other way round; the sign-off netlist
flips the ``read_index == 0`` term of ``entry_valid_next[0]``). It changes the outputs only when
lane 0 takes a job from entry 1 while entry 0 already holds the next complete job. Under the
partition contract alone that happens: with a sender that uses each credit in the cycle it
returns, a bounded run (smtbmc, 40 cycles) finds a difference at cycle 29. ``top_input_valid``
therefore runs lane 0 under the top's own credit loop, which ``top_lane_contract`` proves, with
a shadow of the mutant queue. abc pdr left that proof undecided at its 30-minute time-out, so it
now runs k-induction on smtbmc with z3. Its check module also proves the invariants that the
induction step needs: the shadow's state against lane 0's queue, the count of the two credits
through the sender, the delay and the lane, and the order of the queue's entries. The step
holds at a length of 17 cycles, and the proof passes in 10 to 16 s::

  SBY [top_input_valid] summary: successful proof by k-induction.
  SBY [top_input_valid] DONE (PASS, rc=0)

Its bad patch (entries never cleared by a take) fails in the base case at step 13. The proof is
now part of ``make mutant-proofs``, and we ran it and its bad patch again from the root Makefile
(``make mutant-proof-top_input_valid mutant-proof-bad-top_input_valid``, 16 s for both). With the same proof and a sender that uses each credit at once, a bounded run fails at
step 29, as the first bounded run did, so the shadow does see the mutant, and a cover run of 44
steps reached a take from entry 1 and a full ring. In the run of the whole set beside the top's
global route, ``lane_second_beat`` hit its 30-minute time-out (9 min 38 s before, none of its
inputs changed), so a loaded machine can make ``make mutant-proofs`` fail on time alone.

Mutant 91 is now caught by the workload run. Its change holds stage A for a cycle behind a
segment that needs no switch check, so the scheduler takes a segment or a key job every 3
cycles instead of 2. The bench had offered descriptors only at the flit rate, one every 4
cycles, where that rate is enough. The workload run now sends the same 1,040 flits a second
time with every descriptor offered as soon as the queue takes it (the burst), so the arbiter
runs ahead of its lead as the interface note allows, and the data flits still go one every 4
cycles. The design keeps 4,000 cycles per 1,000 flits and no late flit in the burst. With
mutant 91 the job generator always holds a data segment that waits for a lane credit, the tag
mask jobs, which take only a lane slot that no data job wants, stop getting one, and epoch
ends wait for their masks::

  burst: 4237 cycles per 1,000 flits, above 4,000
  burst: 564 data flits waited at egress

A flit now counts as late against the lower of the stream's fastest flit and a reference: one
flit for each LD sent long after its descriptor, before the stream. The stream's own minimum
alone would pass a keystream that is late for every flit by the same amount. In a scratch copy
of the RTL whose egress saw the keystream 40 cycles late, the new rule flagged all 1,040 flits
and the old one 1,014.

``signoff run signoff/biotite_ide.toml --only lock,design,bench,coverage,mutants -j 3`` on
those benches (RTL of af95aaa and 827b5cb, 15 min 10 s) passes: bench and coverage as before
(100% of lines and branches, ``kflit_cycles`` 4000, ``late_flits`` 0), mutants 27 of 30 (90%)
and 17 of 20 (85%), with 1, 12 and 15 (all) and 94, 96 and 99 (control) left, each answered
above except 99.

Mutant 99 stays listed. It lets a config start in the cycle after the last delayed position
write, one cycle before the design does. By then both counter writes, the batch count and the
flags are done, so ``D``, the status, the payload, the order and the counter file are the same,
and only the response and what follows it move a cycle earlier. Every timing rule of the
interface note and the plan is an upper bound (the 41-cycle lead, the 4,000-cycle limit, the
ready lag and the reset times), and no document fixes the earliest cycle in which a config
starts, so a test on that cycle would test the RTL and not the specification. STATUS reads
every 8 to 1,000 batches with descriptor gaps of 1 to 4 found the mutant as fast as the design
or faster (4,274 against 4,323 cycles in one case). A proof that it changes timing only would
need the whole top, and was not tried.

What the proofs leave open:

- ``ghash_carry`` assumes the GHASH contract (two flit credits, and the flit after an epoch's
  last flit of a context starts an epoch). The top keeps it by its egress control, which the
  top bench checks through every MAC, but no proof covers it.
- ``scheduler_stage_kind`` assumes that a reset lasts two cycles or more and that from its
  second cycle on the descriptor queue, the configuration unit and the flags are in reset, as
  their reset connections in ``biotite_ide`` make them. Every other scheduler input is free.
- Every proof starts from all flops at zero, as sign-off's own proofs do, not from any state
  followed by a reset, and holds ``scan_en`` at 0. The clock gate cell is replaced by a model of
  its function.

The RTL changes of T6 to T10 (registers at the region crossings, the reset registers and the
mask-ready copy) were checked with ``signoff run --only lock,design,bench,coverage,mutants`` on
the RTL of af95aaa: the bench gives 4,000 cycles per 1,000 flits and no late flit, coverage
stays at 100% of lines and branches, and the top's mutants at 27 of 30 (90%) and 16 of 20
(80%), with the survivors in the table above.

Assertions before reset
-----------------------

The top's RTL assertions were disabled only by the synchronized reset, so they fired at the
first clock edges when a simulation started from a random state: with the top bench built with
sign-off's Verilator options and run with ``+verilator+rand+reset+2 +test=reset``, 176 of 200
seeds stopped on an assertion before any reset had acted (117 of them on
``lanes_in_lockstep``). Each module now arms its assertions once its ``reset_n`` has been low for
eight edges in a row, the specification's minimum reset, in simulation-only code. Arming on a
single low edge was not enough (92 of 200 seeds still failed), because the synchronizer's
random start can give a one-cycle pulse that leaves the partitions' pin registers unreset.

=============================  ===========  ================  ============
RTL                            seeds        assertion fired   bench passed
=============================  ===========  ================  ============
before                         200          176               24
armed on one low edge          200          92                108
armed after eight low edges    200          0                 200
=============================  ===========  ================  ============

A broken assertion in a scratch copy (``descriptor_queue.no_underflow``) still fired at the
first edge after the first reset, from a random and from a zero start. On the changed RTL
``signoff run --only lock,design,bench,coverage,mutants`` gave the same figures and survivors
as above, ``make fourstate-sim`` passes, and the top's flow synthesis gives the same netlist as
af95aaa's apart from the line numbers in its source attributes (737 of them), so the build's
top was not synthesised again. The mutant patches above still apply to the changed RTL.

Not checked
-----------

Gate-level simulation was not run with the new checks; sign-off's netlist runs carry no
assertions.

Job queue RTL
-------------

On the RTL of the job queue change (0ae1ae8 and 773f46d's Icarus fix), ``signoff run
signoff/biotite_ide.toml --only lock,design,bench,coverage,mutants -j 2`` with the benches of
this landing passes: 15 bench items, 100% of lines and branches, mutants 27 of 30 (90%) and
control 16 of 20 (80%), mutant 93 set aside by the tool's rule. Mutant 0 (a returned MAC that
does not clear context 21's even mask-ready flag) is caught by a new last part of the credits
run, in which 16 masks fall due together and LD 5's epoch ends wait for theirs at both
parities. Mutant 91 now only slows stage A within every bound the interface note gives (the
workload, the bursts and the install stream give the design's figures with it), and stays
listed. Mutant 100 starts a config a cycle earlier; the check proof ``config_position_write``
shows that the configuration never meets a counter write of stage D or the delayed position
write with it. The other survivors keep their proofs, updated for the new job generator ports
and the credit loop that uses a credit in the cycle it returns. Every proof passed in its last
run and every bad patch fails; ``lane_second_beat`` timed out twice at 30 minutes on the
loaded machine before passing in 24 minutes, so no single ``make mutant-proofs`` run passed
as a whole.
