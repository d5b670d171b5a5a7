# Mutant proofs

Sign-off's mutant check leaves survivors that no test within the interface note can reach.
These SBY proofs show, for each such survivor, that the mutant behaves exactly as the design
does. `config_position_write` is the exception: it answers a survivor that starts a config a
cycle early, which moves the response, and proves that no counter file write is lost by it.
`make mutant-proofs` runs the proofs and `make mutant-proofs-bad` runs each one again on a
patch that must make it fail. Both run outside CI. On a quiet machine the first takes about
20 minutes, most of it in `config_counter_data` and `lane_second_beat`, and the second under a
minute. `lane_second_beat` is slow under load and can reach its 30-minute time-out.

## How a proof is built

- Miter: the module as it is and a copy with the mutant's patch, compared output by output by
  Yosys's `miter -equiv`, under the environment rules listed below.
- Shadow: the mutant copy of a submodule runs beside the design's own on the same inputs, and
  its outputs are compared wherever the design reads them. If they always agree, the mutant
  design never leaves the design's path.
- Check: an assertion on the design as it is. It either states that the mutated expression
  equals the original in every reachable state, or it proves a fact that a miter assumes.
  `config_position_write` asserts a rule of the design on the mutant copy instead.

Every proof starts from all flops at zero, as sign-off's own equivalence proofs do, with
`scan_en` at 0. The kit's clock gate cell is replaced by `icg_model.v`, and
`formalff -declockgate` turns the gated flops into enable flops. Each script asserts that no
latch and no clock gate AND is left, so an unconverted gate stops the proof with an error. The
prover is `abc pdr`, with z3 for the witness, because the scheduler and the configuration unit
hold 64-bit sums.

`top_input_valid` is the exception. abc pdr leaves it undecided after 30 minutes, so it runs
k-induction on smtbmc with z3, 24 steps deep. Its check module also asserts the invariants
that the induction step needs, and the same run proves them:

- the shadow's entries, pointers and first-beat flag equal lane 0's, and so does its entry 1
  flag, and its entry 0 flag too while the read pointer is at entry 0;
- the sender's credits, the two credits in the delay and the contract's outstanding jobs add
  up to 2;
- out of reset, the outstanding jobs are those in lane 0's beat register, its valid entries and
  its credit flop;
- the valid entries start at the read pointer, and the write pointer is the first entry after
  them.

With them, the induction step holds at a length of 17 cycles.

## Proofs

| proof | survivor | kind | bad patch |
|---|---|---|---|
| `ghash_launch_age` | GHASH: launch age reset to 6 instead of 7 | miter of `ghash_sequencer` | reset to 5 |
| `ghash_job_step` | GHASH: key job step idles at 15 instead of 0 | miter of `ghash_sequencer` | idles at 4 |
| `ghash_carry` | top: `front_last` dropped from GHASH's carry decision | miter of `ghash_sequencer` behind `ghash_input_queue`, GHASH contract | `head_first` dropped instead |
| `config_counter_data` | top: the counter write data of `EPOCH_LEN` | miter of `config_unit` and `scheduler`, the counter file's write address and data compared only while its write enable is high | `op[1]` stuck at 1 instead of 0 |
| `scheduler_stage_kind` | top: `b_kind` loaded in idle cycles, held on a key issue | miter of `scheduler`, reset rules | the whole key-issue branch inverted |
| `lane_last_round` | lane: unit 0's last-round compare with bit 2 stuck at 1 | check | second entry port at unit 3 |
| `lane_slot_load` | lane: slot 1 loaded whenever slot 0 is valid | check | second entry port at unit 3 |
| `lane_second_beat` | lane: second beat accepted on the held first beat alone | shadow of `lane_input_queue`, lane contract | write index inverted in `high_load` |
| `lane_result_entry` | lane and top: output queue entry 0 loaded by every result | miter of `lane_output_queue`, results 14 cycles after a take, takes spaced | write index inverted in `entry_load` |
| `lane_result_latency` | for `lane_result_entry`: every result 14 cycles after its take | check, any input | 13 rounds |
| `lane_take_spacing` | for `lane_result_entry`: no take with two others in the 3 cycles before it | check, lane contract | credit returned a cycle early |
| `top_lane_contract` | for the top's lane survivors: the job generator and band register keep the lane contract, first beats 2 or more cycles after their credit | check | three lane credits after reset |
| `top_input_valid` | top: lane 0's input queue keeps entry 0 on a take from it and clears it on a take from entry 1 | shadow of `lane_input_queue`, lane contract with the top's credit delay, k-induction | entries never cleared by a take |
| `config_position_write` | top: `p_valid` left out of `cfg_drained` | check on the mutant: the configuration unit never owns the counter file while a counter or position write of the scheduler is due | `d_valid` left out as well |

## Environment rules

- GHASH contract (`ghash_carry`): two flit credits after reset, a flit's block 0 only on a
  credit, and after a flit that ends an epoch the next flit of its context starts one. The
  rules hold in the first reset cycle too, because a flit at the pin register then was sent
  before reset.
- Reset rules (`scheduler_stage_kind`): a reset lasts two cycles or more, the first cycles
  included, and from its second cycle on the descriptor queue, the configuration unit and the
  flags are in reset too, so `desc_valid`, `prep_valid` and `mask_due` are low. Every other
  scheduler input is free.
- Lane contract (`lane_environment.sv`): `rst_n` low for 8 cycles or more from the first cycle,
  a job as two beats in consecutive cycles on a credit, and a credit only for a job that the
  lane has taken. The lane proofs assume the sender's rules and prove the lane's.
  `top_lane_contract` proves the sender's rules on the top's own logic and assumes the lane's.
  Each side's rule in a cycle depends only on the other side's behaviour in earlier cycles, so
  the two proofs together cover the pair.
  With `CREDIT_DELAY` 0 the credit may be used in the cycle it comes back. With 2 it is the
  top's credit loop: the job generator issues on a credit in the cycle it arrives, and the
  first beat passes the generator's beat register and the band register, so it reaches the
  lane's pins two cycles after the credit. A contract with 3 fails on this job generator.
  `top_input_valid` rests on that loop: with `CREDIT_DELAY` 0 or 1 and its invariants left out,
  bounded runs find the mutant at steps 29 and 30.
- `ghash_launch_age`, `ghash_job_step`, `config_counter_data`, `lane_last_round`,
  `lane_slot_load`, `lane_result_latency` and `config_position_write` hold for any input.

## Files

| file | read by | contents |
|---|---|---|
| `NAME.sby` | SBY | the proof's script |
| `NAME.patch` | `patch -p1` on `variant/` | the mutant, for miters and shadows |
| `NAME_bad.patch` | `patch -p1` on `variant/` | the change that must make the proof fail |
| `icg_model.v` | `read_verilog` | the clock gate cell's function |
| `ghash_carry.sv`, `scheduler_stage_kind.sv`, `lane_result_entry.sv` | `read_verilog -formal` | environments around a Yosys miter |
| `counter_write_path.sv` | `read_slang` | the configuration unit and the scheduler, connected as in `biotite_ide`, and the check of `config_position_write`, which `config_counter_data` reads with the assertions ignored |
| `lane_environment.sv`, `lane_checks.sv`, `top_lane_checks.sv` | `read_slang` | lane contract, checks and shadows |

A proof leaves its status in `build/mutants/NAME/NAME/status`. The witness reader cannot name
the unpacked arrays, so the abc scripts write no trace. Rerun a failure with `mode bmc` and
`smtbmc z3` to get one. `top_input_valid` writes its own.
