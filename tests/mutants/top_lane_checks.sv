module top_lane_contract_check (
  input  logic         clk,
  input  logic         reset_n,
  input  logic [255:0] job_key,
  input  logic [31:0]  job_fixed,
  input  logic [63:0]  job_counter,
  input  logic         seg_load,
  input  logic [17:0]  seg_block,
  input  logic [9:0]   seg_sequence,
  input  logic [6:0]   seg_flits,
  input  logic         row_freed,
  input  logic         key_load,
  input  logic         key_mask,
  input  logic [4:0]   key_ctx,
  input  logic         key_parity,
  input  logic         key_prep,
  input  logic [15:0]  key_length,
  input  logic         hk_credit,
  input  logic         length_pop,
  input  logic         job_credit
);

  // Connected as in biotite_ide, from the synchronized reset to lane 0's pins. The scheduler's
  // outputs, GHASH's key credits and lane 0's credits are free inputs.
  logic         band_reset_n;
  logic         beat_valid;
  logic         beat_first;
  logic [199:0] beat_data;
  logic         bc_valid;
  logic         bc_first;

  reset_stage u_band_reset (
    .clk         (clk),
    .reset_in_n  (reset_n),
    .reset_out_n (band_reset_n)
  );

  job_generator u_job_generator (
    .clk          (clk),
    .reset_n      (band_reset_n),
    .scan_en      (1'b0),
    .job_key      (job_key),
    .job_fixed    (job_fixed),
    .job_counter  (job_counter),
    .seg_load     (seg_load),
    .seg_block    (seg_block),
    .seg_sequence (seg_sequence),
    .seg_flits    (seg_flits),
    .seg_accept   (),
    .seg_done     (),
    .row_freed    (row_freed),
    .key_load     (key_load),
    .key_mask     (key_mask),
    .key_ctx      (key_ctx),
    .key_parity   (key_parity),
    .key_prep     (key_prep),
    .key_length   (key_length),
    .key_busy     (),
    .job_credit   (job_credit),
    .bc_valid     (beat_valid),
    .bc_first     (beat_first),
    .bc_data      (beat_data),
    .hk_credit    (hk_credit),
    .length_pop   (length_pop),
    .length_head  ()
  );

  band_broadcast u_band_broadcast (
    .clk        (clk),
    .reset_n    (band_reset_n),
    .scan_en    (1'b0),
    .beat_valid (beat_valid),
    .beat_first (beat_first),
    .beat_data  (beat_data),
    .bc_valid   (bc_valid),
    .bc_first   (bc_first),
    .bc_data    ()
  );

  // The generator may issue on a credit in the cycle it arrives, and the job then passes the
  // generator's beat register and the band register, so its first beat is at the lane's pins
  // two cycles after the credit at the earliest.
  lane_contract #(
    .CREDIT_DELAY (2),
    .CHECK_SENDER (1'b1)
  ) u_contract (
    .clk        (clk),
    .rst_n      (reset_n),
    .bc_valid   (bc_valid),
    .bc_first   (bc_first),
    .job_credit (job_credit)
  );

endmodule

module top_input_valid_check (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         bc_valid,
  input  logic         bc_first,
  input  logic [199:0] bc_data
);

  logic job_credit;

  cipher_lane u_lane0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .lane_id    (2'd0),
    .bc_valid   (bc_valid),
    .bc_first   (bc_first),
    .bc_data    (bc_data),
    .job_credit (job_credit),
    .ks_valid   (),
    .ks_last    (),
    .ks_data    (),
    .ks_tag     (),
    .scan_en    (1'b0),
    .scan_in    (6'd0),
    .scan_out   ()
  );

  // The top's own credit loop, as top_lane_contract proves it.
  lane_contract #(
    .CREDIT_DELAY (2)
  ) u_contract (
    .clk        (clk),
    .rst_n      (rst_n),
    .bc_valid   (bc_valid),
    .bc_first   (bc_first),
    .job_credit (job_credit)
  );

  // SHADOW QUEUE
  // The mutant queue runs beside lane 0's own on the same inputs. Its ports are packed,
  // entry 0 in the upper half.
  logic         ready_next;
  logic         head_next;
  logic [255:0] shadow_state;
  logic [511:0] shadow_key;
  logic [31:0]  shadow_tag;
  logic [1:0]   shadow_valid;
  logic         shadow_read;
  logic         shadow_write;
  logic         shadow_held;

  lane_input_queue_mutant u_shadow (
    .clk         (clk),
    .reset_n     (u_lane0.reset_n),
    .scan_en     (1'b0),
    .lane_id     (u_lane0.lane_number),
    .beat_valid  (u_lane0.beat_valid),
    .beat_first  (u_lane0.beat_first),
    .beat_data   (u_lane0.beat_data),
    .take        (|u_lane0.take),
    .ready_next  (ready_next),
    .head_next   (head_next),
    .entry_state (shadow_state),
    .entry_key   (shadow_key),
    .entry_tag   (shadow_tag),
    .entry_valid (shadow_valid),
    .read_index  (shadow_read),
    .write_index (shadow_write),
    .first_held  (shadow_held)
  );

  logic [127:0] entry_state [2];
  logic [255:0] entry_key [2];
  logic [15:0]  entry_tag [2];
  logic [1:0]   entry_read;

  assign entry_state = '{shadow_state[255:128], shadow_state[127:0]};
  assign entry_key = '{shadow_key[511:256], shadow_key[255:0]};
  assign entry_tag = '{shadow_tag[31:16], shadow_tag[15:0]};

  // The ring reads an entry only through the entry mux of units 0 and 2, and registers
  // ready_next and head_next only into flops that reset_n clears.
  assign entry_read = u_lane0.g_unit[0].g_entry.take_entry | u_lane0.g_unit[2].g_entry.take_entry;

  always_comb begin
    if (u_lane0.reset_n) begin
      assert (ready_next == u_lane0.queue_ready_next);
      assert (head_next == u_lane0.queue_head_next);
    end
    for (int e = 0; e < 2; e++) begin
      if (entry_read[e]) begin
        assert (entry_state[e] == u_lane0.entry_state[e]);
        assert (entry_key[e] == u_lane0.entry_key[e]);
        assert (entry_tag[e] == u_lane0.entry_tag[e]);
      end
    end
  end

  // INDUCTION INVARIANTS
  // k-induction takes each of these as given in the cycles before the one it proves, and
  // proves it along with the checks above.
  logic       queue_read;
  logic [1:0] queue_valid;
  logic       queue_write;
  logic [3:0] credit_tokens;
  logic [3:0] lane_jobs;

  assign queue_read = u_lane0.u_input_queue.read_index;
  assign queue_valid = u_lane0.u_input_queue.entry_valid;
  assign queue_write = u_lane0.u_input_queue.write_index;

  // A credit is with the sender, on its way back through the delay, or held by a job between
  // the sender's pins and the lane's credit flop.
  assign credit_tokens = 4'(u_contract.credits)
                         + 4'(u_contract.credit_history[1])
                         + 4'(u_contract.credit_history[2])
                         + 4'(u_contract.outstanding);
  assign lane_jobs = 4'(u_lane0.beat_valid && u_lane0.beat_first)
                     + 4'(u_lane0.beat_valid && !u_lane0.beat_first)
                     + 4'(queue_valid[0])
                     + 4'(queue_valid[1])
                     + 4'(job_credit);

  always_comb begin
    // Shadow state
    assert (shadow_state == {u_lane0.entry_state[0], u_lane0.entry_state[1]});
    assert (shadow_key == {u_lane0.entry_key[0], u_lane0.entry_key[1]});
    assert (shadow_tag == {u_lane0.entry_tag[0], u_lane0.entry_tag[1]});
    assert (shadow_read == queue_read);
    assert (shadow_write == queue_write);
    assert (shadow_held == u_lane0.u_input_queue.first_held);
    assert (shadow_valid[1] == queue_valid[1]);
    if (!queue_read) begin
      assert (shadow_valid[0] == queue_valid[0]);
    end

    // Credit count
    if (u_contract.started) begin
      assert (credit_tokens == 4'd2);
    end

    if (u_lane0.reset_n) begin
      // Jobs in the lane
      assert (4'(u_contract.outstanding) == lane_jobs);

      // Queue order
      if (!queue_valid[queue_read]) begin
        assert (!queue_valid[!queue_read]);
        assert (queue_write == queue_read);
      end else if (!queue_valid[!queue_read]) begin
        assert (queue_write != queue_read);
      end else begin
        assert (queue_write == queue_read);
      end
    end
  end

endmodule
