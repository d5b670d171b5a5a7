package ide_stimulus_pkg;

  import ide_reference_pkg::*;
  import ide_scoreboard_pkg::*;

  typedef struct {
    logic [3:0] ld;
    int flits;
    int gap;                 // cycles after the previous descriptor's transfer
    longint not_before;      // earliest cycle of the offer
  } descriptor_item_t;

  typedef struct {
    logic [543:0] flit;
    bit is_data;
    int batch;
    bit last_of_batch;
    longint not_before;
  } ingress_item_t;

  // What the arbiter is to send, in order. The cycle engine of the bench paces it.
  class ide_stimulus;

    descriptor_item_t descriptor_program [$];
    ingress_item_t ingress_program [$];
    int batch_flits [$];     // flit count of every batch pushed since reset
    int tag_counter;
    ide_scoreboard board;

    function new(ide_scoreboard scoreboard);
      board = scoreboard;
      tag_counter = 0;
    endfunction

    function void flush();
      descriptor_program.delete();
      ingress_program.delete();
      batch_flits.delete();
    endfunction

    function bit empty();
      return descriptor_program.size() == 0 && ingress_program.size() == 0;
    endfunction

    function logic [543:0] random_bits();
      logic [543:0] value;
      for (int i = 0; i < 17; i++) value[32 * i +: 32] = $urandom;
      return value;
    endfunction

    function int random_size();
      int pick;
      pick = $urandom_range(99);
      if (pick < 65) return $urandom_range(1, 3);
      if (pick < 93) return $urandom_range(4, 16);
      return $urandom_range(17, 64);
    endfunction

    // BATCHES
    function int push_descriptor(logic [3:0] ld, int flits, int gap = 0, longint not_before = 0);
      descriptor_item_t item;
      item.ld = ld;
      item.flits = flits;
      item.gap = gap;
      item.not_before = not_before;
      descriptor_program.push_back(item);
      batch_flits.push_back(flits);
      return batch_flits.size() - 1;
    endfunction

    // With not_before set, flit i of the batch goes no earlier than not_before + spacing * (i - first).
    function void push_flits(int batch, int first = 0, int count = -1, longint not_before = 0, int spacing = 0);
      ingress_item_t item;
      if (count < 0) count = batch_flits[batch] - first;
      for (int i = first; i < first + count; i++) begin
        item.flit = random_bits();
        item.flit[543:542] = KIND_DATA;
        item.is_data = 1'b1;
        item.batch = batch;
        item.last_of_batch = i == batch_flits[batch] - 1;
        item.not_before = not_before > 0 ? not_before + longint'(spacing * (i - first)) : 0;
        ingress_program.push_back(item);
      end
    endfunction

    function int push_batch(logic [3:0] ld, int flits, int gap = 0);
      int batch;
      batch = push_descriptor(ld, flits, gap);
      push_flits(batch);
      return batch;
    endfunction

    function int push_timed_batch(logic [3:0] ld, int flits, longint descriptor_at, longint first_flit_at, int spacing);
      int batch;
      batch = push_descriptor(ld, flits, 0, descriptor_at);
      push_flits(batch, 0, -1, first_flit_at, spacing);
      return batch;
    endfunction

    // CONFIG FLITS
    // Reserved header bits and unlisted payload bits are random, since the block must ignore them.
    function int push_config(logic [543:0] flit, longint not_before = 0);
      ingress_item_t item;
      item.flit = flit;
      item.is_data = 1'b0;
      item.batch = -1;
      item.last_of_batch = 1'b0;
      item.not_before = not_before;
      if (flit[543:542] == KIND_CONFIG) item.flit[525:512] = 14'($urandom);
      ingress_program.push_back(item);
      return int'(flit[533:526]);
    endfunction

    // A tag of -1 takes the next one in turn.
    function logic [7:0] next_tag(int tag = -1);
      if (tag < 0) begin
        tag_counter = (tag_counter + 1) % 256;
        tag = tag_counter;
      end
      board.status_of_tag.delete(tag);
      board.response_of_tag.delete(tag);
      board.response_cycle_of_tag.delete(tag);
      board.request_cycle_of_tag.delete(tag);
      return 8'(tag);
    endfunction

    function int install(logic [3:0] ld, int epoch, logic [63:0] counter, longint not_before = 0, int tag = -1);
      logic [511:0] payload;
      payload = 512'(random_bits());
      payload[303:288] = 16'(epoch);
      payload[367:304] = counter;
      return push_config(config_flit(KIND_CONFIG, ld, OP_KEY_INSTALL, next_tag(tag), payload), not_before);
    endfunction

    function int seed(logic [3:0] ld, logic [63:0] counter, int tag = -1);
      logic [511:0] payload;
      payload = 512'(random_bits());
      payload[63:0] = counter;
      return push_config(config_flit(KIND_CONFIG, ld, OP_CTR_SEED, next_tag(tag), payload));
    endfunction

    function int set_epoch(logic [3:0] ld, int epoch, int tag = -1);
      logic [511:0] payload;
      payload = 512'(random_bits());
      payload[15:0] = 16'(epoch);
      return push_config(config_flit(KIND_CONFIG, ld, OP_EPOCH_LEN, next_tag(tag), payload));
    endfunction

    function int switch_key(logic [3:0] ld, int tag = -1);
      return push_config(config_flit(KIND_CONFIG, ld, OP_KEY_SWITCH, next_tag(tag), 512'(random_bits())));
    endfunction

    function int read_status(logic [3:0] ld, longint not_before = 0);
      return push_config(config_flit(KIND_CONFIG, ld, OP_STATUS, next_tag(), 512'(random_bits())), not_before);
    endfunction

    function int bad_op(logic [1:0] kind, logic [3:0] op);
      logic [543:0] flit;
      flit = config_flit(kind, 4'($urandom), op, next_tag(), 512'(random_bits()));
      flit[525:512] = 14'($urandom);
      return push_config(flit);
    endfunction

    // One config flit of a random kind for LD ld, or a batch.
    function void push_random(logic [3:0] ld);
      int pick;
      pick = $urandom_range(99);
      if (pick < 70) void'(push_batch(ld, random_size(), $urandom_range(6)));
      else if (pick < 77) void'(install(ld, $urandom_range(16, 40), {$urandom, $urandom}));
      else if (pick < 83) void'(switch_key(ld));
      else if (pick < 86) void'(seed(ld, {$urandom, $urandom}));
      else if (pick < 89) void'(set_epoch(ld, $urandom_range(9) == 0 ? $urandom_range(15) : $urandom_range(16, 40)));
      else if (pick < 96) void'(read_status(ld));
      else void'(bad_op(2'($urandom_range(1, 3)), 4'($urandom_range(6, 15))));
    endfunction

  endclass

  // CASE FILES
  // Directed cases from the protocol models, in the line format of tests/cases/README.md.
  typedef struct {
    string verb;
    string word;             // second word: egress action, expect kind, wait or timeout count
    string field [string];
    int line;
  } case_line_t;

  class ide_case_file;

    case_line_t stimulus [$];
    case_item_t in_order [$];
    case_item_t macs [$];
    string unobservable [$];  // expected lines that need a view inside the block

    function bit number_of(string text, output logic [63:0] value);
      int digit;
      int base;
      int start;
      value = '0;
      base = 10;
      start = 0;
      if (text.len() > 2 && text.substr(0, 1) == "0x") begin
        base = 16;
        start = 2;
      end
      if (text.len() <= start) return 1'b0;
      for (int i = start; i < text.len(); i++) begin
        digit = int'(text.getc(i));
        if (digit >= "0" && digit <= "9") digit -= "0";
        else if (base == 16 && digit >= "a" && digit <= "f") digit = digit - "a" + 10;
        else if (base == 16 && digit >= "A" && digit <= "F") digit = digit - "A" + 10;
        else return 1'b0;
        value = value * 64'(base) + 64'(digit);
      end
      return 1'b1;
    endfunction

    function logic [63:0] number(string text);
      logic [63:0] result;
      void'(number_of(text, result));
      return result;
    endfunction

    function logic [63:0] value(case_line_t entry, string name);
      logic [63:0] result;
      void'(number_of(entry.field[name], result));
      return result;
    endfunction

    function bit set_of(string text, output bit set);
      set = text == "B";
      return text == "A" || text == "B";
    endfunction

    // Splits a line into its verb, an optional bare second word and name=value fields.
    function bit split(string line, int number, output case_line_t entry);
      string words [$];
      string word;
      int equals;
      word = "";
      for (int i = 0; i <= line.len(); i++) begin
        if (i == line.len() || line.getc(i) inside {" ", "\t", "\n", "\r"}) begin
          if (word != "") words.push_back(word);
          word = "";
        end else begin
          word = {word, string'(line.getc(i))};
        end
      end
      entry.verb = "";
      entry.word = "";
      entry.field.delete();
      entry.line = number;
      if (words.size() == 0) return 1'b1;
      entry.verb = words.pop_front();
      if (words.size() > 0 && !has_equals(words[0])) entry.word = words.pop_front();
      foreach (words[i]) begin
        equals = -1;
        for (int k = 0; k < words[i].len(); k++) if (words[i].getc(k) == "=" && equals < 0) equals = k;
        if (equals <= 0 || equals == words[i].len() - 1) return 1'b0;
        entry.field[words[i].substr(0, equals - 1)] = words[i].substr(equals + 1, words[i].len() - 1);
      end
      return 1'b1;
    endfunction

    function bit has_equals(string word);
      for (int k = 0; k < word.len(); k++) if (word.getc(k) == "=") return 1'b1;
      return 1'b0;
    endfunction

    // The fields a line must have, and may have, for its verb and word.
    function bit listed(string name, string names [$]);
      foreach (names[i]) if (names[i] == name) return 1'b1;
      return 1'b0;
    endfunction

    // The fields a line must have, and may have, for its verb and word.
    function bit fields_fit(case_line_t entry, string required [$], string optional [$] = {});
      logic [63:0] unused;
      foreach (required[i]) if (!entry.field.exists(required[i])) return 1'b0;
      foreach (entry.field[name]) begin
        if (!listed(name, required) && !listed(name, optional)) return 1'b0;
        if (!listed(name, {"set", "op", "status"}) && !number_of(entry.field[name], unused)) return 1'b0;
      end
      return 1'b1;
    endfunction

    function string read_stimulus(case_line_t entry);
      logic [63:0] unused;
      case (entry.verb)
        "reset":   if (entry.word == "" && fields_fit(entry, {"cycles"})) return "";
        "wait", "timeout": if (number_of(entry.word, unused) && entry.field.size() == 0) return "";
        "desc":    if (entry.word == "" && fields_fit(entry, {"ld", "flits"})) return "";
        "data":    if (entry.word == "" && fields_fit(entry, {"count"})) return "";
        "install": if (entry.word == "" && fields_fit(entry, {"ld", "tag", "length", "counter"})) return "";
        "seed":    if (entry.word == "" && fields_fit(entry, {"ld", "tag", "counter"})) return "";
        "length":  if (entry.word == "" && fields_fit(entry, {"ld", "tag", "length"})) return "";
        "switch":  if (entry.word == "" && fields_fit(entry, {"ld", "tag"})) return "";
        "await":   if (entry.word == "" && fields_fit(entry, {"tag"})) return "";
        "egress":  if (entry.word inside {"hold", "release"} && entry.field.size() == 0) return "";
        default: ;
      endcase
      return $sformatf("line %0d: unknown line or field", entry.line);
    endfunction

    function string read_expect(case_line_t entry);
      case_item_t item;
      bit set;
      string bad;
      bad = $sformatf("line %0d: unknown expect line or field", entry.line);
      item.number = -1;
      item.after = in_order.size();
      case (entry.word)
        "response": begin
          if (!fields_fit(entry, {"tag", "op", "status"}, {"d"})) return bad;
          item.text = $sformatf("response tag=%0d op=%s status=%s", value(entry, "tag"), entry.field["op"],
                                entry.field["status"]);
          if (entry.field.exists("d")) item.number = longint'(value(entry, "d"));
          in_order.push_back(item);
          return "";
        end
        "set_start": begin
          if (!fields_fit(entry, {"ld", "set", "counter"}) || !set_of(entry.field["set"], set)) return bad;
          item.text = $sformatf("set_start ld=%0d set=%s counter=0x%0h", value(entry, "ld"), entry.field["set"],
                                value(entry, "counter"));
          in_order.push_back(item);
          return "";
        end
        "data": begin
          if (!fields_fit(entry, {"ld", "set", "counter", "position", "count"}) || !set_of(entry.field["set"], set)) return bad;
          for (longint i = 0; i < longint'(value(entry, "count")); i++) begin
            item.text = $sformatf("data ld=%0d set=%s counter=0x%0h position=%0d", value(entry, "ld"),
                                  entry.field["set"], value(entry, "counter"), longint'(value(entry, "position")) + i);
            in_order.push_back(item);
          end
          return "";
        end
        "discard": begin
          if (!fields_fit(entry, {"ld", "status", "count"})) return bad;
          for (longint i = 0; i < longint'(value(entry, "count")); i++) begin
            item.text = $sformatf("discard ld=%0d status=%s", value(entry, "ld"), entry.field["status"]);
            in_order.push_back(item);
          end
          return "";
        end
        "mask_jobs": begin
          if (!fields_fit(entry, {"ld", "set", "count"}) || !set_of(entry.field["set"], set)) return bad;
          unobservable.push_back($sformatf("line %0d: mask_jobs ld=%0d set=%s count=%0d", entry.line,
                                           value(entry, "ld"), entry.field["set"], value(entry, "count")));
          return "";
        end
        "mac": begin
          if (!fields_fit(entry, {"ld", "set", "counter"}) || !set_of(entry.field["set"], set)) return bad;
          item.text = $sformatf("mac ld=%0d set=%s counter=0x%0h", value(entry, "ld"), entry.field["set"],
                                value(entry, "counter"));
          macs.push_back(item);
          return "";
        end
        default: ;
      endcase
      return bad;
    endfunction

    // Returns "" or what is wrong with the file.
    function string load(string path);
      int file;
      int number;
      string line;
      string problem;
      case_line_t entry;
      stimulus.delete();
      in_order.delete();
      macs.delete();
      unobservable.delete();
      file = $fopen(path, "r");
      if (file == 0) return {"can't read ", path};
      number = 0;
      while ($fgets(line, file) > 0) begin
        number++;
        if (line.len() > 0 && line.getc(0) == "#") continue;
        if (!split(line, number, entry)) begin
          $fclose(file);
          return $sformatf("line %0d: a field is not name=value", number);
        end
        if (entry.verb == "") continue;
        if (entry.verb == "expect") problem = read_expect(entry);
        else if (in_order.size() > 0 || macs.size() > 0) problem = $sformatf("line %0d: stimulus after expect", number);
        else begin
          problem = read_stimulus(entry);
          stimulus.push_back(entry);
        end
        if (problem != "") begin
          $fclose(file);
          return problem;
        end
      end
      $fclose(file);
      if (stimulus.size() == 0 || in_order.size() == 0) return {"no stimulus or no expected flits in ", path};
      return "";
    endfunction

  endclass

endpackage
