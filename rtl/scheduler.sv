// Batch scheduler: splits batches into segments and advances the context counters.
module scheduler (
  input  logic         clk,
  input  logic         reset_n,

  // DESCRIPTORS
  input  logic         desc_valid,
  input  logic [3:0]   desc_ld,
  input  logic [5:0]   desc_flits,      // flits minus one
  output logic         desc_pop,

  // FLAGS
  input  logic [31:0]  ctx_valid,
  input  logic [31:0]  ctx_ready,
  input  logic [31:0]  ctx_exhausted,
  input  logic [15:0]  ld_active,
  input  logic [15:0]  ld_switch,
  output logic         swap,
  output logic [3:0]   swap_ld,
  output logic         scheduled,
  output logic [4:0]   scheduled_ctx,
  output logic [6:0]   scheduled_flits,
  output logic         scheduled_exhaust,
  output logic         scheduled_end,

  // EGRESS SIDE
  input  logic         flit_retired,    // a data flit left egress, so its keystream row is free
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

  // HASH KEY AND TAG MASK REQUESTS
  input  logic         prep_valid,
  input  logic [4:0]   prep_ctx,
  input  logic [63:0]  prep_counter,
  input  logic [1:0]   prep_jobs,       // 3: hash key, 2: mask of prep_counter, 1: the next one
  output logic         prep_take,
  input  logic [31:0]  mask_due,
  input  logic [3:0]   macs_out [32],
  input  logic [1:0]   masks_wanted [32],
  output logic         mask_take,       // with key_ctx, at stage C


  // JOB GENERATOR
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

  // CONFIGURATION
  input  logic         cfg_request,     // stop at the next batch boundary
  output logic         cfg_drained,
  input  logic         cfg_active,      // the configuration unit owns the memory ports
  input  logic         cfg_clear_forward,
  input  logic         cfg_key_read,
  input  logic         cfg_key_write,
  input  logic [5:0]   cfg_key_address,
  input  logic [255:0] cfg_key_data,
  input  logic         cfg_ctr_read,
  input  logic [5:0]   cfg_ctr_read_address,
  input  logic         cfg_ctr_write,
  input  logic [5:0]   cfg_ctr_write_address,
  input  logic [63:0]  cfg_ctr_write_data,
  output logic [31:0]  batches_done,

  // MEMORY PORTS
  output logic         key_read_en,
  output logic         key_write_en,
  output logic [5:0]   key_address,
  output logic [255:0] key_write_data,
  input  logic [255:0] key_read_data,
  output logic         ctr_read_en,
  output logic [5:0]   ctr_read_address,
  input  logic [63:0]  ctr_read_data,
  output logic         ctr_write_en,
  output logic [5:0]   ctr_write_address,
  output logic [63:0]  ctr_write_data
);

  localparam logic [1:0] KIND_DATA = 2'd0;
  localparam logic [1:0] KIND_DISCARD = 2'd1;
  localparam logic [1:0] KIND_KEY = 2'd2;
  localparam logic [4:0] SEGMENT_ENTRIES = 5'd12;   // depth of segment_queue
  localparam logic [2:0] JOB_ENTRIES = 3'd5;        // job generator's queue and data register
  localparam logic [7:0] FLITS_AHEAD = 8'd96;       // flits scheduled and not yet left egress

  // BATCH REGISTER
  logic       batch_valid;
  logic [3:0] batch_ld;
  logic [6:0] batch_remain;
  logic [9:0] batch_row;
  logic [2:0] batch_segments;   // egress queue entries still reserved for the batch
  logic       batch_restart;    // its segment was dropped at C for a switch
  logic       batch_busy;       // its segment is in B or C

  // STAGE REGISTERS
  logic       b_valid;
  logic [1:0] b_kind;
  logic [4:0] b_ctx;
  logic [6:0] b_remain;
  logic [9:0] b_row;
  logic [2:0] b_segments;
  logic       b_owns;           // the batch register waits for this segment
  logic       b_switch_check;
  logic       b_set_start;
  logic       b_exhausted;      // a discard answers EXHAUSTED, else NO_KEY
  logic       b_key_prep;

  logic        c_valid;
  logic [1:0]  c_kind;
  logic [4:0]  c_ctx;
  logic [6:0]  c_remain;
  logic [9:0]  c_row;
  logic [2:0]  c_segments;
  logic        c_owns;
  logic        c_switch_check;
  logic        c_set_start;
  logic        c_exhausted;
  logic        c_key_prep;
  logic        c_key_mask;
  logic        c_key_second;    // the preparation's second mask
  logic [63:0] c_counter;
  logic [31:0] c_fixed;
  logic [15:0] c_length;
  logic        c_whole;         // the rest of the batch reaches the epoch end from any position
  logic [15:0] c_threshold;     // otherwise the position from which it does
  logic [5:0]  c_end_index;     // epoch length minus one, low bits
  logic [9:0]  c_row_end;       // row plus epoch length, low bits

  logic        d_valid;
  logic [4:0]  d_ctx;
  logic [63:0] d_counter;
  logic [15:0] d_position;
  logic        p_valid;
  logic [4:0]  p_ctx;
  logic [15:0] p_position;

  // FORWARDING REGISTER
  logic        forward_valid;
  logic [4:0]  forward_ctx;
  logic [63:0] forward_counter;
  logic [15:0] forward_position;

  // RESERVATIONS
  // A batch starts only when its worst-case count of egress queue entries and of job
  // generator entries is free, so it never waits inside. A config flit at the ingress head
  // waits for a batch boundary, and a wait inside a batch could not end. Keystream rows are
  // taken by each job in the job generator. The flits scheduled ahead of egress are bounded
  // too, so that a context's 7-bit in-flight count (these flits, up to 8 in GHASH and two
  // masks) and its count of MACs out never overflow.
  logic [7:0] flits_ahead;
  logic [4:0] segment_credits;
  logic [2:0] job_credits;
  logic [9:0] sequence_next;
  logic [6:0] new_flits;
  logic [2:0] new_segments;
  logic       take;

  assign new_flits = {1'b0, desc_flits} + 7'd1;
  assign new_segments = 3'd1 + 3'(({1'b0, desc_flits} + 7'd15) >> 4);
  assign take = !batch_valid && desc_valid && !cfg_request
                && flits_ahead + {1'b0, new_flits} <= FLITS_AHEAD
                && segment_credits >= {2'd0, new_segments}
                && job_credits >= new_segments;
  assign desc_pop = take;

  // STAGE A
  logic [3:0] a_ld;
  logic [6:0] a_remain;
  logic [9:0] a_row;
  logic [2:0] a_segments;
  logic       a_restart;
  logic       a_present;
  logic       a_set;
  logic [4:0] a_ctx_active;
  logic [4:0] a_ctx_pending;
  logic       a_active_ok;
  logic       a_switch;
  logic       a_swap;
  logic       a_wait;
  logic       a_discard;
  logic [4:0] a_ctx;
  logic       a_switch_check;
  logic       a_release;
  logic       pipe_free;
  logic       data_issue;
  logic       key_issue;
  logic       key_open;
  logic       key_from_prep;
  logic [4:0] key_request_ctx;
  logic       c_done;
  logic       c_clear;

  assign a_ld = batch_valid ? batch_ld : desc_ld;
  assign a_remain = batch_valid ? batch_remain : new_flits;
  assign a_row = batch_valid ? batch_row : sequence_next;
  assign a_segments = batch_valid ? batch_segments : new_segments;
  assign a_restart = batch_valid && batch_restart;
  assign a_present = batch_valid ? !batch_busy : take;

  assign a_set = ld_active[a_ld];
  assign a_ctx_active = {a_set, a_ld};
  assign a_ctx_pending = {!a_set, a_ld};
  assign a_active_ok = ctx_valid[a_ctx_active] && !ctx_exhausted[a_ctx_active];
  assign a_switch = ld_switch[a_ld];
  assign a_swap = a_switch && (a_restart || !a_active_ok);
  assign a_wait = a_swap && !ctx_ready[a_ctx_pending];
  assign a_discard = !a_active_ok && !a_switch;
  assign a_ctx = a_swap ? a_ctx_pending : a_ctx_active;
  assign a_switch_check = a_switch && !a_swap;

  // A segment that surely ends its batch frees the batch register at once, so the next
  // batch can follow two cycles later. Otherwise the next segment waits for stage C.
  assign a_release = a_discard || (a_remain == 7'd1 && !a_switch_check);

  assign pipe_free = !b_valid && (!c_valid || c_clear) && !cfg_active;
  assign data_issue = a_present && pipe_free && !a_wait && !(key_open && prep_valid);

  // Hash key and mask jobs take stage A one at a time. A preparation's jobs go ahead of
  // segments, and masks take the slots that no segment wants.
  logic [4:0] mask_ctx;

  always_comb begin
    mask_ctx = '0;
    for (int c = 31; c >= 0; c--) begin
      if (mask_due[c]) begin
        mask_ctx = 5'(c);
      end
    end
  end

  assign key_from_prep = prep_valid;
  assign key_request_ctx = key_from_prep ? prep_ctx : mask_ctx;
  assign key_open = pipe_free && !cfg_request && !key_busy && !(c_valid && c_kind == KIND_KEY);
  assign key_issue = key_open && (prep_valid || (mask_due != 32'd0 && !data_issue));

  assign swap = data_issue && a_swap;
  assign swap_ld = a_ld;

  // STAGE C
  logic        forward_hit;
  logic [15:0] position_in;
  logic [63:0] counter_in;
  logic        at_max;
  logic        ends;
  logic [6:0]  to_end;
  logic [6:0]  flits;
  logic [15:0] position_out;
  logic [63:0] counter_next;
  logic [63:0] counter_out;
  logic        drop;
  logic        exhausted_now;
  logic        encrypt;
  logic        discard_out;
  logic        batch_last;
  logic [2:0]  segments_left;

  assign forward_hit = forward_valid && forward_ctx == c_ctx && !c_key_prep;
  assign position_in = forward_hit ? forward_position : ctr_read_data[15:0];
  assign counter_in = forward_hit ? forward_counter : c_counter;
  assign at_max = &counter_in;
  assign ends = c_whole || position_in >= c_threshold;
  assign to_end = 7'(c_length - position_in);
  assign flits = ends ? to_end : c_remain;
  assign position_out = ends ? 16'd0 : position_in + {9'd0, c_remain};
  assign counter_next = counter_in + 64'd1;
  assign counter_out = ends && !at_max ? counter_next : counter_in;

  assign drop = c_kind == KIND_DATA && c_switch_check && position_in == 16'd0;
  assign exhausted_now = ctx_exhausted[c_ctx];
  assign encrypt = c_kind == KIND_DATA && !drop && !exhausted_now;
  assign discard_out = c_kind == KIND_DISCARD || (c_kind == KIND_DATA && !drop && exhausted_now);
  assign c_done = c_valid && (!encrypt || seg_accept);

  // Stage A may follow a completing segment in the same cycle, except one that checks a
  // switch: its drop depends on the position just read, which is too late for the stage A
  // read addresses, so stage A waits a cycle behind it.
  assign c_clear = c_valid && !c_switch_check && (c_kind != KIND_DATA || exhausted_now || seg_accept);
  assign batch_last = discard_out || !c_owns || !ends || position_in == c_threshold;
  assign segments_left = c_segments - 3'd1;

  // TAG MASK COUNTER
  // With counter c, u MACs out and w masks wanted, the oldest epoch without a mask is
  // c + 2 - u - w. Once the set is exhausted the counter stays at 2^64 - 1 instead of
  // passing it, so one is added back. The same adder steps a preparation to its second mask.
  logic [4:0]  key_step;         // -15 to 3
  logic [63:0] key_counter;

  assign key_step = c_key_prep ? 5'(c_key_second)
                               : 5'd2 + 5'(ctx_exhausted[c_ctx]) - {1'b0, macs_out[c_ctx]} - {3'd0, masks_wanted[c_ctx]};
  assign key_counter = counter_in + {{59{key_step[4]}}, key_step};

  // JOB GENERATOR
  assign job_key = key_read_data;
  assign job_fixed = c_fixed;
  assign job_counter = c_kind == KIND_KEY ? key_counter : counter_in;
  assign seg_load = c_done && encrypt;
  assign seg_block = {position_in, 2'b10};
  assign seg_sequence = c_row;
  assign seg_flits = flits;
  assign key_load = c_valid && c_kind == KIND_KEY;
  assign key_mask = c_key_mask;
  assign key_ctx = c_ctx;
  assign key_parity = job_counter[0];
  assign key_prep = c_key_prep;
  assign key_length = c_length;

  // EGRESS QUEUE ENTRY
  // The segment queue lies in the band, so its entry leaves from a register. The credits count
  // the entry from stage C on, so the queue cannot overflow.
  logic push_now;

  assign push_now = c_done && (encrypt || discard_out);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      segment_push <= 1'b0;
    end else begin
      segment_push <= push_now;
    end
  end

  always_ff @(posedge clk) begin
    segment_discard <= discard_out;
    segment_exhausted <= c_kind == KIND_DATA || c_exhausted;
    segment_ctx <= c_ctx;
    segment_last_index <= ends && !discard_out ? c_end_index - position_in[5:0] : 6'(c_remain - 7'd1);
    segment_first <= position_in == 16'd0;
    segment_last <= ends;
    segment_set_start <= c_set_start;
    segment_batch_last <= batch_last;
    segment_counter <= counter_in;
  end

  // FLAGS
  assign scheduled = c_done && encrypt;
  assign scheduled_ctx = c_ctx;
  assign scheduled_flits = flits;
  assign scheduled_exhaust = ends && at_max;
  assign scheduled_end = ends;

  assign cfg_drained = !batch_valid && !b_valid && !c_valid && !d_valid && !p_valid;

  // KEY REQUESTS
  assign prep_take = b_valid && b_kind == KIND_KEY && b_key_prep;
  assign mask_take = c_valid && c_kind == KIND_KEY && !c_key_prep;

  // MEMORY PORTS
  // Stage A reads the parameter row and the counter, stage B the key and the position.
  always_comb begin
    key_read_en = 1'b0;
    key_write_en = 1'b0;
    key_address = {1'b1, a_ctx};
    key_write_data = cfg_key_data;
    ctr_read_en = 1'b0;
    ctr_read_address = {1'b0, a_ctx};
    if (cfg_active) begin
      key_read_en = cfg_key_read;
      key_write_en = cfg_key_write;
      key_address = cfg_key_address;
      ctr_read_en = cfg_ctr_read;
      ctr_read_address = cfg_ctr_read_address;
    end else if (b_valid) begin
      key_read_en = b_kind != KIND_DISCARD;
      key_address = {1'b0, b_ctx};
      ctr_read_en = b_kind == KIND_DATA;
      ctr_read_address = {1'b1, b_ctx};
    end else if (data_issue) begin
      key_read_en = !a_discard;
      ctr_read_en = !a_discard;
    end else if (key_issue) begin
      key_read_en = 1'b1;
      key_address = {1'b1, key_request_ctx};
      ctr_read_en = !key_from_prep;
      ctr_read_address = {1'b0, key_request_ctx};
    end
  end

  always_comb begin
    ctr_write_en = 1'b0;
    ctr_write_address = {1'b0, d_ctx};
    ctr_write_data = d_counter;
    if (cfg_active) begin
      ctr_write_en = cfg_ctr_write;
      ctr_write_address = cfg_ctr_write_address;
      ctr_write_data = cfg_ctr_write_data;
    end else if (d_valid) begin
      ctr_write_en = 1'b1;
    end else if (p_valid) begin
      ctr_write_en = 1'b1;
      ctr_write_address = {1'b1, p_ctx};
      ctr_write_data = {48'd0, p_position};
    end
  end

  // PIPELINE REGISTERS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      b_valid <= 1'b0;
      c_valid <= 1'b0;
      d_valid <= 1'b0;
      p_valid <= 1'b0;
    end else begin
      b_valid <= data_issue || key_issue;
      if (b_valid) begin
        c_valid <= 1'b1;
      end else if (c_done) begin
        c_valid <= 1'b0;
      end
      d_valid <= c_done && encrypt;
      p_valid <= d_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (data_issue) begin
      b_kind <= a_discard ? KIND_DISCARD : KIND_DATA;
      b_ctx <= a_ctx;
      b_remain <= a_remain;
      b_row <= a_row;
      b_segments <= a_segments;
      b_owns <= !a_release;
      b_switch_check <= a_switch_check;
      b_set_start <= a_swap;
      b_exhausted <= ctx_valid[a_ctx_active];
      b_key_prep <= 1'b0;
    end else if (key_issue) begin
      b_kind <= KIND_KEY;
      b_ctx <= key_request_ctx;
      b_key_prep <= key_from_prep;
      b_owns <= 1'b0;
      b_switch_check <= 1'b0;
      b_set_start <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (b_valid) begin
      c_kind <= b_kind;
      c_ctx <= b_ctx;
      c_remain <= b_remain;
      c_row <= b_row;
      c_segments <= b_segments;
      c_owns <= b_owns;
      c_switch_check <= b_switch_check;
      c_set_start <= b_set_start;
      c_exhausted <= b_exhausted;
      c_key_prep <= b_key_prep;
      c_key_mask <= !b_key_prep || prep_jobs != 2'd3;
      c_counter <= b_kind == KIND_KEY && b_key_prep ? prep_counter : ctr_read_data;
      c_key_second <= prep_jobs == 2'd1;
      c_fixed <= key_read_data[31:0];
      c_length <= key_read_data[47:32];
      c_whole <= {9'd0, b_remain} >= key_read_data[47:32];
      c_threshold <= key_read_data[47:32] - {9'd0, b_remain};
      c_end_index <= key_read_data[37:32] - 6'd1;
      c_row_end <= b_row + key_read_data[41:32];
    end
  end

  always_ff @(posedge clk) begin
    if (c_done && encrypt) begin
      d_ctx <= c_ctx;
      d_counter <= counter_out;
      d_position <= position_out;
    end
    if (d_valid) begin
      p_ctx <= d_ctx;
      p_position <= d_position;
    end
  end

  // FORWARDING
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      forward_valid <= 1'b0;
    end else if (cfg_clear_forward) begin
      forward_valid <= 1'b0;
    end else if (c_done && encrypt) begin
      forward_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (c_done && encrypt) begin
      forward_ctx <= c_ctx;
      forward_counter <= counter_out;
      forward_position <= position_out;
    end
  end

  // BATCH REGISTER UPDATE
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      batch_valid <= 1'b0;
      batch_busy <= 1'b0;
      batch_restart <= 1'b0;
    end else if (take) begin
      batch_valid <= !(data_issue && a_release);
      batch_busy <= data_issue;
      batch_restart <= 1'b0;
    end else if (data_issue) begin
      batch_valid <= !a_release;
      batch_busy <= !a_release;
      batch_restart <= 1'b0;
    end else if (c_done && c_owns && drop) begin
      batch_busy <= 1'b0;
      batch_restart <= 1'b1;
    end else if (c_done && c_owns) begin
      batch_valid <= !batch_last;
      batch_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      batch_ld <= desc_ld;
      batch_remain <= new_flits;
      batch_row <= sequence_next;
      batch_segments <= new_segments;
    end else if (c_done && c_owns && !drop) begin
      batch_remain <= c_remain - flits;
      batch_row <= ends ? c_row_end - position_in[9:0] : c_row + 10'(c_remain);
      batch_segments <= segments_left;
    end
  end

  // COUNTS
  // The unused entries of a finished batch return through a late select, so the sum of the
  // early terms does not wait for stage C.
  logic [4:0] credits_kept;
  logic       batch_step;       // a batch's last segment left stage C in the last cycle
  logic       entry_freed;
  logic [2:0] jobs_kept;

  // The egress side reports from the back end, so its reports are registered again here and
  // count two cycles after the flit left.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      row_freed <= 1'b0;
      entry_freed <= 1'b0;
    end else begin
      row_freed <= flit_retired;
      entry_freed <= segment_retired;
    end
  end

  assign credits_kept = segment_credits - (take ? {2'd0, new_segments} : 5'd0) + 5'(entry_freed);

  // A discarded segment needs no job, so its job entry returns at once.
  assign jobs_kept = job_credits - (take ? new_segments : 3'd0) + 3'(seg_done) + 3'(push_now && discard_out);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      flits_ahead <= '0;
      segment_credits <= SEGMENT_ENTRIES;
      job_credits <= JOB_ENTRIES;
      sequence_next <= '0;
      batches_done <= '0;
      batch_step <= 1'b0;
    end else begin
      flits_ahead <= flits_ahead + (take ? {1'b0, new_flits} : 8'd0) - 8'(row_freed);
      segment_credits <= push_now && batch_last ? credits_kept + {2'd0, segments_left} : credits_kept;
      job_credits <= push_now && batch_last ? jobs_kept + segments_left : jobs_kept;
      if (take) begin
        sequence_next <= sequence_next + 10'(new_flits);
      end
      // A config reads the count two cycles after stage C at the earliest, so it steps a cycle
      // late and stage C's result drives one flop instead of the 32-bit enable.
      batch_step <= push_now && batch_last;
      if (batch_step) begin
        batches_done <= batches_done + 32'd1;
      end
    end
  end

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

  one_key_store_use: assert property (@(posedge clk) disable iff (!reset_n || !reset_seen) !(b_valid && (data_issue || key_issue)));
  no_stall_with_b: assert property (@(posedge clk) disable iff (!reset_n || !reset_seen) !(b_valid && c_valid && !c_done));
  config_quiet: assert property (@(posedge clk) disable iff (!reset_n || !reset_seen) !(cfg_active && !cfg_drained));
  position_in_epoch: assert property (@(posedge clk) disable iff (!reset_n || !reset_seen) !(c_valid && encrypt && position_in >= c_length));
  count_before_config: assert property (@(posedge clk) disable iff (!reset_n || !reset_seen) !(batch_step && cfg_active));
  flits_ahead_bound: assert property (@(posedge clk) disable iff (!reset_n || !reset_seen) flits_ahead <= FLITS_AHEAD);
  job_credit_bound: assert property (@(posedge clk) disable iff (!reset_n || !reset_seen) job_credits <= JOB_ENTRIES);
  no_job_stall: assert property (@(posedge clk) disable iff (!reset_n || !reset_seen) !(c_valid && encrypt && !seg_accept));
`endif

endmodule
