module biotite_ide_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import ide_reference_pkg::*;
  import ide_scoreboard_pkg::*;
  import ide_stimulus_pkg::*;

  localparam int LEAD = 41;              // descriptor to first flit, cycles
  localparam int INGRESS_ENTRIES = 8;
  localparam int QUIET = 16;
  localparam int MAX_EGRESS_CREDITS = 31;
  localparam longint RUN_CYCLES = 40000;
  localparam longint SWEEP_CYCLES = 80000;
  localparam string ANSWER_FILES [3] = '{"tests/cases/fips197_aes256.txt", "tests/cases/gcm_aes256_vectors.txt",
                                          "tests/cases/epoch_vectors.txt"};

  logic         clk = 1'b0;
  logic         rst_n;
  logic         desc_valid;
  logic [3:0]   desc_ld;
  logic [5:0]   desc_flits;
  logic         desc_ready;
  logic         ing_valid;
  logic [543:0] ing_data;
  logic         ing_credit;
  logic         egr_valid;
  logic [543:0] egr_data;
  logic         egr_credit;
  logic         scan_en;
  logic [55:0]  scan_in;
  logic [55:0]  scan_out;

  biotite_ide dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .desc_valid (desc_valid),
    .desc_ld    (desc_ld),
    .desc_flits (desc_flits),
    .desc_ready (desc_ready),
    .ing_valid  (ing_valid),
    .ing_data   (ing_data),
    .ing_credit (ing_credit),
    .egr_valid  (egr_valid),
    .egr_data   (egr_data),
    .egr_credit (egr_credit),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // The functional constraints hold scan_en low by case analysis, so every functional run must too.
  functional_mode: assert property (@(posedge clk) scan_en == 1'b0);


  // CLOCK
  real period_ns;
  real high_ns;
  real low_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.943;
    high_ns = $rtoi(period_ns * 500.0) / 1000.0;
    low_ns = period_ns - high_ns;
    forever begin
      #(low_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  ide_scoreboard board;
  ide_stimulus stim;
  longint descriptor_cycle [$];         // transfer cycle of every batch since reset

  // ENGINE STATE
  // Gate-level runs fill uninitialised bench variables at random, so the engine waits for
  // this flag, which has an initial value, before it touches any state.
  bit engine_ready = 1'b0;
  longint cycle;
  bit in_reset;
  int reset_length;
  int reset_request;
  longint reset_fall;
  longint reset_rise;
  int reset_count;

  int descriptors_sent;
  longint last_descriptor_cycle;
  int batches_complete;

  int ingress_credits;
  longint ingress_returned;
  longint ingress_sent;
  int initial_credits;
  longint first_credit_cycle;
  bit credit_window_reported;
  bit ingress_hold;
  int ingress_rate;

  longint egress_given;
  longint egress_received;
  int egress_window;
  int egress_rate;
  bit egress_hold;
  longint egress_budget;

  int data_spacing;                      // least cycles from one data flit to the next, 0 for none
  longint last_data_cycle;
  int delayed_batch;                     // this batch's flits go first_flit_delay cycles after the lead
  int first_flit_delay;
  longint descriptor_stalls;             // cycles with a descriptor offered and desc_ready low
  longint lead_overruns;                 // first flits sent later than the lead
  int last_sent_batch;
  bit hold_idle_inputs;                  // idle data inputs keep their value instead of noise
  longint first_descriptor_after_reset;
  longint first_flit_after_reset;
  longint first_egress_credit_after_reset;
  longint run_limit;

  // Zero until the reset has acted, so no output is judged before it.
  function automatic bit outputs_judged();
    return cycle >= reset_fall + 4;
  endfunction


  // CYCLE ENGINE
  // Everything is sampled and driven at the falling edge. Outputs read here are those of the
  // current cycle, and inputs driven here are taken by the design at the next rising edge.
  always @(negedge clk) if (engine_ready) begin
    cycle++;

    // reset start and end
    if (!in_reset && reset_request > 0) begin
      in_reset = 1'b1;
      rst_n = 1'b0;
      reset_length = reset_request;
      reset_request = 0;
      reset_fall = cycle;
      reset_count++;
      stim.flush();
      descriptor_cycle.delete();
      board.reset();
    end else if (in_reset && cycle == reset_fall + reset_length) begin
      in_reset = 1'b0;
      rst_n = 1'b1;
      reset_rise = cycle;
    end
    if (in_reset) begin
      descriptors_sent = 0;
      batches_complete = 0;
      last_descriptor_cycle = -100;
      ingress_credits = 0;
      ingress_returned = 0;
      ingress_sent = 0;
      initial_credits = 0;
      first_credit_cycle = -1;
      credit_window_reported = 1'b0;
      egress_given = 0;
      egress_received = 0;
      first_descriptor_after_reset = -1;
      first_flit_after_reset = -1;
      first_egress_credit_after_reset = -1;
      last_sent_batch = -1;
      last_data_cycle = -100;
    end

    // outputs known once reset has acted
    if (outputs_judged()) begin
      if ($isunknown(desc_ready) || $isunknown(ing_credit) || $isunknown(egr_valid)) begin
        board.fail(cycle, $sformatf("unknown control output: desc_ready %b ing_credit %b egr_valid %b",
                                    desc_ready, ing_credit, egr_valid));
      end
    end

    // reset and quiet time
    if (outputs_judged() && (in_reset || cycle <= reset_rise + QUIET)) begin
      if (desc_ready === 1'b1) board.fail(cycle, "desc_ready high in reset or quiet time");
      if (ing_credit === 1'b1) board.fail(cycle, "ing_credit in reset or quiet time");
      if (egr_valid === 1'b1) board.fail(cycle, "egr_valid in reset or quiet time");
    end

    // egress flit
    if (egr_valid === 1'b1 && !in_reset) begin
      if (egress_received >= egress_given) begin
        board.fail(cycle, $sformatf("egress flit without a credit (%0d credits, %0d flits before it)",
                                    egress_given, egress_received));
      end
      egress_received++;
      board.egress(egr_data, cycle, descriptors_sent);
    end

    // descriptor
    desc_valid = 1'b0;
    if (!hold_idle_inputs) begin
      desc_ld = 4'($urandom);
      desc_flits = 6'($urandom);
    end
    if (!in_reset && stim.descriptor_program.size() > 0
        && cycle >= last_descriptor_cycle + stim.descriptor_program[0].gap
        && cycle >= stim.descriptor_program[0].not_before) begin
      desc_valid = 1'b1;
      desc_ld = stim.descriptor_program[0].ld;
      desc_flits = 6'(stim.descriptor_program[0].flits - 1);
      if (desc_ready !== 1'b1) descriptor_stalls++;
      if (desc_ready === 1'b1) begin
        board.descriptor(stim.descriptor_program[0].ld, stim.descriptor_program[0].flits);
        descriptor_cycle.push_back(cycle);
        void'(stim.descriptor_program.pop_front());
        descriptors_sent++;
        last_descriptor_cycle = cycle;
        if (first_descriptor_after_reset < 0) first_descriptor_after_reset = cycle;
      end
    end

    // ingress flit, on credits from earlier cycles
    ing_valid = 1'b0;
    if (!hold_idle_inputs) ing_data = stim.random_bits();
    if (!in_reset && ingress_credits > 0 && stim.ingress_program.size() > 0 && !ingress_hold
        && $urandom_range(99) < ingress_rate && cycle >= stim.ingress_program[0].not_before
        && (!stim.ingress_program[0].is_data || cycle >= last_data_cycle + data_spacing)) begin
      if (!stim.ingress_program[0].is_data
          || (stim.ingress_program[0].batch < descriptors_sent
              && cycle >= descriptor_cycle[stim.ingress_program[0].batch] + LEAD
                          + (stim.ingress_program[0].batch == delayed_batch ? first_flit_delay : 0))) begin
        ing_valid = 1'b1;
        ing_data = stim.ingress_program[0].flit;
        if (stim.ingress_program[0].is_data && stim.ingress_program[0].batch >= 0
            && cycle > descriptor_cycle[stim.ingress_program[0].batch] + LEAD
            && stim.ingress_program[0].batch != last_sent_batch) begin
          lead_overruns++;
        end
        if (stim.ingress_program[0].is_data) begin
          last_sent_batch = stim.ingress_program[0].batch;
          last_data_cycle = cycle;
        end
        ingress_credits--;
        board.ingress_sent(stim.ingress_program[0].flit, stim.ingress_program[0].is_data, stim.ingress_program[0].batch,
                           cycle, batches_complete);
        if (stim.ingress_program[0].is_data && stim.ingress_program[0].last_of_batch) batches_complete++;
        void'(stim.ingress_program.pop_front());
        if (first_flit_after_reset < 0) first_flit_after_reset = cycle;
      end
    end

    // egress credit
    egr_credit = 1'b0;
    if (!in_reset && cycle >= reset_rise + QUIET && !egress_hold
        && egress_given - egress_received < egress_window
        && (egress_budget < 0 || egress_given < egress_budget)
        && $urandom_range(99) < egress_rate) begin
      egr_credit = 1'b1;
      egress_given++;
      if (first_egress_credit_after_reset < 0) first_egress_credit_after_reset = cycle;
    end

    // ingress credits: eight in a row after the quiet time, then one per flit taken
    if (!in_reset && cycle > reset_rise + QUIET) begin
      if (ing_credit === 1'b1) begin
        if (initial_credits < INGRESS_ENTRIES) begin
          if (initial_credits == 0) begin
            first_credit_cycle = cycle;
            if (cycle > reset_rise + 2 * QUIET - INGRESS_ENTRIES + 1) begin
              board.fail(cycle, $sformatf("first ingress credit %0d cycles after reset, later than %0d",
                                          cycle - reset_rise, 2 * QUIET - INGRESS_ENTRIES + 1));
            end
            if (desc_ready !== 1'b1) board.fail(cycle, "desc_ready not high with the first ingress credit");
          end
          initial_credits++;
        end
        ingress_credits++;
        ingress_returned++;
        if (ingress_returned > INGRESS_ENTRIES + ingress_sent) begin
          board.fail(cycle, $sformatf("ingress credit %0d with only %0d flits sent", ingress_returned,
                                      ingress_sent));
        end
      end else if (initial_credits > 0 && initial_credits < INGRESS_ENTRIES) begin
        board.fail(cycle, $sformatf("initial ingress credits not in consecutive cycles (%0d so far)",
                                    initial_credits));
        initial_credits = INGRESS_ENTRIES;
      end else if (initial_credits == 0) begin
        if (desc_ready === 1'b1) board.fail(cycle, "desc_ready high before the first ingress credit");
        if (!credit_window_reported && cycle > reset_rise + 2 * QUIET - INGRESS_ENTRIES + 1) begin
          board.fail(cycle, "no ingress credit in the 16 cycles after the quiet time");
          credit_window_reported = 1'b1;
        end
      end
    end
    if (ing_valid) ingress_sent++;

    if (board.errors > 20 || cycle > run_limit) begin
      if (cycle > run_limit) board.fail(cycle, "watchdog: run cycle limit reached");
      finish_run();
    end
  end

  // STIMULUS HELPERS
  // Test code steps on the rising edge, so the engine sees its pushes at the next falling edge.
  string test_name;

  task automatic step(int cycles = 1);
    repeat (cycles) @(posedge clk);
  endtask

  // Keeps the arbiter's backlog short, so config flits are not held behind long queues.
  task automatic pace(int limit);
    while (stim.ingress_program.size() > limit) step();
  endtask

  function automatic bit drained();
    return stim.descriptor_program.size() == 0 && stim.ingress_program.size() == 0 && board.idle()
        && ingress_credits == INGRESS_ENTRIES && !in_reset && reset_request == 0;
  endfunction

  task automatic wait_idle(int timeout = 4000);
    longint start;
    start = cycle;
    while (!drained()) begin
      if (cycle - start > timeout) begin
        board.fail(cycle, {$sformatf("not drained after %0d cycles: %0d descriptors and %0d flits to send, ",
                                     timeout, stim.descriptor_program.size(), stim.ingress_program.size()),
                           $sformatf("%0d ingress flits unanswered, %0d MACs due, %0d ingress credits held, ",
                                     board.ingress.size(), board.macs.size(), ingress_credits),
                           $sformatf("%0d egress credits unused", egress_given - egress_received)});
        finish_run();
      end
      step();
    end
  endtask

  task automatic reset_block(int length);
    reset_request = length;
    @(posedge clk);
    while (in_reset || reset_request != 0) @(posedge clk);
  endtask

  task automatic wait_after_reset();
    while (in_reset || cycle < reset_rise + 2 * QUIET + 2) step();
  endtask

  // Keys every listed LD from reset: install set B, then switch to it.
  task automatic key_lds(int first, int last, int epoch);
    for (int ld = first; ld <= last; ld++) void'(stim.install(4'(ld), epoch, {$urandom, $urandom}));
    wait_idle();
    for (int ld = first; ld <= last; ld++) void'(stim.switch_key(4'(ld)));
    wait_idle();
  endtask

  task automatic finish_run();
    $display("%s", {$sformatf("SUMMARY test=%s cycles=%0d data=%0d macs=%0d responses=%0d discards=%0d set_starts=%0d resets=%0d ",
                              test_name, cycle, board.data_checked, board.macs_checked, board.responses_checked,
                              board.discards_checked, board.set_starts_checked, reset_count),
                    $sformatf("OK/BUSY/USED/BAD_ARG/NO_KEY/EXHAUSTED/BAD_OP=%0d/%0d/%0d/%0d/%0d/%0d/%0d errors=%0d",
                              board.status_seen[0], board.status_seen[1], board.status_seen[2], board.status_seen[3],
                              board.status_seen[4], board.status_seen[5], board.status_seen[6], board.errors)});
    if (board.errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  task automatic wait_response(int tag, int timeout = 3000);
    longint start;
    start = cycle;
    while (!board.status_of_tag.exists(tag)) begin
      if (cycle - start > timeout) begin
        board.fail(cycle, $sformatf("no response to tag %02h after %0d cycles", tag, timeout));
        finish_run();
      end
      step();
    end
  endtask

  // Retries an install for the LD's pending set until it is accepted.
  task automatic install_when_free(logic [3:0] ld, int epoch, logic [63:0] counter);
    int tag;
    for (int attempt = 0; attempt < 20; attempt++) begin
      tag = stim.install(ld, epoch, counter);
      wait_response(tag);
      if (board.status_of_tag[tag] == STATUS_OK) return;
      step(100);
    end
    board.fail(cycle, $sformatf("install for LD %0d still refused after 20 attempts", ld));
  endtask

  task automatic wait_egress_flits(longint count, int timeout);
    longint start;
    start = cycle;
    while (egress_received < count) begin
      if (cycle - start > timeout) begin
        board.fail(cycle, $sformatf("only %0d of %0d egress flits sent on %0d credits", egress_received,
                                    count, egress_given));
        return;
      end
      step();
    end
  endtask

  task automatic check_first_access(string what);
    if (first_credit_cycle < 0 || first_descriptor_after_reset != first_credit_cycle) begin
      board.fail(cycle, $sformatf("%s: descriptor transferred at %0d, first ingress credit at %0d", what,
                                  first_descriptor_after_reset - reset_rise, first_credit_cycle - reset_rise));
    end
    if (first_flit_after_reset != first_credit_cycle + 1) begin
      board.fail(cycle, $sformatf("%s: first ingress flit at %0d, first credit at %0d", what,
                                  first_flit_after_reset - reset_rise, first_credit_cycle - reset_rise));
    end
    if (first_egress_credit_after_reset != reset_rise + QUIET) begin
      board.fail(cycle, $sformatf("%s: first egress credit at %0d, not at the end of the quiet time", what,
                                  first_egress_credit_after_reset - reset_rise));
    end
  endtask

  // WORKLOAD
  // A data flit is late when its ingress-to-egress latency exceeds the lower of the reference
  // latency and the stream's own fastest by more than 2 cycles. One MAC flit and one SET_START
  // response can take the egress register ahead of a data flit, and each costs it one cycle.
  // Any longer wait is a wait for keystream (or for a tag mask or GHASH room, which this load
  // must not cause either).
  localparam int LATE_MARGIN = 2;
  localparam int WORKLOAD_FLITS = 1040;
  localparam int WINDOW_START = 32;
  localparam int FLIT_SPACING = 4;

  // The reference is the fastest of one flit for each LD, each sent long after its keystream
  // was stored. Taking the minimum of the stream itself would let a keystream that is late for
  // every flit by the same amount pass.
  function automatic longint reference_latency(int lds = 16);
    longint fastest;
    fastest = -1;
    for (int i = board.data_latency.size() - lds; i < board.data_latency.size(); i++) begin
      if (fastest < 0 || board.data_latency[i] < fastest) fastest = board.data_latency[i];
    end
    return fastest;
  endfunction

  task automatic send_reference_flits(int lds = 16);
    int batch [16];
    for (int ld = 0; ld < lds; ld++) batch[ld] = stim.push_descriptor(4'(ld), 1);
    step(4 * LEAD);
    for (int ld = 0; ld < lds; ld++) stim.push_flits(batch[ld]);
    wait_idle();
  endtask

  // 1-flit batches to the LDs in turn, with the data flits one every 4 cycles. The first flit
  // goes delay cycles after its lead.
  task automatic stream_batches(string phase, int descriptor_gap, int lds, int delay, longint reference,
                                output longint window, output int late);
    longint fastest;
    longint slowest;
    int first;
    longint stalls_before;
    longint overruns_before;
    first = board.data_checked;
    stalls_before = descriptor_stalls;
    overruns_before = lead_overruns;
    for (int n = 0; n < WORKLOAD_FLITS; n++) begin
      int batch;
      batch = stim.push_batch(4'(n % lds), 1, descriptor_gap);
      if (n == 0) begin
        delayed_batch = batch;
        first_flit_delay = delay;
      end
    end
    wait_idle(6 * WORKLOAD_FLITS + 2000);
    delayed_batch = -1;
    late = 0;
    window = 0;
    if (board.data_checked - first != WORKLOAD_FLITS) begin
      board.fail(cycle, $sformatf("%s: %0d data flits, expected %0d", phase, board.data_checked - first, WORKLOAD_FLITS));
      return;
    end

    fastest = board.data_latency[first];
    slowest = fastest;
    for (int i = first; i < first + WORKLOAD_FLITS; i++) begin
      if (board.data_latency[i] < fastest) fastest = board.data_latency[i];
      if (board.data_latency[i] > slowest) slowest = board.data_latency[i];
    end
    for (int i = first; i < first + WORKLOAD_FLITS; i++) begin
      if (board.data_latency[i] > (fastest < reference ? fastest : reference) + LATE_MARGIN) begin
        late++;
        if (late <= 5) $display("%s: data flit %0d late, latency %0d cycles", phase, i - first, board.data_latency[i]);
      end
    end
    window = board.data_egress_cycle[first + WINDOW_START + 1000] - board.data_egress_cycle[first + WINDOW_START];
    $display("%s: latency %0d to %0d cycles against %0d, %0d cycles per 1,000 flits, %0d MACs, %0d descriptor stall cycles, %0d batches sent after the lead",
             phase, fastest, slowest, reference, window, board.macs_checked, descriptor_stalls - stalls_before,
             lead_overruns - overruns_before);
    if (window > 4000) board.fail(cycle, $sformatf("%s: %0d cycles per 1,000 flits, above 4,000", phase, window));
  endtask

  task automatic run_workload();
    longint reference;
    longint window;
    int late;
    int burst_gap;
    int burst_lds;
    int burst_delay;
    // The power figure comes from this run, so idle inputs hold still as a real arbiter's would.
    hold_idle_inputs = 1'b1;
    wait_after_reset();
    egress_window = 16;
    for (int ld = 0; ld < 16; ld++) void'(stim.install(4'(ld), MIN_EPOCH, {$urandom, $urandom}));
    wait_idle();
    step(int'(BUSY_WINDOW));
    for (int ld = 0; ld < 16; ld++) void'(stim.switch_key(4'(ld)));
    wait_idle();
    data_spacing = FLIT_SPACING;
    send_reference_flits();
    reference = reference_latency();

    // descriptors at the flit rate, every first flit exactly at the lead (not with +burst_only)
    if (!$test$plusargs("burst_only")) begin
      stream_batches("workload", FLIT_SPACING, 16, 0, reference, window, late);
      $display("FIGURE kflit_cycles %0d", window);
      $display("FIGURE late_flits %0d", late);
      // The interface promises keystream within the 41-cycle lead under exactly this load.
      if (late > 0) board.fail(cycle, $sformatf("workload: %0d data flits waited for keystream", late));
    end

    // The same flits with every descriptor offered as soon as the queue takes it, so the
    // arbiter runs ahead and each flit goes later than its lead. The rate must still hold.
    // +burst_gap=N offers the descriptors N cycles apart instead. +burst_lds=N sends the batches
    // to N LDs in turn, and +burst_delay=N sends the first flit N cycles after its lead, which
    // shifts every later flit against the descriptors.
    if (!$value$plusargs("burst_gap=%d", burst_gap)) burst_gap = 0;
    if (!$value$plusargs("burst_lds=%d", burst_lds)) burst_lds = 16;
    if (!$value$plusargs("burst_delay=%d", burst_delay)) burst_delay = 0;
    if (burst_lds < 1 || burst_lds > 16) begin
      board.fail(cycle, $sformatf("burst: %0d LDs asked for, 1 to 16 are keyed", burst_lds));
      burst_lds = 16;
    end
    stream_batches("burst", burst_gap, burst_lds, burst_delay, reference, window, late);
    if (late > 0) board.fail(cycle, $sformatf("burst: %0d data flits waited at egress", late));
    data_spacing = 0;
  endtask

  // SUSTAINED-RATE LOADS
  // Cycles of these loads count from the load's first cycle, and a descriptor or flit given a
  // cycle goes no earlier than that cycle. Egress credits come back every cycle.
  localparam int LONG_ROWS = 7;
  localparam int LONG_BATCH [LONG_ROWS] = '{48, 56, 63, 64, 56, 62, 64};
  localparam int LONG_EPOCH [LONG_ROWS] = '{16, 16, 16, 16, 64, 64, 64};
  localparam int LONG_LDS [LONG_ROWS] = '{2, 2, 2, 16, 2, 2, 2};
  localparam int STREAM_LDS = 15;
  localparam int STREAM_FLITS = 3000;
  // GHASH takes data flits in 4-cycle slots. A preparation's stop of its input (27 cycles in
  // the plan) costs 7 slots, and the install's own flit takes one more in the full FIFO.
  localparam int STREAM_WINDOW_LIMIT = 4032;
  localparam int PREP_LIMIT = 200;             // cycles a preparation may take
  localparam int READY_STATUS_READS = 80;

  // Keys LDs 0 to lds-1 with a random counter and sends one reference flit to each of LDs 0 to
  // reference_lds-1, which takes the switches. With realign set, the rest of that epoch
  // follows, so every keyed LD starts the load at position 0.
  task automatic key_with_reference(int lds, int epoch, int reference_lds, bit realign, output longint reference);
    for (int ld = 0; ld < lds; ld++) void'(stim.install(4'(ld), epoch, {$urandom, $urandom}));
    wait_idle();
    step(int'(BUSY_WINDOW));
    for (int ld = 0; ld < lds; ld++) void'(stim.switch_key(4'(ld)));
    wait_idle();
    send_reference_flits(reference_lds);
    reference = reference_latency(lds);
    if (realign) begin
      for (int ld = 0; ld < lds; ld++) begin
        for (int left = epoch - 1; left > 0; left -= 64) void'(stim.push_batch(4'(ld), left < 64 ? left : 64));
      end
      wait_idle(8 * lds * epoch + 4000);
    end
  endtask

  // Worst egress time of 1,000 data flits (from flit i to flit i + 1,000) among count flits.
  function automatic longint worst_window(int first, int count, output int worst_start);
    longint worst;
    longint span;
    worst = 0;
    worst_start = 0;
    for (int i = first; i + 1000 < first + count; i++) begin
      span = board.data_egress_cycle[i + 1000] - board.data_egress_cycle[i];
      if (span > worst) begin
        worst = span;
        worst_start = i - first;
      end
    end
    return worst;
  endfunction

  // Batch i goes to LD (i mod lds) with its descriptor at cycle 4Bi and its flit j at cycle
  // 41 + 4(Bi + j). The rate and the late flits are judged as in the workload run.
  task automatic run_long_row(int batch_flits, int epoch, int lds);
    string row;
    longint reference;
    longint start;
    longint fastest;
    longint slowest;
    longint window;
    int batches;
    int total;
    int first;
    int late;
    int first_late;
    row = $sformatf("long b%0d e%0d n%0d", batch_flits, epoch, lds);
    if (batch_flits < 1 || batch_flits > 64 || epoch < MIN_EPOCH || epoch > 65535 || lds < 1 || lds > 16) begin
      board.fail(cycle, {row, ": batch of 1 to 64 flits, epoch of 16 to 65535 and 1 to 16 LDs allowed"});
      return;
    end
    egress_window = MAX_EGRESS_CREDITS;
    wait_after_reset();
    key_with_reference(lds, epoch, lds, 1'b1, reference);

    batches = (WINDOW_START + 1000 + batch_flits) / batch_flits;
    total = batches * batch_flits;
    first = board.data_checked;
    start = cycle + 1;
    for (int i = 0; i < batches; i++) begin
      void'(stim.push_timed_batch(4'(i % lds), batch_flits, start + 4 * batch_flits * i,
                                  start + LEAD + 4 * batch_flits * i, FLIT_SPACING));
    end
    wait_idle(8 * total + 2000);
    if (board.data_checked - first != total) begin
      board.fail(cycle, $sformatf("%s: %0d data flits, expected %0d", row, board.data_checked - first, total));
      return;
    end

    fastest = board.data_latency[first];
    slowest = fastest;
    for (int i = first; i < first + total; i++) begin
      if (board.data_latency[i] < fastest) fastest = board.data_latency[i];
      if (board.data_latency[i] > slowest) slowest = board.data_latency[i];
    end
    if (reference < fastest) fastest = reference;
    late = 0;
    first_late = -1;
    for (int i = first; i < first + total; i++) begin
      if (board.data_latency[i] > fastest + LATE_MARGIN) begin
        late++;
        if (first_late < 0) first_late = i - first;
      end
    end
    window = board.data_egress_cycle[first + WINDOW_START + 1000] - board.data_egress_cycle[first + WINDOW_START];
    $display("%s: %0d batches, latency %0d to %0d cycles against %0d, %0d cycles per 1,000 flits, %0d late flits",
             row, batches, fastest, slowest, reference, window, late);
    if (window > 4000) board.fail(cycle, $sformatf("%s: %0d cycles per 1,000 flits, above 4,000", row, window));
    if (late > 0) begin
      board.fail(cycle, $sformatf("%s: %0d late flits, the first is flit %0d, latency up to %0d cycles against %0d",
                                  row, late, first_late, slowest, fastest));
    end
  endtask

  // One row from +batch_flits, +epoch and +lds, or with none of them every row after a reset.
  task automatic run_long();
    int batch_flits;
    int epoch;
    int lds;
    bit one_row;
    one_row = 1'b0;
    if ($value$plusargs("batch_flits=%d", batch_flits)) one_row = 1'b1;
    else batch_flits = 64;
    if ($value$plusargs("epoch=%d", epoch)) one_row = 1'b1;
    else epoch = MIN_EPOCH;
    if ($value$plusargs("lds=%d", lds)) one_row = 1'b1;
    else lds = 2;
    if (one_row) begin
      run_long_row(batch_flits, epoch, lds);
      return;
    end
    run_limit = SWEEP_CYCLES;
    for (int row = 0; row < LONG_ROWS; row++) begin
      if (row > 0) reset_block(8);
      run_long_row(LONG_BATCH[row], LONG_EPOCH[row], LONG_LDS[row]);
    end
  endtask

  // 1-flit batches to LDs 0 to 14 in turn at the sustained rate, with a KEY_INSTALL for the
  // idle LD 15 after data flit +install_after (300) and its KEY_SWITCH after +switch_after.
  // The reference flits go to all 16 LDs as in the workload run, and LD 15's is discarded.
  // The point at which the RTL misses depends on the keystream row of every flit, so this
  // preamble is part of the load.
  task automatic run_install_stream();
    longint reference;
    longint start;
    longint window;
    longint slowest;
    int install_after;
    int switch_after;
    int install_tag;
    int switch_tag;
    int first;
    int worst_start;
    if (!$value$plusargs("install_after=%d", install_after)) install_after = 300;
    if (!$value$plusargs("switch_after=%d", switch_after)) switch_after = install_after < 600 ? 600 : install_after + 300;
    if (install_after < 0 || switch_after <= install_after || switch_after >= STREAM_FLITS) begin
      board.fail(cycle, $sformatf("install_stream: install after flit %0d and switch after flit %0d, want 0 <= install < switch < %0d",
                                  install_after, switch_after, STREAM_FLITS));
      return;
    end
    egress_window = MAX_EGRESS_CREDITS;
    wait_after_reset();
    key_with_reference(STREAM_LDS, MIN_EPOCH, 16, 1'b0, reference);

    first = board.data_checked;
    start = cycle + 1;
    install_tag = -1;
    switch_tag = -1;
    for (int i = 0; i < STREAM_FLITS; i++) begin
      void'(stim.push_timed_batch(4'(i % STREAM_LDS), 1, start + 4 * i, start + LEAD + 4 * i, 0));
      if (i == install_after) install_tag = stim.install(4'(STREAM_LDS), MIN_EPOCH, {$urandom, $urandom});
      if (i == switch_after) switch_tag = stim.switch_key(4'(STREAM_LDS));
    end
    wait_idle(8 * STREAM_FLITS + 2000);
    board.expect_status(cycle, install_tag, STATUS_OK, "install_stream: KEY_INSTALL of LD 15");
    board.expect_status(cycle, switch_tag, STATUS_OK, "install_stream: KEY_SWITCH of LD 15");
    if (board.data_checked - first != STREAM_FLITS) begin
      board.fail(cycle, $sformatf("install_stream: %0d data flits, expected %0d", board.data_checked - first, STREAM_FLITS));
      return;
    end

    slowest = 0;
    for (int i = first; i < first + STREAM_FLITS; i++) begin
      if (board.data_latency[i] > slowest) slowest = board.data_latency[i];
    end
    window = worst_window(first, STREAM_FLITS, worst_start);
    $display("install_stream: install after flit %0d, switch after flit %0d, latency up to %0d cycles against %0d, worst 1,000 flits %0d cycles from flit %0d",
             install_after, switch_after, slowest, reference, window, worst_start);
    if (window > STREAM_WINDOW_LIMIT) begin
      board.fail(cycle, $sformatf("install_stream: 1,000 data flits from flit %0d took %0d cycles, above %0d",
                                  worst_start, window, STREAM_WINDOW_LIMIT));
    end
  endtask

  // A KEY_INSTALL for LD 4 next to two 64-flit batches, and STATUS reads of LD 4 one every 8
  // cycles ahead of their data. Every read that ran 200 or more cycles after the install must
  // show set B valid and ready. The install ran before its response left egress. A read ran no
  // earlier than the cycle after it was sent, and no earlier than its response less the
  // install's own time from ingress to response, because a STATUS has less to do than a
  // KEY_INSTALL and nothing else is on egress while the reads are answered.
  task automatic run_install_ready();
    longint start;
    longint install_cycle;
    longint install_latency;
    longint executed_after;
    longint latest_unready;
    longint latest_unready_answer;
    longint first_ready;
    int install_tag;
    int status_tag [READY_STATUS_READS];
    int batch [2];
    int judged;
    int unready;
    logic [3:0] set_b;
    logic [3:0] unready_flags;
    egress_window = MAX_EGRESS_CREDITS;
    wait_after_reset();
    for (int ld = 1; ld <= 2; ld++) void'(stim.install(4'(ld), MIN_EPOCH, {$urandom, $urandom}));
    wait_idle();
    step(int'(BUSY_WINDOW));
    for (int ld = 1; ld <= 2; ld++) void'(stim.switch_key(4'(ld)));
    wait_idle();
    for (int ld = 1; ld <= 2; ld++) void'(stim.push_batch(4'(ld), MIN_EPOCH));
    wait_idle();
    step(int'(BUSY_WINDOW));

    start = cycle + 1;
    install_tag = stim.install(4, MIN_EPOCH, {$urandom, $urandom}, start);
    batch[0] = stim.push_descriptor(1, 64, 0, start + 4);
    batch[1] = stim.push_descriptor(2, 64, 0, start + 4);
    for (int k = 0; k < READY_STATUS_READS; k++) status_tag[k] = stim.read_status(4, start + 8 * (k + 1));
    stim.push_flits(batch[0]);
    stim.push_flits(batch[1]);
    wait_idle(6000);
    board.expect_status(cycle, install_tag, STATUS_OK, "install_ready: KEY_INSTALL of LD 4");
    if (!board.response_cycle_of_tag.exists(install_tag)) return;
    install_cycle = board.response_cycle_of_tag[install_tag];
    install_latency = install_cycle - board.request_cycle_of_tag[install_tag];

    judged = 0;
    unready = 0;
    latest_unready = -1;
    latest_unready_answer = -1;
    first_ready = -1;
    foreach (status_tag[k]) begin
      if (!board.response_of_tag.exists(status_tag[k])) begin
        board.fail(cycle, $sformatf("install_ready: no response to STATUS %0d", k));
        continue;
      end
      set_b = board.response_of_tag[status_tag[k]][47:44];
      executed_after = board.request_cycle_of_tag[status_tag[k]] + 1;
      if (board.response_cycle_of_tag[status_tag[k]] - install_latency > executed_after) begin
        executed_after = board.response_cycle_of_tag[status_tag[k]] - install_latency;
      end
      executed_after -= install_cycle;
      if (set_b[1:0] == 2'b11 && first_ready < 0) first_ready = board.response_cycle_of_tag[status_tag[k]] - install_cycle;
      if (executed_after < PREP_LIMIT) continue;
      judged++;
      if (set_b[1:0] != 2'b11) begin
        unready++;
        latest_unready = executed_after;
        latest_unready_answer = board.response_cycle_of_tag[status_tag[k]] - install_cycle;
        unready_flags = set_b;
      end
    end
    $display("install_ready: install answered %0d cycles after it was sent, %0d STATUS reads judged, %0d show set B of LD 4 not ready, the last answered %0d cycles after the install's response, ready first answered after %0d",
             install_latency, judged, unready, latest_unready_answer, first_ready);
    if (judged == 0) board.fail(cycle, "install_ready: no STATUS read ran 200 cycles after the install");
    if (unready > 0) begin
      board.fail(cycle, $sformatf("install_ready: a STATUS run at least %0d cycles after the install (answered %0d after its response) shows set B of LD 4 valid %0d ready %0d",
                                  latest_unready, latest_unready_answer, unready_flags[0], unready_flags[1]));
    end
  endtask

  // CONFIGURATION
  task automatic run_config();
    int tag [string];
    wait_after_reset();

    // nothing installed
    tag["status_reset"] = stim.read_status(0);
    tag["switch_none"] = stim.switch_key(0);
    tag["seed_none"] = stim.seed(0, 64'd5);
    tag["epoch_none"] = stim.set_epoch(0, 32);
    void'(stim.push_batch(0, 2));
    tag["install_short"] = stim.install(0, MIN_EPOCH - 1, 64'd0);
    wait_idle();
    board.expect_status(cycle, tag["switch_none"], STATUS_NO_KEY, "switch to a set never installed");
    board.expect_status(cycle, tag["seed_none"], STATUS_NO_KEY, "seed of a set never installed");
    board.expect_status(cycle, tag["epoch_none"], STATUS_NO_KEY, "epoch length of a set never installed");
    board.expect_status(cycle, tag["install_short"], STATUS_BAD_ARG, "install with epoch 15");

    // install, then arguments and the last counter
    tag["install"] = stim.install(0, MIN_EPOCH, 64'd0);
    tag["status_install"] = stim.read_status(0);
    wait_idle();
    step(int'(BUSY_WINDOW));
    tag["epoch_short"] = stim.set_epoch(0, 8);
    tag["epoch_zero"] = stim.set_epoch(0, 0);
    tag["seed_top"] = stim.seed(0, 64'hffff_ffff_ffff_ffff);
    wait_idle();
    step(int'(BUSY_WINDOW));
    board.expect_status(cycle, tag["install"], STATUS_OK, "install");
    board.expect_status(cycle, tag["epoch_short"], STATUS_BAD_ARG, "epoch length 8");
    board.expect_status(cycle, tag["epoch_zero"], STATUS_BAD_ARG, "epoch length 0");
    board.expect_status(cycle, tag["seed_top"], STATUS_OK, "seed of the last counter");

    // switch pending
    tag["switch"] = stim.switch_key(0);
    tag["switch_again"] = stim.switch_key(0);
    tag["install_pending"] = stim.install(0, MIN_EPOCH, 64'd0);
    tag["seed_pending"] = stim.seed(0, 64'd3);
    tag["epoch_pending"] = stim.set_epoch(0, 20);
    tag["status_pending"] = stim.read_status(0);
    wait_idle();
    board.expect_status(cycle, tag["switch"], STATUS_OK, "switch");
    board.expect_status(cycle, tag["switch_again"], STATUS_BUSY, "second switch");
    board.expect_status(cycle, tag["install_pending"], STATUS_BUSY, "install with a switch pending");
    board.expect_status(cycle, tag["seed_pending"], STATUS_BUSY, "seed with a switch pending");
    board.expect_status(cycle, tag["epoch_pending"], STATUS_BUSY, "epoch length with a switch pending");

    // one epoch at counter 2^64 - 1, then the set is exhausted
    void'(stim.push_batch(0, 10));
    void'(stim.push_batch(0, 6));
    void'(stim.push_batch(0, 3));
    tag["status_exhausted"] = stim.read_status(0);
    void'(stim.push_batch(0, 1));
    wait_idle();
    if (board.status_seen[STATUS_EXHAUSTED] != 4) begin
      board.fail(cycle, $sformatf("%0d EXHAUSTED answers after the last counter, expected 4",
                                  board.status_seen[STATUS_EXHAUSTED]));
    end

    // unknown kinds and operations
    tag["bad_0"] = stim.bad_op(KIND_CONFIG, 4'd0);
    tag["bad_6"] = stim.bad_op(KIND_CONFIG, OP_SET_START);
    tag["bad_7"] = stim.bad_op(KIND_CONFIG, 4'd7);
    tag["bad_15"] = stim.bad_op(KIND_CONFIG, 4'd15);
    tag["bad_mac"] = stim.bad_op(KIND_MAC, OP_KEY_INSTALL);
    tag["bad_response"] = stim.bad_op(KIND_RESPONSE, OP_STATUS);
    wait_idle();
    foreach (tag[name]) begin
      if (name.substr(0, 3) == "bad_") board.expect_status(cycle, tag[name], STATUS_BAD_OP, name);
    end

    // a seed after use is refused until a new install
    void'(stim.install(1, MIN_EPOCH, 64'd100));
    void'(stim.switch_key(1));
    wait_idle();
    void'(stim.push_batch(1, 16));
    void'(stim.install(1, MIN_EPOCH, 64'd7));
    wait_idle();
    step(int'(BUSY_WINDOW));
    void'(stim.switch_key(1));
    wait_idle();
    void'(stim.push_batch(1, 1));
    wait_idle();
    step(int'(BUSY_WINDOW));
    tag["seed_used"] = stim.seed(1, 64'd55);
    tag["status_used"] = stim.read_status(1);
    wait_idle();
    step(int'(BUSY_WINDOW));
    tag["epoch_used"] = stim.set_epoch(1, 32);
    wait_idle();
    step(int'(BUSY_WINDOW));
    tag["install_used"] = stim.install(1, MIN_EPOCH, 64'd9);
    wait_idle();
    step(int'(BUSY_WINDOW));
    tag["seed_new"] = stim.seed(1, 64'd77);
    wait_idle();
    board.expect_status(cycle, tag["seed_used"], STATUS_USED, "seed after use");
    board.expect_status(cycle, tag["epoch_used"], STATUS_OK, "epoch length of a used pending set");
    board.expect_status(cycle, tag["install_used"], STATUS_OK, "install over a used set");
    board.expect_status(cycle, tag["seed_new"], STATUS_OK, "seed after a new install");

    // install, seed and a new epoch length before the switch
    void'(stim.install(2, MIN_EPOCH, 64'd100));
    wait_idle();
    step(int'(BUSY_WINDOW));
    tag["seed_prepared"] = stim.seed(2, 64'd500);
    wait_idle();
    step(int'(BUSY_WINDOW));
    tag["epoch_prepared"] = stim.set_epoch(2, 24);
    wait_idle();
    void'(stim.switch_key(2));
    wait_idle();
    void'(stim.push_batch(2, 10));
    void'(stim.push_batch(2, 14));
    tag["status_long"] = stim.read_status(2);
    void'(stim.push_batch(2, 24));
    wait_idle();
    board.expect_status(cycle, tag["seed_prepared"], STATUS_OK, "seed before the switch");
    board.expect_status(cycle, tag["epoch_prepared"], STATUS_OK, "epoch length before the switch");
    if (board.long_epoch_macs != 2) begin
      board.fail(cycle, $sformatf("%0d MACs of 24-flit epochs, expected 2", board.long_epoch_macs));
    end

    // an install right after an install may find the set still preparing
    void'(stim.install(3, MIN_EPOCH, 64'd0));
    void'(stim.install(3, MIN_EPOCH, 64'd1));
    void'(stim.read_status(3));
    wait_idle();
    board.expect_every_status(cycle, "config");
  endtask

  // KEY ROTATION
  task automatic run_rotation();
    int tag;
    int phase_macs;
    int starts;
    longint stalls;
    bit rotations_done;
    wait_after_reset();

    // first switch after reset, sent before the preparation can have finished
    void'(stim.install(3, MIN_EPOCH, {$urandom, $urandom}));
    tag = stim.switch_key(3);
    wait_response(tag);
    stalls = descriptor_stalls;
    void'(stim.push_batch(3, 2));
    for (int n = 0; n < 11; n++) void'(stim.push_batch(4'(n % 2 == 0 ? 3 : 6), 1));
    wait_idle();
    $display("rotation: %0d cycles with desc_ready low while the first switch waited", descriptor_stalls - stalls);
    key_lds(0, 2, MIN_EPOCH);
    for (int ld = 0; ld < 3; ld++) void'(stim.push_batch(4'(ld), 1));
    wait_idle();

    // two rotations each of LD 0 and 1 under traffic on LD 0 to 3
    rotations_done = 1'b0;
    starts = board.set_starts_checked;
    fork
      begin
        while (!rotations_done) begin
          void'(stim.push_batch(4'($urandom_range(3)), $urandom_range(1, 6), $urandom_range(3)));
          step($urandom_range(4, 14));
          pace(12);
        end
        for (int ld = 0; ld < 4; ld++) void'(stim.push_batch(4'(ld), MIN_EPOCH));
      end
      begin
        for (int round = 0; round < 4; round++) begin
          step(150);
          install_when_free(4'(round % 2), MIN_EPOCH, {$urandom, $urandom});
          tag = stim.switch_key(4'(round % 2));
          wait_response(tag);
          board.expect_status(cycle, tag, STATUS_OK, "switch under traffic");
        end
        rotations_done = 1'b1;
      end
    join
    wait_idle();
    if (board.set_starts_checked != starts + 4) begin
      board.fail(cycle, $sformatf("%0d SET_START responses for 4 switches under traffic", board.set_starts_checked - starts));
    end

    // LD 5 with a 256-flit epoch switches only at its end, LD 9 switches with no traffic
    void'(stim.install(5, 256, {$urandom, $urandom}));
    void'(stim.switch_key(5));
    wait_idle();
    void'(stim.push_batch(5, 10));
    wait_idle();
    step(int'(BUSY_WINDOW));
    tag = stim.install(5, MIN_EPOCH, {$urandom, $urandom});
    void'(stim.switch_key(5));
    void'(stim.install(9, MIN_EPOCH, {$urandom, $urandom}));
    void'(stim.switch_key(9));
    wait_idle();
    board.expect_status(cycle, tag, STATUS_OK, "install for LD 5 during its long epoch");
    phase_macs = board.long_epoch_macs;
    for (int n = 0; n < 4; n++) begin
      void'(stim.push_batch(5, n == 3 ? 54 : 64));
      for (int k = 0; k < 12; k++) void'(stim.push_batch(4'($urandom_range(2)), $urandom_range(1, 3)));
      void'(stim.read_status(5));
      void'(stim.read_status(9));
    end
    wait_idle(6000);
    if (board.long_epoch_macs != phase_macs + 1) board.fail(cycle, "no MAC for the 256-flit epoch");
    void'(stim.push_batch(5, 1));
    void'(stim.push_batch(0, 1));
    void'(stim.push_batch(9, 1));
    void'(stim.read_status(9));
    wait_idle();

    // an install for the old set right after the switch, with its flits still queued
    begin
      int position;
      int batch_old;
      int batch_new;
      install_when_free(0, MIN_EPOCH, {$urandom, $urandom});
      wait_idle();
      step(int'(BUSY_WINDOW));
      position = board.contexts[{board.active_set[0], 4'd0}].position;
      if (position == 0) begin
        void'(stim.push_batch(0, 5));
        wait_idle();
        position = 5;
      end
      tag = stim.switch_key(0);
      wait_idle();
      batch_old = stim.push_descriptor(0, MIN_EPOCH - position);
      batch_new = stim.push_descriptor(0, 1);
      tag = stim.install(0, MIN_EPOCH, {$urandom, $urandom}, cycle + 20);
      stim.push_flits(batch_old);
      stim.push_flits(batch_new);
      wait_idle();
      board.expect_status(cycle, tag, STATUS_BUSY, "install for the old set with its flits queued");
      step(int'(BUSY_WINDOW));
      tag = stim.install(0, MIN_EPOCH, {$urandom, $urandom});
      void'(stim.push_batch(1, 2));
      wait_idle();
      board.expect_status(cycle, tag, STATUS_OK, "install retried after the old set drained");
    end
  endtask

  // REQUEST ORDER
  task automatic run_order();
    int batch;
    wait_after_reset();
    key_lds(0, 1, MIN_EPOCH);
    void'(stim.install(2, 20, {$urandom, $urandom}));
    void'(stim.switch_key(2));
    wait_idle();

    // same LD back to back
    for (int n = 0; n < 8; n++) void'(stim.push_batch(0, 1));
    for (int n = 0; n < 6; n++) void'(stim.push_batch(0, 2));
    wait_idle();

    // alternating LDs with 1-flit batches
    for (int n = 0; n < 40; n++) void'(stim.push_batch(4'(n % 2), 1, n % 3 == 0 ? 1 : 0));
    for (int n = 0; n < 24; n++) void'(stim.push_batch(4'(n % 3), 1));
    wait_idle();

    // batches that cross epoch ends, up to 64 flits
    void'(stim.push_batch(2, 7));
    void'(stim.push_batch(2, 30));
    void'(stim.push_batch(2, 23));
    void'(stim.push_batch(0, 64));
    void'(stim.push_batch(1, 64));
    void'(stim.push_batch(2, 64));
    void'(stim.push_batch(0, 33));
    void'(stim.push_batch(1, 1));
    wait_idle(6000);

    // status reads between data flits, and config flits inside a batch
    for (int n = 0; n < 16; n++) begin
      void'(stim.push_batch(4'(n % 3), 1));
      void'(stim.read_status(4'((n + 1) % 4)));
    end
    batch = stim.push_descriptor(1, 20);
    stim.push_flits(batch, 0, 7);
    void'(stim.read_status(1));
    void'(stim.set_epoch(2, 32));
    stim.push_flits(batch, 7, 13);
    for (int n = 0; n < 12; n++) begin
      void'(stim.push_batch(4'(n % 2), 1));
      void'(stim.read_status(4'(n % 3)));
    end
    wait_idle();

    // a flit after idle egress at every keystream row
    for (int n = 0; n < 64; n++) void'(stim.push_batch(4'(n % 3), 1, 70));
    wait_idle(6000);
  endtask

  // CREDITS
  // Near the end one context at a time runs far ahead of egress in 8-flit batches, twice on
  // each of its sets. Key jobs go ahead of data jobs that are not urgent, so these epoch ends
  // find their masks stored. The last part makes epoch ends wait for their masks instead.
  localparam int MASK_STREAM_BATCHES = 10;

  task automatic run_credits();
    longint start;
    int position;
    bit stream_set [16];
    // Every egress credit returned from the end of the quiet time must be usable.
    egress_window = MAX_EGRESS_CREDITS;
    egress_budget = MAX_EGRESS_CREDITS;
    wait_after_reset();
    if (first_egress_credit_after_reset != reset_rise + QUIET) begin
      board.fail(cycle, $sformatf("first egress credit %0d cycles after reset", first_egress_credit_after_reset - reset_rise));
    end
    void'(stim.install(0, MIN_EPOCH, {$urandom, $urandom}));
    wait_response(stim.switch_key(0));
    void'(stim.push_batch(0, 16));
    void'(stim.push_batch(0, 11));
    wait_egress_flits(MAX_EGRESS_CREDITS, 2000);
    step(50);
    if (egress_received != MAX_EGRESS_CREDITS || egress_given != MAX_EGRESS_CREDITS) begin
      board.fail(cycle, $sformatf("%0d egress flits on %0d credits, expected %0d", egress_received,
                                  egress_given, MAX_EGRESS_CREDITS));
    end
    egress_budget = -1;
    egress_window = 16;
    wait_idle();

    // one LD streaming 1-flit batches under egress backpressure
    void'(stim.install(3, MIN_EPOCH, {$urandom, $urandom}));
    void'(stim.switch_key(3));
    wait_idle();
    egress_window = 2;
    egress_rate = 30;
    fork
      for (int n = 0; n < 64; n++) void'(stim.push_batch(3, 1, 1));
      begin
        step(200);
        egress_hold = 1'b1;
        step(150);
        egress_hold = 1'b0;
      end
    join
    wait_idle(6000);
    egress_window = 16;
    egress_rate = 100;

    // egress stall with both channels full, then a burst
    key_lds(1, 2, MIN_EPOCH);
    egress_window = 4;
    step(10);
    egress_hold = 1'b1;
    for (int n = 0; n < 10; n++) void'(stim.push_batch(4'(n % 3), n % 4 + 2));
    step(160);
    egress_window = MAX_EGRESS_CREDITS;
    egress_hold = 1'b0;
    wait_idle();
    egress_window = 16;

    // ingress held back while descriptors go on, then released
    ingress_hold = 1'b1;
    for (int n = 0; n < 8; n++) void'(stim.push_batch(4'(n % 3), $urandom_range(1, 3)));
    step(120);
    ingress_hold = 1'b0;
    wait_idle();

    // both channels throttled
    ingress_rate = 40;
    egress_rate = 50;
    egress_window = 3;
    start = cycle;
    for (int n = 0; n < 40; n++) void'(stim.push_batch(4'($urandom_range(3)), $urandom_range(1, 5)));
    wait_idle(8000);
    ingress_rate = 100;
    egress_rate = 100;
    egress_window = 16;

    // every context far ahead of egress, twice for every LD on each of its sets
    for (int pass = 0; pass < 2; pass++) begin
      // Open epochs are closed first, so that every switch takes effect with the next batch.
      for (int ld = 0; ld < 16; ld++) begin
        position = board.contexts[{board.active_set[ld], 4'(ld)}].position;
        if (position != 0) void'(stim.push_batch(4'(ld), board.contexts[{board.active_set[ld], 4'(ld)}].epoch - position));
      end
      wait_idle();
      step(int'(BUSY_WINDOW));
      for (int ld = 0; ld < 16; ld++) begin
        stream_set[ld] = !board.active_set[ld];
        void'(stim.install(4'(ld), MIN_EPOCH, {$urandom, $urandom}));
      end
      wait_idle();
      step(int'(BUSY_WINDOW));
      for (int ld = 0; ld < 16; ld++) void'(stim.switch_key(4'(ld)));
      wait_idle();
      for (int round = 0; round < 2; round++) begin
        for (int ld = 0; ld < 16; ld++) begin
          for (int n = 0; n < MASK_STREAM_BATCHES; n++) void'(stim.push_batch(4'(ld), 8));
          wait_idle();
          if (board.active_set[ld] != stream_set[ld]) board.fail(cycle, $sformatf("credits: LD %0d did not switch", ld));
        end
      end
    end

    // epoch ends that wait for their tag masks
    reset_block(8);
    wait_after_reset();
    run_late_masks();
  endtask

  // Every LD but LD 5 runs on set A, and LD 5 on set B (context 21). All 16 LDs take 1-flit
  // batches in turn at the sustained rate, LD 5 last, so that their epochs end in the same 16
  // flits and 16 masks fall due together, while the stream leaves the lanes few spare slots.
  // The scheduler takes due masks lowest context first, so LD 5's comes last. LD 5 then
  // streams alone, and its epoch after next ends before its mask can be stored. Its second
  // round ends epochs of the other parity.
  localparam int LATE_MASK_LD = 5;
  localparam int LATE_MASK_ROUNDS = 2;
  localparam int LATE_MASK_ROUND_FLITS = 18 * MIN_EPOCH;

  task automatic run_late_masks();
    longint start;
    longint fastest;
    int batch;
    int first;
    int last;
    logic [3:0] ld;

    // every LD on set B, then every other LD on set A
    key_lds(0, 15, MIN_EPOCH);
    for (int other = 0; other < 16; other++) begin
      if (other != LATE_MASK_LD) void'(stim.push_batch(4'(other), 1));
    end
    wait_idle();
    step(int'(BUSY_WINDOW));
    for (int other = 0; other < 16; other++) begin
      if (other != LATE_MASK_LD) void'(stim.install(4'(other), MIN_EPOCH, {$urandom, $urandom}));
    end
    wait_idle();
    step(int'(BUSY_WINDOW));
    for (int other = 0; other < 16; other++) begin
      if (other != LATE_MASK_LD) void'(stim.switch_key(4'(other)));
    end
    wait_idle();

    // the rounds, each switch taken by the LD's first batch at position 0
    first = board.data_checked;
    start = cycle + 1;
    batch = 0;
    for (int round = 0; round < LATE_MASK_ROUNDS; round++) begin
      for (int n = 0; n < LATE_MASK_ROUND_FLITS; n++) begin
        ld = n < 16 * MIN_EPOCH ? 4'((n + LATE_MASK_LD + 1) % 16) : 4'(LATE_MASK_LD);
        void'(stim.push_timed_batch(ld, 1, start + FLIT_SPACING * batch, start + LEAD + FLIT_SPACING * batch,
                                    FLIT_SPACING));
        batch++;
      end
    end
    wait_idle(8 * batch + 2000);

    // The wait itself is free in the interface note, so it is reported and not judged.
    if (board.data_checked - first != batch) begin
      board.fail(cycle, $sformatf("late masks: %0d data flits, expected %0d", board.data_checked - first, batch));
      return;
    end
    fastest = board.data_latency[first];
    for (int i = first; i < first + batch; i++) begin
      if (board.data_latency[i] < fastest) fastest = board.data_latency[i];
    end
    for (int round = 0; round < LATE_MASK_ROUNDS; round++) begin
      last = first + (round + 1) * LATE_MASK_ROUND_FLITS - 1;
      $display("late masks: round %0d, LD %0d's epoch end latency %0d cycles against %0d", round, LATE_MASK_LD,
               board.data_latency[last], fastest);
    end
  endtask

  // RESET
  task automatic run_reset();
    int tag;
    // accesses in the first cycles after the initial reset
    tag = stim.read_status(0);
    void'(stim.push_batch(0, 1));
    wait_after_reset();
    check_first_access("initial reset");
    wait_idle();

    // the minimum reset in mid-traffic
    key_lds(0, 2, MIN_EPOCH);
    for (int n = 0; n < 60; n++) void'(stim.push_batch(4'(n % 3), $urandom_range(1, 8), $urandom_range(3)));
    step(260);
    reset_block(8);
    void'(stim.read_status(0));
    for (int n = 0; n < 6; n++) void'(stim.push_batch(4'(n % 3), 2));
    void'(stim.read_status(1));
    wait_after_reset();
    check_first_access("reset in mid-traffic");
    wait_idle();
    if (board.discards_checked < 13) board.fail(cycle, "data after the reset was not answered NO_KEY");

    // reset during an egress burst with MACs due
    key_lds(0, 1, MIN_EPOCH);
    egress_hold = 1'b1;
    for (int n = 0; n < 8; n++) void'(stim.push_batch(4'(n % 2), 4));
    step(120);
    egress_hold = 1'b0;
    step(6);
    reset_block(8);
    wait_after_reset();
    wait_idle();

    // reset during a preparation and during the quiet time of another reset
    void'(stim.install(0, MIN_EPOCH, {$urandom, $urandom}));
    step(8);
    reset_block(8);
    step(5);
    reset_block(9);
    wait_after_reset();
    key_lds(0, 0, MIN_EPOCH);
    for (int n = 0; n < 10; n++) void'(stim.push_batch(0, 3));
    wait_idle();
  endtask

  // MODEL COUNTEREXAMPLES
  localparam string CASE_FILES [8] = '{"tests/cases/model_01_exhaust_inside_batch.txt",
                                       "tests/cases/model_02_install_after_batch.txt",
                                       "tests/cases/model_03_same_ld_back_to_back.txt",
                                       "tests/cases/model_04_mask_three_epochs.txt",
                                       "tests/cases/model_05_config_behind_full_buffer.txt",
                                       "tests/cases/model_06_alternating_lds.txt",
                                       "tests/cases/model_07_switch_at_boundary.txt",
                                       "tests/cases/model_08_mask_at_exhaustion.txt"};

  // Each stimulus line waits until the one before it is issued. Data flits count once sent on
  // ingress, and a descriptor once offered, because the block may hold later descriptors until
  // earlier data arrives. A config flit counts once answered, so that the point D that a case
  // expects does not depend on how fast the block runs configuration.
  task automatic wait_sent(string path, int line);
    longint start;
    start = cycle;
    while (stim.ingress_program.size() > 0) begin
      if (cycle - start > 4000) begin
        board.fail(cycle, $sformatf("%s line %0d: flits not sent after 4000 cycles", path, line));
        finish_run();
      end
      step();
    end
  endtask

  task automatic run_case_file(string path);
    ide_case_file case_file;
    case_line_t entry;
    string problem;
    int batch;
    int index;
    int tag;
    int expected_count;
    case_item_t want;
    case_item_t got;
    case_file = new();
    problem = case_file.load(path);
    if (problem != "") begin
      board.fail(cycle, {path, ": ", problem});
      return;
    end
    board.log_in_order.delete();
    board.log_macs.delete();
    board.logging = 1'b1;
    batch = 0;
    index = 0;

    foreach (case_file.stimulus[i]) begin
      entry = case_file.stimulus[i];
      case (entry.verb)
        "reset": begin
          reset_block(int'(case_file.value(entry, "cycles")));
          wait_after_reset();
          batch = 0;
          index = 0;
        end
        "wait": step(int'(case_file.number(entry.word)));
        "desc": begin
          void'(stim.push_descriptor(4'(case_file.value(entry, "ld")), int'(case_file.value(entry, "flits"))));
        end
        "data": begin
          for (int n = 0; n < int'(case_file.value(entry, "count")); n++) begin
            if (batch >= stim.batch_flits.size()) begin
              board.fail(cycle, $sformatf("%s line %0d: data with no batch open", path, entry.line));
              return;
            end
            stim.push_flits(batch, index, 1);
            index++;
            if (index == stim.batch_flits[batch]) begin
              batch++;
              index = 0;
            end
          end
          wait_sent(path, entry.line);
        end
        "install", "seed", "length", "switch": begin
          tag = int'(case_file.value(entry, "tag"));
          if (entry.verb == "install") begin
            void'(stim.install(4'(case_file.value(entry, "ld")), int'(case_file.value(entry, "length")),
                               case_file.value(entry, "counter"), 0, tag));
          end else if (entry.verb == "seed") begin
            void'(stim.seed(4'(case_file.value(entry, "ld")), case_file.value(entry, "counter"), tag));
          end else if (entry.verb == "length") begin
            void'(stim.set_epoch(4'(case_file.value(entry, "ld")), int'(case_file.value(entry, "length")), tag));
          end else begin
            void'(stim.switch_key(4'(case_file.value(entry, "ld")), tag));
          end
          wait_response(tag);
        end
        "await": wait_response(int'(case_file.value(entry, "tag")));
        "egress": begin
          egress_hold = entry.word == "hold";
          if (!egress_hold) egress_window = MAX_EGRESS_CREDITS;
        end
        "timeout": wait_idle(int'(case_file.number(entry.word)));
        default: ;
      endcase
    end
    wait_idle();
    board.logging = 1'b0;
    egress_hold = 1'b0;
    egress_window = 16;

    // egress against the case
    expected_count = case_file.in_order.size() > board.log_in_order.size() ? case_file.in_order.size()
                                                                              : board.log_in_order.size();
    for (int i = 0; i < expected_count; i++) begin
      want = i < case_file.in_order.size() ? case_file.in_order[i] : '{"nothing", -1, 0};
      got = i < board.log_in_order.size() ? board.log_in_order[i] : '{"nothing", -1, 0};
      if (want.text != got.text || (want.number >= 0 && want.number != got.number)) begin
        board.fail(cycle, $sformatf("%s: egress flit %0d expected \"%s\"%s, got \"%s\" (D = %0d)", path, i,
                                    want.text, want.number >= 0 ? $sformatf(" with D = %0d", want.number) : "",
                                    got.text, got.number));
        break;
      end
    end
    expected_count = case_file.macs.size() > board.log_macs.size() ? case_file.macs.size() : board.log_macs.size();
    for (int i = 0; i < expected_count; i++) begin
      want = i < case_file.macs.size() ? case_file.macs[i] : '{"nothing", -1, 0};
      got = i < board.log_macs.size() ? board.log_macs[i] : '{"nothing", -1, 0};
      if (want.text != got.text || got.after < want.after) begin
        board.fail(cycle, $sformatf("%s: MAC %0d expected \"%s\" after %0d flits, got \"%s\" after %0d", path, i,
                                    want.text, want.after, got.text, got.after));
        break;
      end
    end
    $display("case %s: %0d in-order flits and %0d MACs checked by cycle %0d", path, board.log_in_order.size(),
             board.log_macs.size(), cycle);
    foreach (case_file.unobservable[i]) begin
      $display("case %s: NOT CHECKED, no port shows it: %s", path, case_file.unobservable[i]);
    end
  endtask

  task automatic run_cases();
    int exhausted;
    int starts;
    string only;
    if ($value$plusargs("case=%s", only)) begin
      run_case_file(only);
      return;
    end
    foreach (CASE_FILES[i]) run_case_file(CASE_FILES[i]);

    // exhaustion inside a batch with a switch pending: the rest of the batch starts the new set
    wait_after_reset();
    void'(stim.install(2, MIN_EPOCH, 64'hffff_ffff_ffff_ffff));
    wait_response(stim.switch_key(2));
    void'(stim.push_batch(2, MIN_EPOCH - 1));
    void'(stim.install(2, MIN_EPOCH, {$urandom, $urandom}));
    wait_idle();
    step(int'(BUSY_WINDOW));
    wait_response(stim.switch_key(2));
    starts = board.set_starts_checked;
    exhausted = board.status_seen[STATUS_EXHAUSTED];
    void'(stim.push_batch(2, 4));
    wait_idle();
    if (board.set_starts_checked != starts + 1 || board.status_seen[STATUS_EXHAUSTED] != exhausted) begin
      board.fail(cycle, "switch pending at exhaustion inside a batch: expected one SET_START and no EXHAUSTED");
    end
  endtask

  // RANDOM TRAFFIC AND RESETS
  task automatic run_random();
    int generation;
    int resets_left;
    longint next_reset;
    longint end_cycle;
    longint next_policy;
    wait_after_reset();
    generation = -1;
    resets_left = 2;
    next_reset = cycle + $urandom_range(600, 1800);
    end_cycle = cycle + 5000;
    next_policy = cycle;
    while (cycle < end_cycle) begin
      if (generation != reset_count) begin
        generation = reset_count;
        egress_hold = 1'b0;
        egress_window = 16;
        egress_rate = 100;
        wait_after_reset();
        for (int n = 0; n < 6; n++) begin
          if (n < 5 || $urandom_range(1) != 0) void'(stim.install(4'(n), $urandom_range(16, 24), {$urandom, $urandom}));
        end
        for (int n = 0; n < 6; n++) void'(stim.switch_key(4'(n)));
        wait_idle();
      end

      if (cycle >= next_reset && resets_left > 0) begin
        resets_left--;
        next_reset = cycle + $urandom_range(600, 1800);
        reset_block($urandom_range(8, 14));
        continue;
      end

      if (cycle >= next_policy) begin
        next_policy = cycle + 200;
        egress_window = $urandom_range(1, MAX_EGRESS_CREDITS);
        egress_rate = $urandom_range(20, 100);
        egress_hold = $urandom_range(9) == 0;
        ingress_rate = $urandom_range(30, 100);
      end

      if (stim.ingress_program.size() > 24) begin
        step();
        continue;
      end
      stim.push_random(4'($urandom_range(5)));
      step($urandom_range(1, 8));
    end
    egress_hold = 1'b0;
    egress_window = 16;
    egress_rate = 100;
    ingress_rate = 100;
  endtask

  // RUN
  initial begin
    int seed_value;
    int checked;
    int failures;
    board = new();
    stim = new(board);
    cycle = 0;
    rst_n = 1'b0;
    in_reset = 1'b1;
    reset_length = 10;
    reset_request = 0;
    reset_fall = 0;
    reset_rise = 10;
    reset_count = 0;
    desc_valid = 1'b0;
    desc_ld = '0;
    desc_flits = '0;
    ing_valid = 1'b0;
    ing_data = '0;
    egr_credit = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    descriptors_sent = 0;
    last_descriptor_cycle = -100;
    batches_complete = 0;
    ingress_credits = 0;
    ingress_returned = 0;
    ingress_sent = 0;
    initial_credits = 0;
    first_credit_cycle = -1;
    credit_window_reported = 1'b0;
    ingress_hold = 1'b0;
    ingress_rate = 100;
    egress_given = 0;
    egress_received = 0;
    egress_window = 16;
    egress_rate = 100;
    egress_hold = 1'b0;
    egress_budget = -1;
    first_descriptor_after_reset = -1;
    first_flit_after_reset = -1;
    first_egress_credit_after_reset = -1;
    data_spacing = 0;
    last_data_cycle = -100;
    delayed_batch = -1;
    first_flit_delay = 0;
    descriptor_stalls = 0;
    lead_overruns = 0;
    hold_idle_inputs = 1'b0;
    last_sent_batch = -1;
    run_limit = RUN_CYCLES;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if ($value$plusargs("seed=%d", seed_value)) void'($urandom(seed_value));
    board.verbose = $test$plusargs("verbose");
    engine_ready = 1'b1;

    foreach (ANSWER_FILES[i]) begin
      failures = check_known_answers(ANSWER_FILES[i], checked);
      if (failures != 0 || checked == 0) begin
        board.fail(0, $sformatf("reference model: %0d of %0d known-answer records failed in %s (-1: file not read)",
                                failures, checked, ANSWER_FILES[i]));
        finish_run();
      end
      $display("reference model: %0d records of %s pass", checked, ANSWER_FILES[i]);
    end

    case (test_name)
      "workload": run_workload();
      "long":     run_long();
      "install_stream": run_install_stream();
      "install_ready":  run_install_ready();
      "install": begin
        run_install_stream();
        reset_block(8);
        run_install_ready();
      end
      "config":   run_config();
      "rotation": run_rotation();
      "order":    run_order();
      "credits":  run_credits();
      "reset":    run_reset();
      "random":   run_random();
      "cases":    run_cases();
      default: board.fail(cycle, {"unknown test ", test_name});
    endcase
    wait_idle();
    step(20);
    if (!drained()) board.fail(cycle, "activity after drain");
    finish_run();
  end

endmodule
