{
  "top": "biotite_ide",
  "files": [
    "rtl/aes_key_step.sv",
    "rtl/aes_round_unit.sv",
    "rtl/aes_sbox.sv",
    "rtl/band_broadcast.sv",
    "rtl/biotite_ide.sv",
    "rtl/cipher_lane.sv",
    "rtl/clock_gate.sv",
    "rtl/config_unit.sv",
    "rtl/context_flags.sv",
    "rtl/descriptor_queue.sv",
    "rtl/egress_control.sv",
    "rtl/egress_datapath.sv",
    "rtl/gf128_karatsuba_multiplier.sv",
    "rtl/gf2_karatsuba_combine.sv",
    "rtl/gf2_karatsuba_expand.sv",
    "rtl/gf2_karatsuba_multiplier.sv",
    "rtl/gf2_schoolbook_multiplier.sv",
    "rtl/ghash_input_queue.sv",
    "rtl/ghash_key_queue.sv",
    "rtl/ghash_sequencer.sv",
    "rtl/ghash_unit.sv",
    "rtl/ingress_fifo.sv",
    "rtl/job_generator.sv",
    "rtl/keystream_return.sv",
    "rtl/lane_input_queue.sv",
    "rtl/lane_output_queue.sv",
    "rtl/mac_queue.sv",
    "rtl/quiet_timer.sv",
    "rtl/regfile_64x64.sv",
    "rtl/reset_stage.sv",
    "rtl/reset_sync.sv",
    "rtl/scheduler.sv",
    "rtl/segment_queue.sv",
    "rtl/sram_64x256.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "biotite_ide_tb",
    "files": [
      "tb/ide_reference_pkg.sv",
      "tb/ide_scoreboard_pkg.sv",
      "tb/ide_stimulus_pkg.sv",
      "tb/biotite_ide_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/fips197_aes256.txt",
      "tests/cases/gcm_aes256_vectors.txt",
      "tests/cases/epoch_vectors.txt",
      "tests/cases/model_01_exhaust_inside_batch.txt",
      "tests/cases/model_02_install_after_batch.txt",
      "tests/cases/model_03_same_ld_back_to_back.txt",
      "tests/cases/model_04_mask_three_epochs.txt",
      "tests/cases/model_05_config_behind_full_buffer.txt",
      "tests/cases/model_06_alternating_lds.txt",
      "tests/cases/model_07_switch_at_boundary.txt",
      "tests/cases/model_08_mask_at_exhaustion.txt"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=long",
      "+test=install",
      "+test=config",
      "+test=rotation",
      "+test=order",
      "+test=credits",
      "+test=reset",
      "+test=cases",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ide_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_64x64",
    "cipher_lane",
    "ghash_unit"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/biotite_ide/config.mk",
    "sdc": [
      "constraints/biotite_ide.func.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A Brief Analysis of Hardware Design Methods for the AES Encryption Algorithm, section 3.2"
    ]
  }
}
