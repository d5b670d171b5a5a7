module counter_write_path (
  input  logic         clk,
  input  logic         reset_n,

  // Configuration unit
  input  logic         head_valid,
  input  logic [543:0] head_flit,
  input  logic         head_done,
  input  logic [31:0]  ctx_valid,
  input  logic [31:0]  ctx_ready,
  input  logic [31:0]  ctx_used,
  input  logic [31:0]  ctx_exhausted,
  input  logic [31:0]  ctx_idle,
  input  logic [15:0]  ld_active,
  input  logic [15:0]  ld_switch,
  output logic         prepare,
  output logic [4:0]   prepare_ctx,
  output logic         install,
  output logic         seed,
  output logic         switch_arm,
  output logic [3:0]   switch_ld,
  output logic         resp_valid,
  output logic [3:0]   resp_ld,
  output logic [3:0]   resp_op,
  output logic [7:0]   resp_tag,
  output logic [3:0]   resp_status,
  output logic [31:0]  resp_number,
  output logic [15:0]  resp_info,
  input  logic         resp_taken,

  // Scheduler
  input  logic         desc_valid,
  input  logic [3:0]   desc_ld,
  input  logic [5:0]   desc_flits,
  output logic         desc_pop,
  output logic         swap,
  output logic [3:0]   swap_ld,
  output logic         scheduled,
  output logic [4:0]   scheduled_ctx,
  output logic [6:0]   scheduled_flits,
  output logic         scheduled_exhaust,
  output logic         scheduled_end,
  input  logic         flit_retired,
  input  logic         segment_retired,
  output logic         segment_push,
  output logic         segment_discard,
  output logic         segment_exhausted,
  output logic [4:0]   segment_ctx,
  output logic [5:0]   segment_last_index,
  output logic         segment_first,
  output logic         segment_last,
  output logic         segment_set_start,
  output logic         segment_batch_last,
  output logic [63:0]  segment_counter,
  input  logic [31:0]  mask_due,
  input  logic [127:0] macs_out_flat,
  input  logic [63:0]  masks_wanted_flat,
  output logic         mask_take,
  output logic [255:0] job_key,
  output logic [31:0]  job_fixed,
  output logic [63:0]  job_counter,
  output logic         seg_load,
  output logic [17:0]  seg_block,
  output logic [9:0]   seg_sequence,
  output logic [6:0]   seg_flits,
  input  logic         seg_accept,
  input  logic         seg_done,
  output logic         row_freed,
  output logic         key_load,
  output logic         key_mask,
  output logic [4:0]   key_ctx,
  output logic         key_parity,
  output logic         key_prep,
  output logic [15:0]  key_length,
  input  logic         key_busy,

  // Key store and counter file ports
  output logic         key_read_en,
  output logic         key_write_en,
  output logic [5:0]   key_address,
  output logic [255:0] key_write_data,
  input  logic [255:0] key_read_data,
  output logic         ctr_read_en,
  output logic [5:0]   ctr_read_address,
  input  logic [63:0]  ctr_read_data,
  output logic         ctr_write_en,
  output logic [5:0]   ctr_write_address_used,
  output logic [63:0]  ctr_write_data_used
);

  logic [3:0]   macs_out [32];
  logic [1:0]   masks_wanted [32];

  for (genvar c = 0; c < 32; c++) begin : g_context
    assign macs_out[c] = macs_out_flat[4*c +: 4];
    assign masks_wanted[c] = masks_wanted_flat[2*c +: 2];
  end

  logic         cfg_request;
  logic         cfg_drained;
  logic         cfg_active;
  logic         cfg_clear_forward;
  logic [31:0]  batches_done;
  logic         cfg_key_read;
  logic         cfg_key_write;
  logic [5:0]   cfg_key_address;
  logic [255:0] cfg_key_data;
  logic         cfg_ctr_read;
  logic [5:0]   cfg_ctr_read_address;
  logic         cfg_ctr_write;
  logic [5:0]   cfg_ctr_write_address;
  logic [63:0]  cfg_ctr_write_data;
  logic         prep_valid;
  logic [4:0]   prep_ctx;
  logic [63:0]  prep_counter;
  logic [1:0]   prep_jobs;
  logic         prep_take;
  logic [5:0]   ctr_write_address;
  logic [63:0]  ctr_write_data;

  config_unit u_config_unit (
    .clk               (clk),
    .reset_n           (reset_n),
    .head_valid        (head_valid),
    .head_flit         (head_flit),
    .head_done         (head_done),
    .ctx_valid         (ctx_valid),
    .ctx_ready         (ctx_ready),
    .ctx_used          (ctx_used),
    .ctx_exhausted     (ctx_exhausted),
    .ctx_idle          (ctx_idle),
    .ld_active         (ld_active),
    .ld_switch         (ld_switch),
    .prepare           (prepare),
    .prepare_ctx       (prepare_ctx),
    .install           (install),
    .seed              (seed),
    .switch_arm        (switch_arm),
    .switch_ld         (switch_ld),
    .cfg_request       (cfg_request),
    .cfg_drained       (cfg_drained),
    .cfg_active        (cfg_active),
    .cfg_clear_forward (cfg_clear_forward),
    .batches_done      (batches_done),
    .key_read          (cfg_key_read),
    .key_write         (cfg_key_write),
    .key_address       (cfg_key_address),
    .key_data          (cfg_key_data),
    .key_read_data     (key_read_data),
    .ctr_read          (cfg_ctr_read),
    .ctr_read_address  (cfg_ctr_read_address),
    .ctr_read_data     (ctr_read_data),
    .ctr_write         (cfg_ctr_write),
    .ctr_write_address (cfg_ctr_write_address),
    .ctr_write_data    (cfg_ctr_write_data),
    .prep_valid        (prep_valid),
    .prep_ctx          (prep_ctx),
    .prep_counter      (prep_counter),
    .prep_jobs         (prep_jobs),
    .prep_take         (prep_take),
    .resp_valid        (resp_valid),
    .resp_ld           (resp_ld),
    .resp_op           (resp_op),
    .resp_tag          (resp_tag),
    .resp_status       (resp_status),
    .resp_number       (resp_number),
    .resp_info         (resp_info),
    .resp_taken        (resp_taken)
  );

  scheduler u_scheduler (
    .clk                   (clk),
    .reset_n               (reset_n),
    .desc_valid            (desc_valid),
    .desc_ld               (desc_ld),
    .desc_flits            (desc_flits),
    .desc_pop              (desc_pop),
    .ctx_valid             (ctx_valid),
    .ctx_ready             (ctx_ready),
    .ctx_exhausted         (ctx_exhausted),
    .ld_active             (ld_active),
    .ld_switch             (ld_switch),
    .swap                  (swap),
    .swap_ld               (swap_ld),
    .scheduled             (scheduled),
    .scheduled_ctx         (scheduled_ctx),
    .scheduled_flits       (scheduled_flits),
    .scheduled_exhaust     (scheduled_exhaust),
    .scheduled_end         (scheduled_end),
    .flit_retired          (flit_retired),
    .segment_retired       (segment_retired),
    .segment_push          (segment_push),
    .segment_discard       (segment_discard),
    .segment_exhausted     (segment_exhausted),
    .segment_ctx           (segment_ctx),
    .segment_last_index    (segment_last_index),
    .segment_first         (segment_first),
    .segment_last          (segment_last),
    .segment_set_start     (segment_set_start),
    .segment_batch_last    (segment_batch_last),
    .segment_counter       (segment_counter),
    .prep_valid            (prep_valid),
    .prep_ctx              (prep_ctx),
    .prep_counter          (prep_counter),
    .prep_jobs             (prep_jobs),
    .prep_take             (prep_take),
    .mask_due              (mask_due),
    .macs_out              (macs_out),
    .masks_wanted          (masks_wanted),
    .mask_take             (mask_take),
    .job_key               (job_key),
    .job_fixed             (job_fixed),
    .job_counter           (job_counter),
    .seg_load              (seg_load),
    .seg_block             (seg_block),
    .seg_sequence          (seg_sequence),
    .seg_flits             (seg_flits),
    .seg_accept            (seg_accept),
    .seg_done              (seg_done),
    .row_freed             (row_freed),
    .key_load              (key_load),
    .key_mask              (key_mask),
    .key_ctx               (key_ctx),
    .key_parity            (key_parity),
    .key_prep              (key_prep),
    .key_length            (key_length),
    .key_busy              (key_busy),
    .cfg_request           (cfg_request),
    .cfg_drained           (cfg_drained),
    .cfg_active            (cfg_active),
    .cfg_clear_forward     (cfg_clear_forward),
    .cfg_key_read          (cfg_key_read),
    .cfg_key_write         (cfg_key_write),
    .cfg_key_address       (cfg_key_address),
    .cfg_key_data          (cfg_key_data),
    .cfg_ctr_read          (cfg_ctr_read),
    .cfg_ctr_read_address  (cfg_ctr_read_address),
    .cfg_ctr_write         (cfg_ctr_write),
    .cfg_ctr_write_address (cfg_ctr_write_address),
    .cfg_ctr_write_data    (cfg_ctr_write_data),
    .batches_done          (batches_done),
    .key_read_en           (key_read_en),
    .key_write_en          (key_write_en),
    .key_address           (key_address),
    .key_write_data        (key_write_data),
    .key_read_data         (key_read_data),
    .ctr_read_en           (ctr_read_en),
    .ctr_read_address      (ctr_read_address),
    .ctr_read_data         (ctr_read_data),
    .ctr_write_en          (ctr_write_en),
    .ctr_write_address     (ctr_write_address),
    .ctr_write_data        (ctr_write_data)
  );

  // The register file ignores its write address and data while its write enable is low.
  assign ctr_write_address_used = ctr_write_en ? ctr_write_address : 6'd0;
  assign ctr_write_data_used = ctr_write_en ? ctr_write_data : 64'd0;

  // CONFIG AGAINST PIPELINE WRITES
  // Read by config_position_write only. While the configuration unit owns the counter file,
  // no counter or position write of the scheduler may be due, since the write mux would drop it.
  always_comb begin
    if (cfg_active) begin
      assert (!u_scheduler.d_valid);
      assert (!u_scheduler.p_valid);
    end
  end

endmodule
