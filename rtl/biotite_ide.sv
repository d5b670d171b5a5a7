// Biotite-IDE top: transmit CXL IDE key and counter manager with four AES-GCM-256 cipher lanes.
module biotite_ide (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         desc_valid,
  input  logic [3:0]   desc_ld,
  input  logic [5:0]   desc_flits,
  output logic         desc_ready,
  input  logic         ing_valid,
  input  logic [543:0] ing_data,
  output logic         ing_credit,
  output logic         egr_valid,
  output logic [543:0] egr_data,
  input  logic         egr_credit,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [55:0]  scan_in,      // chains 0 to 21 are read only after scan insertion
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [55:0]  scan_out
);

  // RESET
  logic reset_n;

  reset_sync u_reset_sync (
    .clk         (clk),
    .rst_async_n (rst_n),
    .rst_sync_n  (reset_n)
  );

  // The synchronized reset reaches 10,000 flops across the die in one cycle only from registers
  // of each region's own. Units behind them leave reset a cycle after the ports' units, as the
  // partitions do.
  logic front_reset_n;
  logic band_reset_n;
  logic back_reset_n;

  reset_stage u_front_reset (
    .clk         (clk),
    .reset_in_n  (reset_n),
    .reset_out_n (front_reset_n)
  );

  reset_stage u_band_reset (
    .clk         (clk),
    .reset_in_n  (reset_n),
    .reset_out_n (band_reset_n)
  );

  reset_stage u_back_reset (
    .clk         (clk),
    .reset_in_n  (reset_n),
    .reset_out_n (back_reset_n)
  );

  logic port_start;
  logic port_open;

  quiet_timer u_quiet_timer (
    .clk     (clk),
    .reset_n (reset_n),
    .start   (port_start),
    .open    (port_open)
  );

  // DESCRIPTORS
  logic       desc_head_valid;
  logic [3:0] desc_head_ld;
  logic [5:0] desc_head_flits;
  logic       desc_pop;

  descriptor_queue u_descriptor_queue (
    .clk        (clk),
    .reset_n    (reset_n),
    .open       (port_open),
    .desc_valid (desc_valid),
    .desc_ld    (desc_ld),
    .desc_flits (desc_flits),
    .desc_ready (desc_ready),
    .head_valid (desc_head_valid),
    .head_ld    (desc_head_ld),
    .head_flits (desc_head_flits),
    .pop        (desc_pop)
  );

  // INGRESS
  logic         head_valid;
  logic [543:0] head_flit;
  logic         head_done;

  ingress_fifo u_ingress_fifo (
    .clk        (clk),
    .reset_n    (reset_n),
    .scan_en    (scan_en),
    .start      (port_start),
    .ing_valid  (ing_valid),
    .ing_data   (ing_data),
    .ing_credit (ing_credit),
    .head_valid (head_valid),
    .head_flit  (head_flit),
    .head_done  (head_done)
  );

  // FLAGS
  logic [31:0] ctx_valid;
  logic [31:0] ctx_ready;
  logic [31:0] ctx_used;
  logic [31:0] ctx_exhausted;
  logic [31:0] ctx_idle;
  logic [31:0] mask_ready_even;
  logic [31:0] mask_ready_odd;
  logic [15:0] ld_active;
  logic [15:0] ld_switch;
  logic        swap;
  logic [3:0]  swap_ld;
  logic        scheduled;
  logic [4:0]  scheduled_ctx;
  logic [6:0]  scheduled_flits;
  logic        scheduled_exhaust;
  logic        scheduled_end;
  logic        mask_take;
  logic [4:0]  key_ctx;
  logic [31:0] mask_due;
  logic [3:0]  macs_out [32];
  logic [1:0]  masks_wanted [32];
  logic        prepare;
  logic [4:0]  prepare_ctx;
  logic        install;
  logic        seed;
  logic        switch_arm;
  logic [3:0]  switch_ld;
  logic        done_valid;
  logic [4:0]  done_ctx;
  logic        kd_valid;
  logic [4:0]  kd_ctx;
  logic        kd_kind;
  logic        kd_parity;
  logic        kd_prep;
  logic        mac_return;
  logic [4:0]  mac_return_ctx;
  logic        mac_return_parity;
  logic        mac_return_refill;

  context_flags u_context_flags (
    .clk               (clk),
    .reset_n           (front_reset_n),
    .swap              (swap),
    .swap_ld           (swap_ld),
    .scheduled         (scheduled),
    .scheduled_ctx     (scheduled_ctx),
    .scheduled_flits   (scheduled_flits),
    .scheduled_exhaust (scheduled_exhaust),
    .scheduled_end     (scheduled_end),
    .mask_served       (mask_take),
    .mask_served_ctx   (key_ctx),
    .prepare           (prepare),
    .prepare_ctx       (prepare_ctx),
    .install           (install),
    .seed              (seed),
    .switch_arm        (switch_arm),
    .switch_ld         (switch_ld),
    .done_valid        (done_valid),
    .done_ctx          (done_ctx),
    .kd_valid          (kd_valid),
    .kd_ctx            (kd_ctx),
    .kd_kind           (kd_kind),
    .kd_parity         (kd_parity),
    .kd_prep           (kd_prep),
    .mac_return        (mac_return),
    .mac_return_ctx    (mac_return_ctx),
    .mac_return_parity (mac_return_parity),
    .mac_return_refill (mac_return_refill),
    .ctx_valid         (ctx_valid),
    .ctx_ready         (ctx_ready),
    .ctx_used          (ctx_used),
    .ctx_exhausted     (ctx_exhausted),
    .ctx_idle          (ctx_idle),
    .mask_ready_even   (mask_ready_even),
    .mask_ready_odd    (mask_ready_odd),
    .mask_due          (mask_due),
    .macs_out          (macs_out),
    .masks_wanted      (masks_wanted),
    .ld_active         (ld_active),
    .ld_switch         (ld_switch)
  );

  // KEY STORE AND COUNTER FILE
  logic         key_read_en;
  logic         key_write_en;
  logic [5:0]   key_address;
  logic [255:0] key_write_data;
  logic [255:0] key_read_data;
  logic         ctr_read_en;
  logic [5:0]   ctr_read_address;
  logic [63:0]  ctr_read_data;
  logic         ctr_write_en;
  logic [5:0]   ctr_write_address;
  logic [63:0]  ctr_write_data;

  sram_64x256 u_key_store (
    .clk        (clk),
    .read_en    (key_read_en),
    .write_en   (key_write_en),
    .address    (key_address),
    .write_data (key_write_data),
    .read_data  (key_read_data)
  );

  regfile_64x64 u_counters (
    .clk           (clk),
    .read_en       (ctr_read_en),
    .read_address  (ctr_read_address),
    .read_data     (ctr_read_data),
    .write_en      (ctr_write_en),
    .write_address (ctr_write_address),
    .write_data    (ctr_write_data)
  );

  // CONFIGURATION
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
  logic         resp_valid;
  logic [3:0]   resp_ld;
  logic [3:0]   resp_op;
  logic [7:0]   resp_tag;
  logic [3:0]   resp_status;
  logic [31:0]  resp_number;
  logic [15:0]  resp_info;
  logic         resp_taken;

  config_unit u_config_unit (
    .clk               (clk),
    .reset_n           (front_reset_n),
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

  // SCHEDULER
  logic         flit_retired;
  logic         segment_retired;
  logic         segment_pop;
  logic         segment_push;
  logic         segment_discard;
  logic         segment_exhausted;
  logic [4:0]   segment_ctx;
  logic [5:0]   segment_last_index;
  logic         segment_first;
  logic         segment_last;
  logic         segment_set_start;
  logic         segment_batch_last;
  logic [63:0]  segment_counter;
  logic [255:0] job_key;
  logic [31:0]  job_fixed;
  logic [63:0]  job_counter;
  logic         seg_load;
  logic [17:0]  seg_block;
  logic [9:0]   seg_sequence;
  logic [6:0]   seg_flits;
  logic         seg_accept;
  logic         seg_done;
  logic         row_freed;
  logic         key_load;
  logic         key_mask;
  logic         key_parity;
  logic         key_prep;
  logic [15:0]  key_length;
  logic         key_busy;

  scheduler u_scheduler (
    .clk                   (clk),
    .reset_n               (front_reset_n),
    .desc_valid            (desc_head_valid),
    .desc_ld               (desc_head_ld),
    .desc_flits            (desc_head_flits),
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

  // JOBS AND BROADCAST
  logic         job_credit [4];
  logic         hk_credit;
  logic         length_pop;
  logic [15:0]  length_head;
  logic         beat_valid;
  logic         beat_first;
  logic [199:0] beat_data;
  logic         bc_valid;
  logic         bc_first;
  logic [199:0] bc_data;

  job_generator u_job_generator (
    .clk         (clk),
    .reset_n     (band_reset_n),
    .scan_en     (scan_en),
    .job_key     (job_key),
    .job_fixed   (job_fixed),
    .job_counter (job_counter),
    .seg_load    (seg_load),
    .seg_block   (seg_block),
    .seg_sequence (seg_sequence),
    .seg_flits   (seg_flits),
    .seg_accept  (seg_accept),
    .seg_done    (seg_done),
    .row_freed   (row_freed),
    .key_load    (key_load),
    .key_mask    (key_mask),
    .key_ctx     (key_ctx),
    .key_parity  (key_parity),
    .key_prep    (key_prep),
    .key_length  (key_length),
    .key_busy    (key_busy),
    .job_credit  (job_credit[0]),
    .bc_valid    (beat_valid),
    .bc_first    (beat_first),
    .bc_data     (beat_data),
    .hk_credit   (hk_credit),
    .length_pop  (length_pop),
    .length_head (length_head)
  );

  band_broadcast u_band_broadcast (
    .clk        (clk),
    .reset_n    (band_reset_n),
    .scan_en    (scan_en),
    .beat_valid (beat_valid),
    .beat_first (beat_first),
    .beat_data  (beat_data),
    .bc_valid   (bc_valid),
    .bc_first   (bc_first),
    .bc_data    (bc_data)
  );

  // CIPHER LANES
  logic [3:0]  ks_valid;
  logic [3:0]  ks_last;
  logic [63:0] ks_data [4];
  logic [15:0] ks_tag [4];

  cipher_lane u_lane0 (
    .clk        (clk),
    .rst_n      (reset_n),
    .lane_id    (2'd0),
    .bc_valid   (bc_valid),
    .bc_first   (bc_first),
    .bc_data    (bc_data),
    .job_credit (job_credit[0]),
    .ks_valid   (ks_valid[0]),
    .ks_last    (ks_last[0]),
    .ks_data    (ks_data[0]),
    .ks_tag     (ks_tag[0]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[27:22]),
    .scan_out   (scan_out[27:22])
  );

  cipher_lane u_lane1 (
    .clk        (clk),
    .rst_n      (reset_n),
    .lane_id    (2'd1),
    .bc_valid   (bc_valid),
    .bc_first   (bc_first),
    .bc_data    (bc_data),
    .job_credit (job_credit[1]),
    .ks_valid   (ks_valid[1]),
    .ks_last    (ks_last[1]),
    .ks_data    (ks_data[1]),
    .ks_tag     (ks_tag[1]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[33:28]),
    .scan_out   (scan_out[33:28])
  );

  cipher_lane u_lane2 (
    .clk        (clk),
    .rst_n      (reset_n),
    .lane_id    (2'd2),
    .bc_valid   (bc_valid),
    .bc_first   (bc_first),
    .bc_data    (bc_data),
    .job_credit (job_credit[2]),
    .ks_valid   (ks_valid[2]),
    .ks_last    (ks_last[2]),
    .ks_data    (ks_data[2]),
    .ks_tag     (ks_tag[2]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[39:34]),
    .scan_out   (scan_out[39:34])
  );

  cipher_lane u_lane3 (
    .clk        (clk),
    .rst_n      (reset_n),
    .lane_id    (2'd3),
    .bc_valid   (bc_valid),
    .bc_first   (bc_first),
    .bc_data    (bc_data),
    .job_credit (job_credit[3]),
    .ks_valid   (ks_valid[3]),
    .ks_last    (ks_last[3]),
    .ks_data    (ks_data[3]),
    .ks_tag     (ks_tag[3]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[45:40]),
    .scan_out   (scan_out[45:40])
  );

`ifndef SYNTHESIS
  // Assertions are armed by the first reset of the specification's minimum length (8 cycles). A
  // shorter pulse, such as one from the synchronizer's random start state, may leave old state.
  logic [6:0] reset_low = '0;     // reset_n low, a bit for each of the last seven cycles
  logic       reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_low <= {reset_low[5:0], !reset_n};
    if (!reset_n && &reset_low) begin
      reset_seen <= 1'b1;
    end
  end

  // Lanes get the same words and run in lockstep, so lane 0 stands for all in control.
  lanes_in_lockstep: assert property (@(posedge clk) disable iff (!reset_n || !reset_seen)
    job_credit[1] == job_credit[0] && job_credit[2] == job_credit[0] && job_credit[3] == job_credit[0]);
`endif

  // KEYSTREAM BUFFERS
  logic         ksb_enable_read;
  logic         ksb_enable_write;
  logic [5:0]   ksb_address;
  logic [255:0] ksb_low_data;
  logic [255:0] ksb_high_data;
  logic [255:0] ksb_low_read;
  logic [255:0] ksb_high_read;
  logic         read_request;
  logic [5:0]   read_row;
  logic         ksb_busy;
  logic [63:0]  present;
  logic         hk_valid;
  logic         hk_kind;
  logic [4:0]   hk_ctx;
  logic         hk_parity;
  logic         hk_prep;
  logic [127:0] hk_data;

  keystream_return u_keystream_return (
    .clk              (clk),
    .reset_n          (band_reset_n),
    .scan_en          (scan_en),
    .ks_valid         (ks_valid),
    .ks_last          (ks_last),
    .ks_data          (ks_data),
    .ks_tag           (ks_tag),
    .ksb_enable_read  (ksb_enable_read),
    .ksb_enable_write (ksb_enable_write),
    .ksb_address      (ksb_address),
    .ksb_low_data     (ksb_low_data),
    .ksb_high_data    (ksb_high_data),
    .read_request     (read_request),
    .read_row         (read_row),
    .ksb_busy         (ksb_busy),
    .present          (present),
    .hk_valid         (hk_valid),
    .hk_kind          (hk_kind),
    .hk_ctx           (hk_ctx),
    .hk_parity        (hk_parity),
    .hk_prep          (hk_prep),
    .hk_data          (hk_data),
    .length_pop       (length_pop)
  );

  sram_64x256 u_ksb_a (
    .clk        (clk),
    .read_en    (ksb_enable_read),
    .write_en   (ksb_enable_write),
    .address    (ksb_address),
    .write_data (ksb_low_data),
    .read_data  (ksb_low_read)
  );

  sram_64x256 u_ksb_b (
    .clk        (clk),
    .read_en    (ksb_enable_read),
    .write_en   (ksb_enable_write),
    .address    (ksb_address),
    .write_data (ksb_high_data),
    .read_data  (ksb_high_read)
  );

  // SEGMENTS TO THE EGRESS SIDE
  logic        seg_valid;
  logic        seg_discard;
  logic        seg_exhausted;
  logic [4:0]  seg_ctx;
  logic [5:0]  seg_last_index;
  logic        seg_first;
  logic        seg_last;
  logic        seg_set_start;
  logic        seg_batch_last;
  logic [63:0] seg_counter;

  segment_queue u_segment_queue (
    .clk             (clk),
    .reset_n         (back_reset_n),
    .scan_en         (scan_en),
    .push            (segment_push),
    .push_discard    (segment_discard),
    .push_exhausted  (segment_exhausted),
    .push_ctx        (segment_ctx),
    .push_last_index (segment_last_index),
    .push_first      (segment_first),
    .push_last       (segment_last),
    .push_set_start  (segment_set_start),
    .push_batch_last (segment_batch_last),
    .push_counter    (segment_counter),
    .head_valid      (seg_valid),
    .head_discard    (seg_discard),
    .head_exhausted  (seg_exhausted),
    .head_ctx        (seg_ctx),
    .head_last_index (seg_last_index),
    .head_first      (seg_first),
    .head_last       (seg_last),
    .head_set_start  (seg_set_start),
    .head_batch_last (seg_batch_last),
    .head_counter    (seg_counter),
    .pop             (segment_pop)
  );

  // MAC QUEUE
  logic        mac_valid;
  logic [4:0]  mac_ctx;
  logic [95:0] mac_data;
  logic        mac_room;
  logic        mac_alloc;
  logic [4:0]  mac_alloc_ctx;
  logic [63:0] mac_alloc_counter;
  logic        mac_ready;
  logic [4:0]  mac_head_ctx;
  logic [63:0] mac_head_counter;
  logic [95:0] mac_head_data;
  logic        mac_send;

  mac_queue u_mac_queue (
    .clk               (clk),
    .reset_n           (back_reset_n),
    .scan_en           (scan_en),
    .alloc             (mac_alloc),
    .alloc_ctx         (mac_alloc_ctx),
    .alloc_counter     (mac_alloc_counter),
    .room              (mac_room),
    .mac_valid         (mac_valid),
    .mac_ctx           (mac_ctx),
    .mac_data          (mac_data),
    .mac_return        (mac_return),
    .mac_return_ctx    (mac_return_ctx),
    .mac_return_parity (mac_return_parity),
    .mac_return_refill (mac_return_refill),
    .head_ready        (mac_ready),
    .head_ctx          (mac_head_ctx),
    .head_counter      (mac_head_counter),
    .head_mac          (mac_head_data),
    .send              (mac_send)
  );

  // EGRESS
  logic         gh_credit;
  logic [4:0]   gh_ctx;
  logic         gh_first;
  logic         gh_last;
  logic         gh_parity;
  logic         gh_valid;
  logic [127:0] gh_block;
  logic         data_issue;
  logic         side_load;
  logic [31:0]  side_header;
  logic [159:0] side_low;

  egress_control u_egress_control (
    .clk               (clk),
    .reset_n           (back_reset_n),
    .egr_credit        (egr_credit),
    .head_valid        (head_valid),
    .head_kind         (head_flit[543:542]),
    .head_done         (head_done),
    .seg_valid         (seg_valid),
    .seg_discard       (seg_discard),
    .seg_exhausted     (seg_exhausted),
    .seg_ctx           (seg_ctx),
    .seg_last_index    (seg_last_index),
    .seg_first         (seg_first),
    .seg_last          (seg_last),
    .seg_set_start     (seg_set_start),
    .seg_batch_last    (seg_batch_last),
    .seg_counter       (seg_counter),
    .seg_pop           (segment_pop),
    .segment_retired   (segment_retired),
    .flit_retired      (flit_retired),
    .present           (present),
    .ksb_busy          (ksb_busy),
    .read_request      (read_request),
    .read_row          (read_row),
    .mask_ready_even   (mask_ready_even),
    .mask_ready_odd    (mask_ready_odd),
    .mac_room          (mac_room),
    .mac_alloc         (mac_alloc),
    .mac_alloc_ctx     (mac_alloc_ctx),
    .mac_alloc_counter (mac_alloc_counter),
    .mac_ready         (mac_ready),
    .mac_ctx           (mac_head_ctx),
    .mac_counter       (mac_head_counter),
    .mac_data          (mac_head_data),
    .mac_send          (mac_send),
    .resp_valid        (resp_valid),
    .resp_ld           (resp_ld),
    .resp_op           (resp_op),
    .resp_tag          (resp_tag),
    .resp_status       (resp_status),
    .resp_number       (resp_number),
    .resp_info         (resp_info),
    .resp_taken        (resp_taken),
    .gh_credit         (gh_credit),
    .gh_ctx            (gh_ctx),
    .gh_first          (gh_first),
    .gh_last           (gh_last),
    .gh_parity         (gh_parity),
    .data_issue        (data_issue),
    .side_load         (side_load),
    .side_header       (side_header),
    .side_low          (side_low)
  );

  egress_datapath u_egress_datapath (
    .clk         (clk),
    .reset_n     (back_reset_n),
    .scan_en     (scan_en),
    .head_flit   (head_flit),
    .ksb_low     (ksb_low_read),
    .ksb_high    (ksb_high_read),
    .data_issue  (data_issue),
    .side_load   (side_load),
    .side_header (side_header),
    .side_low    (side_low),
    .egr_valid   (egr_valid),
    .egr_data    (egr_data),
    .gh_valid    (gh_valid),
    .gh_block    (gh_block)
  );

`ifndef SYNTHESIS
  // The egress side reads the mask-ready flags a cycle late, so check the live flag whenever
  // an epoch's last flit leaves.
  mask_ready_at_epoch_end: assert property (@(posedge clk) disable iff (!reset_n || !reset_seen)
    !mac_alloc || (mac_alloc_counter[0] ? mask_ready_odd[mac_alloc_ctx] : mask_ready_even[mac_alloc_ctx]));
`endif

  // GHASH
  ghash_unit u_ghash (
    .clk        (clk),
    .rst_n      (reset_n),
    .gh_valid   (gh_valid),
    .gh_block   (gh_block),
    .gh_ctx     (gh_ctx),
    .gh_first   (gh_first),
    .gh_last    (gh_last),
    .gh_parity  (gh_parity),
    .gh_credit  (gh_credit),
    .hk_valid   (hk_valid),
    .hk_kind    (hk_kind),
    .hk_ctx     (hk_ctx),
    .hk_parity  (hk_parity),
    .hk_prep    (hk_prep),
    .hk_len     (length_head),
    .hk_data    (hk_data),
    .hk_credit  (hk_credit),
    .mac_valid  (mac_valid),
    .mac_ctx    (mac_ctx),
    .mac_data   (mac_data),
    .done_valid (done_valid),
    .done_ctx   (done_ctx),
    .kd_valid   (kd_valid),
    .kd_ctx     (kd_ctx),
    .kd_kind    (kd_kind),
    .kd_parity  (kd_parity),
    .kd_prep    (kd_prep),
    .scan_en    (scan_en),
    .scan_in    (scan_in[55:46]),
    .scan_out   (scan_out[55:46])
  );

  // SCAN
  // The top's own chains are stitched at scan insertion.
  assign scan_out[21:0] = '0;

endmodule
