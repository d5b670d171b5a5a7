// Context and LD state flags, all held in flops and cleared by reset.
module context_flags (
  input  logic        clk,
  input  logic        reset_n,

  // SCHEDULER
  input  logic        swap,             // the pending set of swap_ld becomes active
  input  logic [3:0]  swap_ld,
  input  logic        scheduled,        // an encrypted segment left stage C
  input  logic [4:0]  scheduled_ctx,
  input  logic [6:0]  scheduled_flits,
  input  logic        scheduled_exhaust,
  input  logic        scheduled_end,    // and it ends an epoch
  input  logic        mask_served,      // a mask job of mask_served_ctx leaves stage C
  input  logic [4:0]  mask_served_ctx,

  // CONFIGURATION
  input  logic        prepare,          // a preparation starts for prepare_ctx
  input  logic [4:0]  prepare_ctx,
  input  logic        install,          // with prepare: valid set, used and exhausted cleared
  input  logic        seed,             // with prepare: exhausted cleared
  input  logic        switch_arm,
  input  logic [3:0]  switch_ld,

  // GHASH
  input  logic        done_valid,
  input  logic [4:0]  done_ctx,
  input  logic        kd_valid,
  input  logic [4:0]  kd_ctx,
  input  logic        kd_kind,
  input  logic        kd_parity,
  input  logic        kd_prep,

  // MAC RETURN
  input  logic        mac_return,
  input  logic [4:0]  mac_return_ctx,
  input  logic        mac_return_parity,
  input  logic        mac_return_refill,  // the epoch two later needs its mask

  // STATE
  output logic [31:0] ctx_valid,
  output logic [31:0] ctx_ready,
  output logic [31:0] ctx_used,
  output logic [31:0] ctx_exhausted,
  output logic [31:0] ctx_idle,         // nothing in flight
  output logic [31:0] mask_ready_even,
  output logic [31:0] mask_ready_odd,
  output logic [31:0] mask_due,
  output logic [3:0]  macs_out [32],    // epochs closed at the scheduler whose MAC is not back
  output logic [1:0]  masks_wanted [32],
  output logic [15:0] ld_active,
  output logic [15:0] ld_switch
);

  // STAGE C RESULT
  // The counts and flags that a segment changes are updated from this register, a cycle after
  // stage C, to keep the counter advance out of their paths. A config reads them two cycles
  // after stage C at the earliest, and stage A sees a new exhausted flag through the bypass.
  logic       update_segment;     // an encrypted segment left stage C in the last cycle
  logic       update_mask;        // a mask job did
  logic [4:0] update_ctx;
  logic [6:0] update_flits;
  logic       update_exhaust;
  logic       update_end;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      update_segment <= 1'b0;
      update_mask <= 1'b0;
    end else begin
      update_segment <= scheduled;
      update_mask <= mask_served;
    end
  end

  // The context is reset too: a decoder shifting a zero enable by an unknown context would
  // otherwise read as unknown in a four-state simulation after reset.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      update_ctx <= 5'd0;
    end else if (scheduled || mask_served) begin
      update_ctx <= scheduled ? scheduled_ctx : mask_served_ctx;
    end
  end

  always_ff @(posedge clk) begin
    if (scheduled || mask_served) begin
      update_flits <= scheduled ? scheduled_flits : 7'd1;
      update_exhaust <= scheduled_exhaust;
      update_end <= scheduled_end;
    end
  end

  // DECODERS
  // MAC RETURNS
  // The MAC queue is in the back end, so its returns are registered again on arrival. A return
  // counts two cycles after the MAC reached the queue.
  logic       returned;
  logic [4:0] returned_ctx;
  logic       returned_parity;
  logic       returned_refill;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      returned <= 1'b0;
    end else begin
      returned <= mac_return;
    end
  end

  always_ff @(posedge clk) begin
    returned_ctx <= mac_return_ctx;
    returned_parity <= mac_return_parity;
    returned_refill <= mac_return_refill;
  end

  logic [31:0] sched_select;
  logic [31:0] prep_select;
  logic [31:0] done_select;
  logic [31:0] kd_select;
  logic [31:0] mac_select;
  logic [31:0] served_select;
  logic [31:0] update_select;

  assign sched_select = 32'(update_segment) << update_ctx;
  assign prep_select = 32'(prepare) << prepare_ctx;
  assign done_select = 32'(done_valid) << done_ctx;
  assign kd_select = 32'(kd_valid) << kd_ctx;
  assign mac_select = 32'(returned) << returned_ctx;
  assign served_select = 32'(mask_served) << mask_served_ctx;
  assign update_select = 32'(update_segment || update_mask) << update_ctx;

  // IN-FLIGHT COUNTS
  // Stage C passes one segment or one mask job a cycle, so the addition is done once and shared.
  logic [6:0] inflight_count [32];
  logic [6:0] sched_base;
  logic [6:0] sched_sum;

  always_comb begin
    sched_base = '0;
    for (int c = 0; c < 32; c++) begin
      sched_base = sched_base | (inflight_count[c] & {7{update_select[c]}});
    end
  end

  assign sched_sum = sched_base + update_flits;

`ifndef SYNTHESIS
  inflight_bound: assert property (@(posedge clk) disable iff (!reset_n) !((update_segment || update_mask) && sched_sum < sched_base));
`endif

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

  no_update_at_prepare: assert property (@(posedge clk) disable iff (!reset_n || !reset_seen) !(prepare && (update_segment || update_mask)));
`endif

  // PER CONTEXT
  for (genvar c = 0; c < 32; c++) begin : g_ctx
    logic       sched_hit;
    logic       prep_hit;
    logic       done_hit;
    logic       mask_stored;
    logic       prep_stored;
    logic       mac_hit;
    logic       valid_q;
    logic       used_q;
    logic       exhausted_q;
    logic       even_q;
    logic       odd_q;
    logic [1:0] prep_count;
    logic [6:0] inflight;
    logic [3:0] macs_q;
    logic [1:0] wanted_q;
    logic       served_hit;
    logic       update_hit;

    assign sched_hit = sched_select[c];
    assign prep_hit = prep_select[c];
    assign done_hit = done_select[c];
    assign mask_stored = kd_select[c] && kd_kind;
    assign prep_stored = kd_select[c] && kd_prep;
    assign mac_hit = mac_select[c];
    assign served_hit = served_select[c];
    assign update_hit = update_select[c];

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        valid_q <= 1'b0;
        used_q <= 1'b0;
        exhausted_q <= 1'b0;
        prep_count <= '0;
        inflight <= '0;
        macs_q <= '0;
        wanted_q <= '0;
        even_q <= 1'b0;
        odd_q <= 1'b0;
      end else begin
        if (prep_hit && install) begin
          valid_q <= 1'b1;
        end

        if (prep_hit && install) begin
          used_q <= 1'b0;
        end else if (sched_hit) begin
          used_q <= 1'b1;
        end

        if (prep_hit && (install || seed)) begin
          exhausted_q <= 1'b0;
        end else if (sched_hit && update_exhaust) begin
          exhausted_q <= 1'b1;
        end

        if (prep_hit) begin
          prep_count <= 2'd3;
        end else if (prep_stored) begin
          prep_count <= prep_count - 2'd1;
        end

        // Preparation masks are counted by prep_count, the later ones by inflight.
        inflight <= (update_hit ? sched_sum : inflight) - 7'(done_hit) - 7'(mask_stored && !kd_prep);

        // A preparation makes the masks of the first two epochs. Later, each returned MAC
        // frees its slot for the epoch two after it, which is the oldest epoch without a mask.
        if (prep_hit) begin
          macs_q <= '0;
          wanted_q <= '0;
        end else begin
          macs_q <= macs_q + 4'(sched_hit && update_end) - 4'(mac_hit);
          wanted_q <= wanted_q + 2'(mac_hit && returned_refill) - 2'(served_hit);
        end

        if (prep_hit) begin
          even_q <= 1'b0;
          odd_q <= 1'b0;
        end else begin
          if (mask_stored && !kd_parity) begin
            even_q <= 1'b1;
          end else if (mac_hit && !returned_parity) begin
            even_q <= 1'b0;
          end
          if (mask_stored && kd_parity) begin
            odd_q <= 1'b1;
          end else if (mac_hit && returned_parity) begin
            odd_q <= 1'b0;
          end
        end
      end
    end

    assign ctx_valid[c] = valid_q;
    assign ctx_used[c] = used_q;
    assign ctx_exhausted[c] = exhausted_q || (sched_hit && update_exhaust);
    assign mask_ready_even[c] = even_q;
    assign mask_ready_odd[c] = odd_q;
    assign ctx_ready[c] = valid_q && prep_count == 2'd0;
    assign ctx_idle[c] = inflight == 7'd0;
    assign inflight_count[c] = inflight;
    assign mask_due[c] = wanted_q != 2'd0;
    assign macs_out[c] = macs_q;
    assign masks_wanted[c] = wanted_q;

`ifndef SYNTHESIS
    mac_count_bound: assert property (@(posedge clk) disable iff (!reset_n || !reset_seen) !(macs_q == 4'd15 && sched_hit && update_end));
    two_slots: assert property (@(posedge clk) disable iff (!reset_n || !reset_seen) !(wanted_q == 2'd2 && mac_hit && returned_refill));
    no_stray_store: assert property (@(posedge clk) disable iff (!reset_n || !reset_seen) !(prep_stored && prep_count == 2'd0));
    no_negative_inflight: assert property (@(posedge clk) disable iff (!reset_n || !reset_seen) !(inflight == 7'd0 && !update_hit && (done_hit || (mask_stored && !kd_prep))));
`endif
  end

  // PER LD
  for (genvar l = 0; l < 16; l++) begin : g_ld
    logic active_q;
    logic switch_q;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        active_q <= 1'b0;
        switch_q <= 1'b0;
      end else begin
        if (swap && swap_ld == 4'(l)) begin
          active_q <= !active_q;
        end
        if (swap && swap_ld == 4'(l)) begin
          switch_q <= 1'b0;
        end else if (switch_arm && switch_ld == 4'(l)) begin
          switch_q <= 1'b1;
        end
      end
    end

    assign ld_active[l] = active_q;
    assign ld_switch[l] = switch_q;
  end

endmodule
