// Turns segments, hash keys and tag masks into lane jobs and sends them as two broadcast beats.
module job_generator (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  // JOB SOURCE, shared by both loads
  input  logic [255:0] job_key,
  input  logic [31:0]  job_fixed,
  input  logic [63:0]  job_counter,

  // DATA SEGMENT
  input  logic         seg_load,
  input  logic [17:0]  seg_block,      // block counter of its first flit, 2 + 4 * position
  input  logic [9:0]   seg_sequence,   // flit sequence number of its first flit
  input  logic [6:0]   seg_flits,
  output logic         seg_accept,     // a segment can load this cycle
  output logic         seg_done,       // a segment's last job was issued
  input  logic         row_freed,      // a data flit left egress, so its row is free

  // HASH KEY OR TAG MASK
  input  logic         key_load,
  input  logic         key_mask,
  input  logic [4:0]   key_ctx,
  input  logic         key_parity,
  input  logic         key_prep,
  input  logic [15:0]  key_length,
  output logic         key_busy,

  // BROADCAST
  input  logic         job_credit,
  output logic         bc_valid,
  output logic         bc_first,
  output logic [199:0] bc_data,

  // GHASH KEY QUEUE
  input  logic         hk_credit,
  input  logic         length_pop,
  output logic [15:0]  length_head
);

  // SEGMENT QUEUE
  // The scheduler reserves an entry for every segment of a batch before the batch starts, so
  // it never waits inside a batch for a job that waits for a keystream row. A config flit at
  // the ingress head waits for a batch boundary, and rows free only as flits leave egress.
  localparam int QUEUE_DEPTH = 4;

  logic         data_valid;
  logic         data_finish;
  logic         data_open;        // the data register can load this cycle
  logic         load_queue;
  logic         load_direct;
  logic         queue_push;
  logic [2:0]   queue_count;
  logic [1:0]   queue_write;
  logic [1:0]   queue_read;
  logic [QUEUE_DEPTH-1:0] entry_load;
  logic [255:0] entry_key [QUEUE_DEPTH];
  logic [31:0]  entry_fixed [QUEUE_DEPTH];
  logic [63:0]  entry_counter [QUEUE_DEPTH];
  logic [17:0]  entry_block [QUEUE_DEPTH];
  logic [9:0]   entry_sequence [QUEUE_DEPTH];
  logic [6:0]   entry_flits [QUEUE_DEPTH];

  assign data_open = !data_valid || data_finish;
  assign load_queue = data_open && queue_count != 3'd0;
  assign load_direct = data_open && queue_count == 3'd0 && seg_load;
  assign queue_push = seg_load && !load_direct;
  assign seg_accept = queue_count != 3'(QUEUE_DEPTH);
  assign entry_load = QUEUE_DEPTH'(queue_push) << queue_write;

  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_entry
    logic         entry_clk;
    logic [255:0] key_q;
    logic [31:0]  fixed_q;
    logic [63:0]  counter_q;
    logic [17:0]  block_q;
    logic [9:0]   sequence_q;
    logic [6:0]   flits_q;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_load[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      key_q <= job_key;
      fixed_q <= job_fixed;
      counter_q <= job_counter;
      block_q <= seg_block;
      sequence_q <= seg_sequence;
      flits_q <= seg_flits;
    end

    assign entry_key[e] = key_q;
    assign entry_fixed[e] = fixed_q;
    assign entry_counter[e] = counter_q;
    assign entry_block[e] = block_q;
    assign entry_sequence[e] = sequence_q;
    assign entry_flits[e] = flits_q;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      queue_count <= '0;
      queue_write <= '0;
      queue_read <= '0;
    end else begin
      queue_count <= queue_count + 3'(queue_push) - 3'(load_queue);
      queue_write <= queue_write + 2'(queue_push);
      queue_read <= queue_read + 2'(load_queue);
    end
  end

  // DATA SEGMENT REGISTER
  logic [255:0] data_key;
  logic [31:0]  data_fixed;
  logic [63:0]  data_counter;
  logic [17:0]  data_block;
  logic [9:0]   data_sequence;
  logic [6:0]   data_left;
  logic         data_clk;

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (load_queue || load_direct),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_key <= load_queue ? entry_key[queue_read] : job_key;
    data_fixed <= load_queue ? entry_fixed[queue_read] : job_fixed;
    data_counter <= load_queue ? entry_counter[queue_read] : job_counter;
  end

  // KEYSTREAM ROWS
  // A data job waits until its row's last flit has left egress. The scheduler keeps at most 96
  // flits ahead of egress, so the sequence numbers never wrap.
  // A data job is urgent while its flit is fewer than 10 flits ahead of egress. Its keystream
  // takes about 24 cycles to land, so 10 flits (40 cycles at the sustained rate) leave room
  // for a mask or two before it.
  localparam logic [9:0] URGENT_ROWS = 10'd10;

  logic [9:0] rows_retired;
  logic       data_urgent;
  logic [9:0] rows_ahead;
  logic       row_ready;

  assign rows_ahead = data_sequence - rows_retired;
  assign row_ready = rows_ahead < 10'd64;
  assign data_urgent = rows_ahead < URGENT_ROWS;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rows_retired <= '0;
    end else begin
      rows_retired <= rows_retired + 10'(row_freed);
    end
  end

  // KEY JOB REGISTER
  logic         key_valid;
  logic [255:0] key_key;
  logic [31:0]  key_fixed;
  logic [63:0]  key_counter;
  logic         key_is_mask;
  logic [4:0]   key_context;
  logic         key_slot;
  logic         key_in_prep;
  logic [15:0]  key_epoch_length;
  logic         key_clk;

  clock_gate u_key_gate (
    .clk         (clk),
    .enable      (key_load),
    .test_enable (scan_en),
    .gated_clk   (key_clk)
  );

  always_ff @(posedge key_clk) begin
    key_key <= job_key;
    key_fixed <= job_fixed;
    key_counter <= job_counter;
    key_is_mask <= key_mask;
    key_context <= key_ctx;
    key_slot <= key_parity;
    key_in_prep <= key_prep;
    key_epoch_length <= key_length;
  end

  assign key_busy = key_valid;

  // ISSUE
  // An urgent data job goes first, so that the keystream keeps its lead. Otherwise a hash key
  // or tag mask goes first, so that masks and preparations get slots however far the
  // scheduler runs ahead. A credit returned in this cycle is used at once: with two credits
  // and a loop a cycle longer, the lanes take no more than one job every 4 cycles, which
  // leaves no slot for masks.
  logic       second;           // the second beat goes out this cycle
  logic       second_key;       // and it belongs to the key job
  logic [1:0] lane_credits;
  logic [2:0] key_credits;
  logic       lane_free;
  logic       data_ready;
  logic       key_ready;
  logic       key_first;
  logic       issue_data;
  logic       issue_key;
  logic       issue;

  assign lane_free = lane_credits != 2'd0 || job_credit;
  assign data_ready = data_valid && row_ready;
  assign key_ready = key_valid && key_credits != 3'd0;
  assign key_first = key_ready && (!data_ready || !data_urgent);
  assign issue_key = key_first && !second && lane_free;
  assign issue_data = data_ready && !key_first && !second && lane_free;
  assign issue = issue_data || issue_key;
  assign data_finish = second && !second_key && data_left == 7'd1;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      data_valid <= 1'b0;
      key_valid <= 1'b0;
      second <= 1'b0;
      second_key <= 1'b0;
      seg_done <= 1'b0;
      lane_credits <= 2'd2;
      key_credits <= 3'd4;
    end else begin
      if (load_queue || load_direct) begin
        data_valid <= 1'b1;
      end else if (data_finish) begin
        data_valid <= 1'b0;
      end
      if (key_load) begin
        key_valid <= 1'b1;
      end else if (second && second_key) begin
        key_valid <= 1'b0;
      end
      second <= issue;
      second_key <= issue_key;
      seg_done <= data_finish;
      lane_credits <= lane_credits + 2'(job_credit) - 2'(issue);
      key_credits <= key_credits + 3'(hk_credit) - 3'(issue_key);
    end
  end

  always_ff @(posedge clk) begin
    if (load_queue || load_direct) begin
      data_block <= load_queue ? entry_block[queue_read] : seg_block;
      data_sequence <= load_queue ? entry_sequence[queue_read] : seg_sequence;
      data_left <= load_queue ? entry_flits[queue_read] : seg_flits;
    end else if (second && !second_key) begin
      data_block <= data_block + 18'd4;
      data_sequence <= data_sequence + 10'd1;
      data_left <= data_left - 7'd1;
    end
  end

  // BEATS
  // A job word is {tag, counter block, key}; the first beat carries key[199:0].
  logic [15:0]  data_tag;
  logic [127:0] data_block_word;
  logic [15:0]  key_tag;
  logic [127:0] key_block_word;
  logic [199:0] beat;
  logic         beat_clk;

  assign data_tag = {10'd0, data_sequence[5:0]};
  assign data_block_word = {data_fixed, data_counter, 14'd0, data_block};
  assign key_tag = {1'b1, key_is_mask, 6'd0, key_in_prep, key_slot, 1'b0, key_context};
  assign key_block_word = key_is_mask ? {key_fixed, key_counter, 32'd1} : 128'd0;

  always_comb begin
    if (second && second_key) begin
      beat = {key_tag, key_block_word, key_key[255:200]};
    end else if (second) begin
      beat = {data_tag, data_block_word, data_key[255:200]};
    end else if (issue_key) begin
      beat = key_key[199:0];
    end else begin
      beat = data_key[199:0];
    end
  end

  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (issue || second),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    bc_data <= beat;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bc_valid <= 1'b0;
      bc_first <= 1'b0;
    end else begin
      bc_valid <= issue || second;
      bc_first <= issue;
    end
  end

  // EPOCH LENGTHS OF KEY JOBS IN THE LANES
  // Key results return in issue order, and a GHASH credit is held for each, so four entries do.
  logic [15:0] length_entry [4];
  logic [1:0]  length_write;
  logic [1:0]  length_read;

  always_ff @(posedge clk) begin
    if (issue_key) begin
      length_entry[length_write] <= key_epoch_length;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      length_write <= '0;
      length_read <= '0;
    end else begin
      length_write <= length_write + 2'(issue_key);
      length_read <= length_read + 2'(length_pop);
    end
  end

  assign length_head = length_entry[length_read];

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

  no_seg_overrun: assert property (@(posedge clk) disable iff (!reset_n || !reset_seen) !(seg_load && !seg_accept));
  no_key_overrun: assert property (@(posedge clk) disable iff (!reset_n || !reset_seen) !(key_load && key_valid));
  row_free_at_issue: assert property (@(posedge clk) disable iff (!reset_n || !reset_seen) !(issue_data && rows_ahead >= 10'd64));
  lane_credit_bound: assert property (@(posedge clk) disable iff (!reset_n || !reset_seen) !(job_credit && lane_credits == 2'd2));
`endif

endmodule
