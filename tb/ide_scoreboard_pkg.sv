package ide_scoreboard_pkg;

  import ide_reference_pkg::*;

  // A BUSY answer is accepted within this many cycles of the context's last visible work
  // (a data or MAC flit out, a preparation started). Tests that expect OK wait longer.
  localparam longint BUSY_WINDOW = 400;

  typedef struct {
    bit valid;
    bit used;
    bit exhausted;
    round_keys_t keys;
    logic [127:0] hash_key;
    logic [31:0] fixed;
    int epoch;
    logic [63:0] counter;
    int position;
    longint prep_cycle;      // response of the last accepted preparation
    longint activity_cycle;  // last data or MAC flit out
    int queued;              // flits scheduled and not yet out
    int macs_waiting;        // epochs ended in the schedule, MAC not yet out
    logic [127:0] hash;      // running GHASH of the open epoch at egress
    int hashed;              // flits in that hash
  } context_t;

  typedef struct {
    bit discard;
    logic [3:0] status;
    int batch;
    logic [3:0] ld;
    bit set;
    int context_number;
    round_keys_t keys;
    logic [127:0] hash_key;
    logic [31:0] fixed;
    logic [63:0] counter;
    int position;
    int epoch;
    bit set_start;
  } flit_plan_t;

  typedef struct {
    logic [543:0] flit;
    bit is_data;
    int batch;
    longint cycle;
    int complete_before;     // batches whose flits all came earlier
  } ingress_t;

  typedef struct {
    logic [543:0] flit;
    int context_number;
    int epoch_flits;
  } mac_t;

  typedef struct {
    logic [3:0] ld;
    int flits;
  } descriptor_t;

  // One egress flit as a directed case names it, in the words of tests/cases/README.md.
  typedef struct {
    string text;
    longint number;          // D of a response, -1 where not checked
    int after;               // in-order flits that a MAC must follow
  } case_item_t;

  class ide_scoreboard;

    context_t contexts [32];
    bit active_set [16];
    bit switch_pending [16];
    descriptor_t descriptors [$];
    ingress_t ingress [$];
    flit_plan_t plans [$];
    mac_t macs [$];
    int scheduled;
    bit start_sent;

    // statistics over the run
    int errors;
    int data_checked;
    int macs_checked;
    int responses_checked;
    int discards_checked;
    int set_starts_checked;
    int status_seen [16];
    logic [3:0] status_of_tag [int];
    logic [543:0] response_of_tag [int];
    longint response_cycle_of_tag [int];   // egress cycle of the response
    longint request_cycle_of_tag [int];    // ingress cycle of the config flit
    longint data_latency [$];
    longint data_egress_cycle [$];
    int long_epoch_macs;
    bit verbose;
    case_item_t log_in_order [$];
    case_item_t log_macs [$];
    bit logging;

    function new();
      errors = 0;
      data_checked = 0;
      macs_checked = 0;
      responses_checked = 0;
      discards_checked = 0;
      set_starts_checked = 0;
      long_epoch_macs = 0;
      verbose = 1'b0;
      logging = 1'b0;
      foreach (status_seen[i]) status_seen[i] = 0;
      reset();
    endfunction

    // Reset discards everything in flight and invalidates every context.
    function void reset();
      foreach (contexts[i]) begin
        contexts[i].valid = 1'b0;
        contexts[i].used = 1'b0;
        contexts[i].exhausted = 1'b0;
        contexts[i].keys = '0;
        contexts[i].hash_key = '0;
        contexts[i].fixed = '0;
        contexts[i].epoch = 0;
        contexts[i].counter = '0;
        contexts[i].position = 0;
        contexts[i].prep_cycle = -BUSY_WINDOW;
        contexts[i].activity_cycle = -BUSY_WINDOW;
        contexts[i].queued = 0;
        contexts[i].macs_waiting = 0;
        contexts[i].hash = '0;
        contexts[i].hashed = 0;
      end
      foreach (active_set[i]) begin
        active_set[i] = 1'b0;
        switch_pending[i] = 1'b0;
      end
      descriptors.delete();
      ingress.delete();
      plans.delete();
      macs.delete();
      scheduled = 0;
      start_sent = 1'b0;
    endfunction

    function void log(string text, longint number = -1, bit mac = 1'b0);
      case_item_t item;
      if (!logging) return;
      item.text = text;
      item.number = number;
      item.after = log_in_order.size();
      if (mac) log_macs.push_back(item);
      else log_in_order.push_back(item);
    endfunction

    function void fail(longint cycle, string message);
      errors++;
      if (errors <= 20) $display("BENCH FAIL cycle %0d: %s", cycle, message);
    endfunction

    function bit idle();
      return ingress.size() == 0 && macs.size() == 0;
    endfunction

    function void descriptor(logic [3:0] ld, int flits);
      descriptor_t entry;
      entry.ld = ld;
      entry.flits = flits;
      descriptors.push_back(entry);
    endfunction

    function void ingress_sent(logic [543:0] flit, bit is_data, int batch, longint cycle, int complete_before);
      ingress_t entry;
      entry.flit = flit;
      entry.is_data = is_data;
      entry.batch = batch;
      entry.cycle = cycle;
      entry.complete_before = complete_before;
      ingress.push_back(entry);
    endfunction

    // SCHEDULER ORDER
    function void plan_flit(int batch, logic [3:0] ld, int number, int position, bit discard,
                            logic [3:0] status, bit set_start);
      flit_plan_t plan;
      plan.discard = discard;
      plan.status = status;
      plan.batch = batch;
      plan.ld = ld;
      plan.set = number[4];
      plan.context_number = number;
      plan.keys = contexts[number].keys;
      plan.hash_key = contexts[number].hash_key;
      plan.fixed = contexts[number].fixed;
      plan.counter = contexts[number].counter;
      plan.position = position;
      plan.epoch = contexts[number].epoch;
      plan.set_start = set_start;
      plans.push_back(plan);
    endfunction

    function void schedule_batch(int batch);
      logic [3:0] ld;
      int remaining;
      int number;
      int length;
      bit open_epoch;
      bit starting;
      ld = descriptors[batch].ld;
      remaining = descriptors[batch].flits;
      starting = 1'b0;
      while (remaining > 0) begin
        number = {active_set[ld], ld};
        open_epoch = contexts[number].valid && !contexts[number].exhausted && contexts[number].position != 0;
        if (switch_pending[ld] && !open_epoch) begin
          active_set[ld] = !active_set[ld];
          switch_pending[ld] = 1'b0;
          starting = 1'b1;
          continue;
        end

        if (!contexts[number].valid || contexts[number].exhausted) begin
          for (int i = 0; i < remaining; i++) begin
            plan_flit(batch, ld, number, 0, 1'b1,
                      contexts[number].valid ? STATUS_EXHAUSTED : STATUS_NO_KEY, 1'b0);
          end
          break;
        end

        length = contexts[number].epoch - contexts[number].position;
        if (length > remaining) length = remaining;
        for (int i = 0; i < length; i++) begin
          plan_flit(batch, ld, number, contexts[number].position + i, 1'b0, STATUS_OK, starting && i == 0);
        end
        starting = 1'b0;
        contexts[number].used = 1'b1;
        contexts[number].queued += length;
        contexts[number].position += length;
        if (contexts[number].position == contexts[number].epoch) begin
          contexts[number].position = 0;
          contexts[number].macs_waiting++;
          if (contexts[number].counter == '1) contexts[number].exhausted = 1'b1;
          else contexts[number].counter++;
        end
        remaining -= length;
      end
    endfunction

    function void schedule_to(int count);
      while (scheduled < count) begin
        schedule_batch(scheduled);
        scheduled++;
      end
    endfunction

    // FLIT COMPARE
    function string field_report(logic [543:0] expected, logic [543:0] got);
      string text;
      text = $sformatf("header expected %08h got %08h", expected[543:512], got[543:512]);
      for (int i = 3; i >= 0; i--) begin
        if (expected[128 * i +: 128] != got[128 * i +: 128]) begin
          text = {text, $sformatf("; block %0d expected %032h got %032h", i, expected[128 * i +: 128],
                                  got[128 * i +: 128])};
        end
      end
      return text;
    endfunction

    function bit compare(longint cycle, string what, logic [543:0] expected, logic [543:0] got);
      if (expected === got) return 1'b1;
      fail(cycle, {what, ": ", field_report(expected, got)});
      return 1'b0;
    endfunction

    // EGRESS
    // number_limit is the count of descriptors transferred before this cycle.
    function void egress(logic [543:0] flit, longint cycle, int number_limit);
      if (verbose) begin
        $display("egress %0d: kind %0d LD %0d op %0d tag %02h status %s D %0d", cycle, flit[543:542], flit[541:538],
                 flit[537:534], flit[533:526], status_name(flit[525:522]), flit[31:0]);
      end
      if (flit[543:542] === KIND_MAC) begin
        check_mac(flit, cycle);
        return;
      end

      if (ingress.size() == 0) begin
        fail(cycle, $sformatf("egress flit with nothing to answer: %s", field_report('0, flit)));
        return;
      end

      if (ingress[0].is_data) check_data(flit, cycle);
      else check_config(flit, cycle, number_limit);
    endfunction

    function void check_mac(logic [543:0] flit, longint cycle);
      mac_t expected;
      if (macs.size() == 0) begin
        fail(cycle, $sformatf("MAC flit before its epoch's last data flit, or none expected: LD %0d set %0d counter %016h",
                              flit[541:538], flit[537], flit[159:96]));
        return;
      end
      expected = macs.pop_front();
      void'(compare(cycle, $sformatf("MAC %0d (LD %0d, set %0d, counter %016h)", macs_checked,
                                     expected.flit[541:538], expected.flit[537], expected.flit[159:96]),
                    expected.flit, flit));
      macs_checked++;
      log($sformatf("mac ld=%0d set=%s counter=0x%0h", expected.flit[541:538], expected.flit[537] ? "B" : "A",
                    expected.flit[159:96]), -1, 1'b1);
      if (expected.epoch_flits > 16) long_epoch_macs++;
      contexts[expected.context_number].macs_waiting--;
      contexts[expected.context_number].activity_cycle = cycle;
    endfunction

    function void check_data(logic [543:0] flit, longint cycle);
      ingress_t item;
      flit_plan_t plan;
      logic [543:0] expected;
      logic [511:0] start_payload;
      logic [511:0] ciphertext;
      int number;

      item = ingress[0];
      schedule_to(item.batch + 1);
      if (plans.size() == 0) begin
        fail(cycle, "bench: no plan for a data flit");
        void'(ingress.pop_front());
        return;
      end
      plan = plans[0];

      if (plan.set_start && !start_sent) begin
        start_payload = '0;
        start_payload[32] = plan.set;
        start_payload[127:64] = plan.counter;
        expected = response_flit(plan.ld, OP_SET_START, 8'h00, STATUS_OK, 32'(plan.batch), start_payload);
        void'(compare(cycle, $sformatf("SET_START before data flit %0d (batch %0d)", data_checked, plan.batch),
                      expected, flit));
        set_starts_checked++;
        responses_checked++;
        log($sformatf("set_start ld=%0d set=%s counter=0x%0h", plan.ld, plan.set ? "B" : "A", plan.counter));
        start_sent = 1'b1;
        return;
      end

      void'(ingress.pop_front());
      void'(plans.pop_front());
      start_sent = 1'b0;

      if (plan.discard) begin
        expected = response_flit(plan.ld, 4'd0, 8'h00, plan.status, 32'(plan.batch), '0);
        void'(compare(cycle, $sformatf("discard response %0d (batch %0d)", discards_checked, plan.batch),
                      expected, flit));
        discards_checked++;
        responses_checked++;
        status_seen[plan.status]++;
        log($sformatf("discard ld=%0d status=%s", plan.ld, status_name(plan.status)));
        return;
      end

      number = plan.context_number;
      ciphertext = item.flit[511:0] ^ flit_keystream(plan.keys, plan.fixed, plan.counter, plan.position);
      expected = {item.flit[543:512], ciphertext};
      void'(compare(cycle, $sformatf("data flit %0d (batch %0d, LD %0d, set %0d, counter %016h, position %0d)",
                                     data_checked, plan.batch, plan.ld, plan.set, plan.counter, plan.position),
                    expected, flit));
      data_checked++;
      log($sformatf("data ld=%0d set=%s counter=0x%0h position=%0d", plan.ld, plan.set ? "B" : "A", plan.counter,
                    plan.position));
      data_latency.push_back(cycle - item.cycle);
      data_egress_cycle.push_back(cycle);
      contexts[number].queued--;
      contexts[number].activity_cycle = cycle;

      if (plan.position == 0) begin
        contexts[number].hash = '0;
        contexts[number].hashed = 0;
      end
      if (contexts[number].hashed != plan.position) begin
        fail(cycle, $sformatf("bench: epoch of context %0d hashed %0d flits at position %0d",
                              number, contexts[number].hashed, plan.position));
      end
      contexts[number].hash = flit_ghash(contexts[number].hash, plan.hash_key, ciphertext);
      contexts[number].hashed++;
      if (plan.position == plan.epoch - 1) begin
        mac_t entry;
        entry.flit = mac_flit(plan.ld, plan.set, plan.counter,
                              epoch_mac(plan.keys, plan.hash_key, plan.fixed, plan.counter, plan.epoch,
                                        contexts[number].hash));
        entry.context_number = number;
        entry.epoch_flits = plan.epoch;
        macs.push_back(entry);
      end
    endfunction

    // CONFIGURATION
    function bit possibly_busy(int number, longint cycle);
      return contexts[number].valid
          && (contexts[number].queued > 0 || contexts[number].macs_waiting > 0
              || cycle - contexts[number].activity_cycle < BUSY_WINDOW
              || cycle - contexts[number].prep_cycle < BUSY_WINDOW);
    endfunction

    function logic [3:0] flags(int number, bit ready);
      return {contexts[number].exhausted, contexts[number].used, ready, contexts[number].valid};
    endfunction

    function void check_config(logic [543:0] flit, longint cycle, int number_limit);
      ingress_t item;
      logic [543:0] request;
      logic [543:0] expected;
      logic [511:0] payload;
      logic [3:0] ld;
      logic [3:0] op;
      logic [7:0] tag;
      logic [3:0] status;
      logic [3:0] got_status;
      int number;
      int lowest;
      int point;
      bit must_busy;
      bit may_busy;
      bit known_op;
      bit ready [2];
      bit ready_free [2];
      string what;

      item = ingress.pop_front();
      request = item.flit;
      ld = request[541:538];
      op = request[537:534];
      tag = request[533:526];
      got_status = flit[525:522];
      responses_checked++;
      what = $sformatf("response to config flit (kind %0d, LD %0d, op %0d, tag %02h)", request[543:542], ld, op, tag);

      // descriptor number bounds
      lowest = item.complete_before > scheduled ? item.complete_before : scheduled;
      point = int'(flit[31:0]);
      if (point < lowest || point > number_limit) begin
        fail(cycle, $sformatf("%s: D = %0d outside [%0d, %0d]", what, point, lowest, number_limit));
        point = point < lowest ? lowest : number_limit;
      end
      schedule_to(point);

      number = {!active_set[ld], ld};
      payload = '0;
      known_op = request[543:542] == KIND_CONFIG && op >= OP_KEY_INSTALL && op <= OP_STATUS;
      if (!known_op) begin
        status = STATUS_BAD_OP;
      end else if (op == OP_KEY_SWITCH) begin
        if (!contexts[number].valid) status = STATUS_NO_KEY;
        else if (contexts[number].exhausted) status = STATUS_EXHAUSTED;
        else if (switch_pending[ld]) status = STATUS_BUSY;
        else status = STATUS_OK;
      end else if (op == OP_STATUS) begin
        status = STATUS_OK;
      end else begin
        if (op == OP_KEY_INSTALL && request[303:288] < MIN_EPOCH) status = STATUS_BAD_ARG;
        else if (op == OP_EPOCH_LEN && request[15:0] < MIN_EPOCH) status = STATUS_BAD_ARG;
        else if (op == OP_CTR_SEED && contexts[number].used) status = STATUS_USED;
        else if (op != OP_KEY_INSTALL && !contexts[number].valid) status = STATUS_NO_KEY;
        else status = STATUS_OK;
        must_busy = switch_pending[ld] || contexts[number].queued > 0;
        may_busy = must_busy || possibly_busy(number, cycle);
        if (must_busy || (may_busy && got_status == STATUS_BUSY)) status = STATUS_BUSY;
      end

      // The ready bit may lag a preparation, so it is free until the window has passed.
      if (known_op && op == OP_STATUS) begin
        for (int set = 0; set < 2; set++) begin
          int context_number;
          context_number = {set[0], ld};
          ready_free[set] = contexts[context_number].valid && cycle - contexts[context_number].prep_cycle < BUSY_WINDOW;
          ready[set] = ready_free[set] ? flit[40 + 4 * set + 1] : contexts[context_number].valid;
        end
        payload[32] = active_set[ld];
        payload[33] = switch_pending[ld];
        payload[43:40] = flags({1'b0, ld}, ready[0]);
        payload[47:44] = flags({1'b1, ld}, ready[1]);
      end

      expected = response_flit(ld, op, tag, status, 32'(point), payload);
      status_of_tag[int'(tag)] = got_status;
      response_of_tag[int'(tag)] = flit;
      response_cycle_of_tag[int'(tag)] = cycle;
      request_cycle_of_tag[int'(tag)] = item.cycle;
      log($sformatf("response tag=%0d op=%s status=%s", tag, op_name(op), status_name(got_status)), longint'(flit[31:0]));
      if (compare(cycle, {what, $sformatf(" (expected %s, got %s)", status_name(status), status_name(got_status))},
                  expected, flit)) begin
        status_seen[status]++;
      end

      // Follow the design where its answer is one the rules allow, so one fault is reported once.
      if (!known_op || got_status != STATUS_OK || (status != STATUS_OK && status != STATUS_BUSY)) return;

      case (op)
        OP_KEY_INSTALL: begin
          contexts[number].valid = 1'b1;
          contexts[number].used = 1'b0;
          contexts[number].exhausted = 1'b0;
          contexts[number].keys = aes256_expand(request[255:0]);
          contexts[number].hash_key = aes256_encrypt(contexts[number].keys, 128'h0);
          contexts[number].fixed = request[287:256];
          contexts[number].epoch = int'(request[303:288]);
          contexts[number].counter = request[367:304];
          contexts[number].position = 0;
          contexts[number].prep_cycle = cycle;
        end
        OP_CTR_SEED: begin
          contexts[number].counter = request[63:0];
          contexts[number].exhausted = 1'b0;
          contexts[number].position = 0;
          contexts[number].prep_cycle = cycle;
        end
        OP_EPOCH_LEN: begin
          contexts[number].epoch = int'(request[15:0]);
          contexts[number].prep_cycle = cycle;
        end
        OP_KEY_SWITCH: switch_pending[ld] = 1'b1;
        default: ;
      endcase
    endfunction

    // DIRECTED OUTCOMES
    function void expect_status(longint cycle, int tag, logic [3:0] status, string what);
      if (!status_of_tag.exists(tag)) fail(cycle, $sformatf("%s: no response with tag %02h", what, tag));
      else if (status_of_tag[tag] != status) begin
        fail(cycle, $sformatf("%s: expected %s, got %s", what, status_name(status), status_name(status_of_tag[tag])));
      end
    endfunction

    function void expect_every_status(longint cycle, string what);
      for (int status = 0; status <= STATUS_BAD_OP; status++) begin
        if (status_seen[status] == 0) fail(cycle, $sformatf("%s: no %s answer", what, status_name(4'(status))));
      end
    endfunction

  endclass

endpackage
