module config_wait_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import ide_reference_pkg::*;
  import ide_scoreboard_pkg::*;
  import ide_stimulus_pkg::*;

  localparam int LEAD = 41;
  localparam int INGRESS_ENTRIES = 8;
  localparam int QUIET = 16;
  localparam int EGRESS_WINDOW = 31;
  localparam int SPACING = 4;
  localparam int INSTALL_LD = 6;
  localparam int FOLLOWER_LD = 7;
  localparam int STREAM_LDS = 15;
  localparam int STREAM_FLITS = 3000;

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
    .scan_en    (1'b0),
    .scan_in    (56'd0),
    .scan_out   (scan_out)
  );

  initial begin
    forever begin
      #0.472 clk = 1'b1;
      #0.471 clk = 1'b0;
    end
  end

  ide_scoreboard board;
  ide_stimulus stim;

  // ENGINE STATE
  bit engine_ready = 1'b0;
  longint cycle = 0;
  longint reset_rise = 10;
  longint run_limit = 4000000;
  longint descriptor_cycle [$];
  longint last_descriptor_cycle = -100;
  longint last_data_cycle = -100;
  int descriptors_sent = 0;
  int batches_complete = 0;
  int ingress_credits = 0;
  longint egress_given = 0;
  longint egress_received = 0;
  int data_spacing = 0;

  // CYCLE ENGINE
  // Sampled and driven at the falling edge, in the order of the sign-off bench's engine, so
  // that the same program gives the same cycles. A credit seen in a cycle is used from the next.
  always @(negedge clk) if (engine_ready) begin
    cycle++;
    if (cycle == reset_rise) rst_n = 1'b1;

    // egress flit
    if (egr_valid === 1'b1) begin
      if (egress_received >= egress_given) board.fail(cycle, "egress flit without a credit");
      egress_received++;
      board.egress(egr_data, cycle, descriptors_sent);
    end

    // descriptor
    desc_valid = 1'b0;
    if (stim.descriptor_program.size() > 0 && cycle >= last_descriptor_cycle + stim.descriptor_program[0].gap
        && cycle >= stim.descriptor_program[0].not_before) begin
      desc_valid = 1'b1;
      desc_ld = stim.descriptor_program[0].ld;
      desc_flits = 6'(stim.descriptor_program[0].flits - 1);
      if (desc_ready === 1'b1) begin
        board.descriptor(stim.descriptor_program[0].ld, stim.descriptor_program[0].flits);
        descriptor_cycle.push_back(cycle);
        void'(stim.descriptor_program.pop_front());
        descriptors_sent++;
        last_descriptor_cycle = cycle;
      end
    end

    // ingress flit
    ing_valid = 1'b0;
    if (ingress_credits > 0 && stim.ingress_program.size() > 0 && cycle >= stim.ingress_program[0].not_before
        && (!stim.ingress_program[0].is_data || cycle >= last_data_cycle + data_spacing)) begin
      if (!stim.ingress_program[0].is_data
          || (stim.ingress_program[0].batch < descriptors_sent
              && cycle >= descriptor_cycle[stim.ingress_program[0].batch] + LEAD)) begin
        ing_valid = 1'b1;
        ing_data = stim.ingress_program[0].flit;
        if (stim.ingress_program[0].is_data) last_data_cycle = cycle;
        ingress_credits--;
        board.ingress_sent(stim.ingress_program[0].flit, stim.ingress_program[0].is_data, stim.ingress_program[0].batch,
                           cycle, batches_complete);
        if (stim.ingress_program[0].is_data && stim.ingress_program[0].last_of_batch) batches_complete++;
        void'(stim.ingress_program.pop_front());
      end
    end

    // egress credit
    egr_credit = 1'b0;
    if (cycle >= reset_rise + QUIET && egress_given - egress_received < EGRESS_WINDOW) begin
      egr_credit = 1'b1;
      egress_given++;
    end

    // ingress credit
    if (cycle > reset_rise + QUIET && ing_credit === 1'b1) ingress_credits++;

    if (board.errors > 20 || cycle > run_limit) begin
      if (cycle > run_limit) board.fail(cycle, "run cycle limit reached");
      finish_run();
    end
  end

  // HELPERS
  string test_name;

  task automatic step(int cycles = 1);
    repeat (cycles) @(posedge clk);
  endtask

  function automatic bit drained();
    return stim.empty() && board.idle() && ingress_credits == INGRESS_ENTRIES;
  endfunction

  task automatic wait_idle(int timeout = 20000);
    longint start;
    start = cycle;
    while (!drained()) begin
      if (cycle - start > timeout) begin
        board.fail(cycle, $sformatf("not drained after %0d cycles", timeout));
        finish_run();
      end
      step();
    end
  endtask

  task automatic finish_run();
    $display("SUMMARY test=%s cycles=%0d data=%0d macs=%0d responses=%0d errors=%0d", test_name, cycle,
             board.data_checked, board.macs_checked, board.responses_checked, board.errors);
    if (board.errors == 0) $display("DRIVER PASS");
    else $display("DRIVER FAIL");
    $finish;
  endtask

  task automatic expect_answer(int tag, logic [3:0] status, string what);
    board.expect_status(cycle, tag, status, what);
  endtask

  // Keys the LDs on set B with a random counter and takes each switch with one flit.
  task automatic key_lds(int lds [$], int epochs [$]);
    foreach (lds[i]) void'(stim.install(4'(lds[i]), epochs[i], {$urandom, $urandom}));
    wait_idle();
    step(int'(BUSY_WINDOW));
    foreach (lds[i]) void'(stim.switch_key(4'(lds[i])));
    wait_idle();
    foreach (lds[i]) void'(stim.push_batch(4'(lds[i]), 1));
    wait_idle();
  endtask

  // Closes every open epoch of the LDs, so the next load starts each at position 0.
  task automatic realign(int first, int last);
    int position;
    int epoch;
    for (int ld = first; ld <= last; ld++) begin
      position = board.contexts[{board.active_set[ld], 4'(ld)}].position;
      epoch = board.contexts[{board.active_set[ld], 4'(ld)}].epoch;
      if (position == 0 || !board.contexts[{board.active_set[ld], 4'(ld)}].valid) continue;
      for (int left = epoch - position; left > 0; left -= 64) void'(stim.push_batch(4'(ld), left < 64 ? left : 64));
    end
    wait_idle();
  endtask

  // Install and follower targets each hold a valid pending set that was never used.
  task automatic prepare_targets();
    void'(stim.install(4'(INSTALL_LD), MIN_EPOCH, {$urandom, $urandom}));
    void'(stim.install(4'(FOLLOWER_LD), MIN_EPOCH, {$urandom, $urandom}));
    wait_idle();
    step(int'(BUSY_WINDOW));
  endtask

  // CONFIG PAIR
  int install_tag;
  int follower_tag;
  string follower_name;

  function automatic void push_pair(longint not_before);
    install_tag = stim.install(4'(INSTALL_LD), MIN_EPOCH, {$urandom, $urandom}, not_before);
    case (follower_name)
      "status":  follower_tag = stim.read_status(4'(FOLLOWER_LD));
      "install": follower_tag = stim.install(4'(FOLLOWER_LD), MIN_EPOCH, {$urandom, $urandom});
      "seed":    follower_tag = stim.seed(4'(FOLLOWER_LD), {$urandom, $urandom});
      "length":  follower_tag = stim.set_epoch(4'(FOLLOWER_LD), 32);
      default:   follower_tag = -1;
    endcase
  endfunction

  function automatic longint answered(int tag);
    if (tag < 0 || !board.response_cycle_of_tag.exists(tag)) return -1;
    return board.response_cycle_of_tag[tag];
  endfunction

  function automatic longint arrived(int tag);
    if (tag < 0 || !board.request_cycle_of_tag.exists(tag)) return -1;
    return board.request_cycle_of_tag[tag];
  endfunction

  // One result line. The install's arrival is also given against the descriptor of the batch
  // it was placed in.
  task automatic report(string style, int batch_flits, int epoch, int lds, int offset, int batch, int first_data,
                        string detail = "");
    longint install_answer;
    longint follower_answer;
    longint worst;
    longint best;
    install_answer = answered(install_tag);
    follower_answer = answered(follower_tag);
    expect_answer(install_tag, STATUS_OK, "install");
    if (follower_tag >= 0) expect_answer(follower_tag, STATUS_OK, {"follower ", follower_name});
    worst = 0;
    best = -1;
    for (int i = first_data; i < board.data_checked; i++) begin
      if (board.data_latency[i] > worst) worst = board.data_latency[i];
      if (best < 0 || board.data_latency[i] < best) best = board.data_latency[i];
    end
    $display("CASE style=%s batch=%0d epoch=%0d lds=%0d offset=%0d follower=%s arrival=%0d install=%0d from_descriptor=%0d follower_wait=%0d gap=%0d data_best=%0d data_worst=%0d%s",
             style, batch_flits, epoch, lds, offset, follower_name,
             arrived(install_tag) - descriptor_cycle[batch],
             install_answer - arrived(install_tag),
             install_answer - descriptor_cycle[batch],
             follower_tag < 0 ? -1 : follower_answer - arrived(follower_tag),
             follower_tag < 0 ? -1 : follower_answer - install_answer,
             best, worst, detail);
  endtask

  // REFERENCE CASES
  // LD 1 at E = 16 and LD 2 at E = 64. A 64-flit batch of LD 2 transfers in the cycle the
  // install reaches ingress, a STATUS follows, then the batch's flits as credits allow.
  task automatic run_reference();
    longint start;
    int batch;
    int tag;
    longint worst;
    longint wait_cycles;
    key_lds({1, 2}, {16, 64});
    realign(1, 2);
    prepare_targets();

    // STATUS on an idle block
    tag = stim.read_status(4'(FOLLOWER_LD));
    wait_idle();
    $display("REFERENCE status_idle=%0d", answered(tag) - arrived(tag));
    step(int'(BUSY_WINDOW));

    // STATUS behind a 64-flit batch alone, at each offset from its descriptor
    for (int ld = 1; ld <= 2; ld++) begin
      worst = 0;
      for (int offset = -4; offset <= 40; offset++) begin
        start = cycle + 20;
        batch = stim.push_descriptor(4'(ld), 64, 0, start);
        tag = stim.read_status(4'(FOLLOWER_LD), start + offset);
        stim.push_flits(batch);
        wait_idle();
        wait_cycles = answered(tag) - arrived(tag);
        $display("REFERENCE status_behind_batch epoch=%0d offset=%0d wait=%0d", ld == 1 ? 16 : 64,
                 arrived(tag) - descriptor_cycle[batch], wait_cycles);
        if (wait_cycles > worst) worst = wait_cycles;
        realign(ld, ld);
        step(int'(BUSY_WINDOW));
      end
      $display("REFERENCE status_behind_batch_worst epoch=%0d wait=%0d", ld == 1 ? 16 : 64, worst);
    end

    // the install and its STATUS
    follower_name = "status";
    start = cycle + 20;
    batch = stim.push_descriptor(2, 64, 0, start);
    push_pair(start);
    stim.push_flits(batch);
    wait_idle();
    $display("REFERENCE install_from_descriptor=%0d status_from_descriptor=%0d gap=%0d",
             answered(install_tag) - descriptor_cycle[batch], answered(follower_tag) - descriptor_cycle[batch],
             answered(follower_tag) - answered(install_tag));
    expect_answer(install_tag, STATUS_OK, "reference install");
  endtask

  // IDLE BLOCK
  // One batch on an idle block, the install offset cycles after its descriptor and ahead of
  // its data flits, which follow as credits allow.
  task automatic run_idle(int batch_flits, int epoch, int offsets [$]);
    longint start;
    int batch;
    int ld;
    int first;
    ld = epoch == 16 ? 1 : 2;
    key_lds({1, 2}, {16, 64});
    realign(1, 2);
    prepare_targets();
    foreach (offsets[k]) begin
      first = board.data_checked;
      start = cycle + 20;
      batch = stim.push_descriptor(4'(ld), batch_flits, 0, start);
      push_pair(start + offsets[k]);
      stim.push_flits(batch);
      wait_idle();
      report("idle", batch_flits, epoch, 1, offsets[k], batch, first);
      realign(ld, ld);
      step(int'(BUSY_WINDOW));
    end
  endtask

  // SUSTAINED LOAD
  // Batch i of LD (i mod lds), descriptor at cycle 4Bi and flit j at 41 + 4(Bi + j), as the
  // long-batch rows of the sign-off bench. The install goes on ingress offset cycles after the
  // descriptor of a batch well into the load, and the load runs on long enough for its
  // preparation to finish under it.
  task automatic run_loaded(int batch_flits, int epoch, int lds, int offsets [$]);
    int key_list [$];
    int epoch_list [$];
    longint start;
    longint install_at;
    longint flit_at;
    int batch [$];
    int install_batch;
    int batches;
    int first;
    bit placed;
    for (int ld = 0; ld < lds; ld++) begin
      key_list.push_back(ld);
      epoch_list.push_back(epoch);
    end
    key_lds(key_list, epoch_list);
    prepare_targets();
    install_batch = (160 + batch_flits - 1) / batch_flits;
    if (install_batch < 3) install_batch = 3;
    batches = install_batch + ((256 + batch_flits - 1) / batch_flits < 3 ? 3 : (256 + batch_flits - 1) / batch_flits);
    foreach (offsets[k]) begin
      realign(0, lds - 1);
      step(int'(BUSY_WINDOW));
      first = board.data_checked;
      start = cycle + 1;
      install_at = start + 4 * batch_flits * install_batch + offsets[k];
      batch.delete();
      for (int i = 0; i < batches; i++) batch.push_back(stim.push_descriptor(4'(i % lds), batch_flits, 0, start + 4 * batch_flits * i));
      placed = 1'b0;
      for (int i = 0; i < batches; i++) begin
        for (int j = 0; j < batch_flits; j++) begin
          flit_at = start + LEAD + 4 * (batch_flits * i + j);
          if (!placed && flit_at > install_at) begin
            push_pair(install_at);
            placed = 1'b1;
          end
          stim.push_flits(batch[i], j, 1, flit_at);
        end
      end
      if (!placed) push_pair(install_at);
      wait_idle(8 * batches * batch_flits + 4000);
      report("loaded", batch_flits, epoch, lds, offsets[k], batch[install_batch], first);
    end
  endtask

  // TWO BATCHES ON AN IDLE BLOCK
  // The first batch, of LD 1 at E = 16, is followed delay cycles later by a second batch on
  // LD 2 at E = 64 or LD 3 at E = 16. LD 3 starts 8 flits into its epoch, so a 64-flit batch
  // of it makes five segments. The scheduler can take the second batch just as the
  // preparation's last job leaves, and the follower then also waits for its boundary.
  task automatic run_two_batches(int first_flits, int first_position, int second_flits, int second_epoch,
                                 int delays [$], int offsets [$]);
    longint start;
    int batch;
    int second;
    int second_ld;
    int first;
    second_ld = second_epoch == 16 ? 3 : 2;
    key_lds({1, 2, 3}, {16, 64, 16});
    prepare_targets();
    foreach (delays[i]) begin
      foreach (offsets[k]) begin
        realign(1, 3);
        if (second_ld == 3) void'(stim.push_batch(3, 8));
        if (first_position > 0) void'(stim.push_batch(1, first_position));
        wait_idle();
        step(int'(BUSY_WINDOW));
        first = board.data_checked;
        start = cycle + 20;
        batch = stim.push_descriptor(1, first_flits, 0, start);
        second = stim.push_descriptor(4'(second_ld), second_flits, 0, start + delays[i]);
        push_pair(start + offsets[k]);
        stim.push_flits(batch);
        stim.push_flits(second);
        wait_idle();
        report("two_batches", first_flits, 16, 2, offsets[k], batch, first,
               $sformatf(" first_position=%0d second=%0d second_epoch=%0d delay=%0d", first_position, second_flits,
                         second_epoch, delays[i]));
      end
    end
  endtask

  // RANDOM TRAFFIC
  // A few batches of random size on LDs 0 to 3, then after a random pause a batch with the
  // install at a random offset from its descriptor, and sometimes one more batch right behind.
  // The epoch ends of the earlier batches bring tag mask jobs due at random points.
  task automatic run_random(int events);
    longint start;
    int batch;
    int extra;
    int first;
    int offset;
    logic [3:0] ld;
    string followers [4] = '{"status", "install", "seed", "length"};
    key_lds({0, 1, 2, 3}, {16, 16, 64, 32});
    prepare_targets();
    for (int event_number = 0; event_number < events; event_number++) begin
      string history;
      int pause;
      int extra_delay;
      follower_name = followers[$urandom_range(3)];
      history = "";
      for (int ld = 0; ld < 4; ld++) begin
        history = {history, $sformatf("%0d:%0d,", ld, board.contexts[{board.active_set[ld], 4'(ld)}].position)};
      end
      for (int k = $urandom_range(3); k > 0; k--) begin
        batch = stim.push_batch(4'($urandom_range(3)), $urandom_range(1, 64), $urandom_range(8));
        history = {history, $sformatf("/%0dx%0d+%0d", stim.descriptor_program[$].ld, stim.batch_flits[batch],
                                      stim.descriptor_program[$].gap)};
      end
      pause = $urandom_range(200);
      step(pause);
      first = board.data_checked;
      start = cycle + 20;
      offset = $urandom_range(60) - 20;
      batch = stim.push_descriptor(4'($urandom_range(3)), $urandom_range(1, 64), 0, start);
      history = {history, $sformatf("/pause%0d/%0dx%0d", pause, stim.descriptor_program[$].ld, stim.batch_flits[batch])};
      extra = -1;
      if ($urandom_range(1) == 1) begin
        extra_delay = $urandom_range(30);
        extra = stim.push_descriptor(4'($urandom_range(3)), $urandom_range(1, 64), 0, start + extra_delay);
        history = {history, $sformatf("/%0dx%0d@%0d", stim.descriptor_program[$].ld, stim.batch_flits[extra],
                                      extra_delay)};
      end
      // positions of LDs 0 to 3, earlier batches (LD x flits + gap), pause, main and extra batch
      $display("EVENT %0d cycle=%0d %s", event_number, cycle, history);
      push_pair(start + offset);
      stim.push_flits(batch);
      if (extra >= 0) stim.push_flits(extra);
      wait_idle();
      ld = board.descriptors[batch].ld;
      report("random", stim.batch_flits[batch], board.contexts[{board.active_set[ld], ld}].epoch, extra >= 0 ? 2 : 1,
             offset, batch, first);
      step(300);
    end
  endtask

  // INSTALL IN THE 1-FLIT STREAM
  // The sign-off bench's install_stream load, with the follower right behind the KEY_INSTALL of
  // LD 15, which follows data flit install_after. The KEY_SWITCH of LD 15 follows switch_after.
  task automatic run_stream(int install_after, int switch_after);
    longint reference;
    longint start;
    longint worst;
    longint span;
    longint slowest;
    int reference_batch [16];
    int first;
    int worst_start;
    int switch_tag;
    int keys [$];
    int epochs [$];
    for (int ld = 0; ld < STREAM_LDS; ld++) void'(stim.install(4'(ld), MIN_EPOCH, {$urandom, $urandom}));
    wait_idle();
    step(int'(BUSY_WINDOW));
    for (int ld = 0; ld < STREAM_LDS; ld++) void'(stim.switch_key(4'(ld)));
    wait_idle();

    // one reference flit for each of the 16 LDs, LD 15's discarded
    for (int ld = 0; ld < 16; ld++) reference_batch[ld] = stim.push_descriptor(4'(ld), 1);
    step(4 * LEAD);
    for (int ld = 0; ld < 16; ld++) stim.push_flits(reference_batch[ld]);
    wait_idle();
    reference = -1;
    for (int i = board.data_latency.size() - STREAM_LDS; i < board.data_latency.size(); i++) begin
      if (reference < 0 || board.data_latency[i] < reference) reference = board.data_latency[i];
    end

    first = board.data_checked;
    start = cycle + 1;
    install_tag = -1;
    follower_tag = -1;
    switch_tag = -1;
    for (int i = 0; i < STREAM_FLITS; i++) begin
      void'(stim.push_timed_batch(4'(i % STREAM_LDS), 1, start + 4 * i, start + LEAD + 4 * i, 0));
      if (i == install_after) begin
        install_tag = stim.install(4'(STREAM_LDS), MIN_EPOCH, {$urandom, $urandom});
        case (follower_name)
          "status":  follower_tag = stim.read_status(4'(STREAM_LDS));
          "install": follower_tag = stim.install(4'(STREAM_LDS - 1), MIN_EPOCH, {$urandom, $urandom});
          default:   ;
        endcase
      end
      if (i == switch_after) switch_tag = stim.switch_key(4'(STREAM_LDS));
    end
    wait_idle(8 * STREAM_FLITS + 2000);
    expect_answer(install_tag, STATUS_OK, "stream install");
    expect_answer(switch_tag, STATUS_OK, "stream switch");
    if (follower_tag >= 0) expect_answer(follower_tag, STATUS_OK, {"stream follower ", follower_name});
    if (board.data_checked - first != STREAM_FLITS) begin
      board.fail(cycle, $sformatf("stream: %0d data flits, expected %0d", board.data_checked - first, STREAM_FLITS));
      return;
    end

    slowest = 0;
    for (int i = first; i < first + STREAM_FLITS; i++) begin
      if (board.data_latency[i] > slowest) slowest = board.data_latency[i];
    end
    worst = 0;
    worst_start = 0;
    for (int i = first; i + 1000 < first + STREAM_FLITS; i++) begin
      span = board.data_egress_cycle[i + 1000] - board.data_egress_cycle[i];
      if (span > worst) begin
        worst = span;
        worst_start = i - first;
      end
    end
    $display("STREAM install_after=%0d switch_after=%0d follower=%s install_wait=%0d follower_wait=%0d gap=%0d reference=%0d data_worst=%0d window=%0d window_start=%0d window_32=%0d",
             install_after, switch_after, follower_name,
             answered(install_tag) - arrived(install_tag),
             follower_tag < 0 ? -1 : answered(follower_tag) - arrived(follower_tag),
             follower_tag < 0 ? -1 : answered(follower_tag) - answered(install_tag),
             reference, slowest, worst, worst_start,
             board.data_egress_cycle[first + 1032] - board.data_egress_cycle[first + 32]);
  endtask

  // OFFSET LISTS
  function automatic void offset_range(ref int offsets [$], input int first, input int last, input int stride);
    for (int offset = first; offset <= last; offset += stride) offsets.push_back(offset);
  endfunction

  // RUN
  initial begin
    int batch_flits;
    int epoch;
    int lds;
    int install_after;
    int switch_after;
    int offsets [$];
    int events;
    int seed_value;
    board = new();
    stim = new(board);
    rst_n = 1'b0;
    desc_valid = 1'b0;
    desc_ld = '0;
    desc_flits = '0;
    ing_valid = 1'b0;
    ing_data = '0;
    egr_credit = 1'b0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "reference";
    if (!$value$plusargs("follower=%s", follower_name)) follower_name = "status";
    if (!$value$plusargs("batch_flits=%d", batch_flits)) batch_flits = 64;
    if (!$value$plusargs("epoch=%d", epoch)) epoch = 64;
    if (!$value$plusargs("lds=%d", lds)) lds = 2;
    if (!$value$plusargs("install_after=%d", install_after)) install_after = 300;
    if (!$value$plusargs("switch_after=%d", switch_after)) switch_after = install_after < 600 ? 600 : install_after + 300;
    engine_ready = 1'b1;
    while (cycle < reset_rise + 2 * QUIET + 2) step();

    case (test_name)
      "reference": run_reference();
      "idle": begin
        offset_range(offsets, -16, 48, 1);
        run_idle(batch_flits, epoch, offsets);
      end
      "loaded": begin
        offset_range(offsets, -16, 48, 1);
        offset_range(offsets, 56, 4 * batch_flits + LEAD + 8, 8);
        run_loaded(batch_flits, epoch, lds, offsets);
      end
      "two_batches": begin
        int first_flits;
        int first_position;
        int second_flits;
        int delays [$];
        if (!$value$plusargs("first_flits=%d", first_flits)) first_flits = 16;
        if (!$value$plusargs("first_position=%d", first_position)) first_position = 0;
        if (!$value$plusargs("second_flits=%d", second_flits)) second_flits = 64;
        delays = {0, 1, 2, 3, 4, 6, 8, 12, 16, 24};
        offset_range(offsets, -14, 6, 1);
        run_two_batches(first_flits, first_position, second_flits, epoch, delays, offsets);
      end
      "random": begin
        if (!$value$plusargs("events=%d", events)) events = 2000;
        if ($value$plusargs("seed=%d", seed_value)) void'($urandom(seed_value));
        run_random(events);
      end
      "stream": run_stream(install_after, switch_after);
      default: board.fail(cycle, {"unknown test ", test_name});
    endcase
    wait_idle();
    finish_run();
  end

endmodule
