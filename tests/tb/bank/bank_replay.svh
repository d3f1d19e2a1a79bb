  // replay of a case file, one event a line:
  //   <cycle> port <p> load <dword>        <cycle> port <p> store <dword> <data64> <be8>
  //   <cycle> close <entry>                <cycle> fill <line>
  //   <cycle> inject <dword> <bit>         <cycle> reset core <p>
  //   <cycle> expect load <p> <dword> <data64>
  // numbers after the cycle are hexadecimal except port, entry and bit. Cycles count from
  // the start of the case and never go backwards. A load or store of cycle c is offered to
  // the bank for the edge c, and close and inject are sampled at that edge. Events of one
  // cycle act in file order. An expect checks the data that the core sees from the latest
  // load of that port and dword above it, with the port's own queued stores merged.
  // A fill line releases the held fill of that line to the slot model, which serves it in
  // a later read slot, so it does not fix the cycle of the fill answer.

  typedef struct {
    longint      cycle;
    string       kind;
    int          port;
    dword_t      dword;
    logic [63:0] data;
    logic [7:0]  be;
    int          number;
    int          line_number;
    bit          done;
    longint      issued;
    bit          expected;
    bit          unopened;
  } event_t;

  function automatic void split(string text, ref string words [$]);
    string word;
    words.delete();
    word = "";
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text[i] == "#" || text[i] == " " || text[i] == "\t" || text[i] == "\n"
          || text[i] == "\r") begin
        if (word.len() > 0) words.push_back(word);
        word = "";
        if (i < text.len() && text[i] == "#") break;
      end else begin
        word = {word, string'(text[i])};
      end
    end
  endfunction

  function automatic bit decimal(string word, longint low, longint high, output longint value);
    value = 0;
    if (word.len() == 0 || word.len() > 12) return 1'b0;
    for (int i = 0; i < word.len(); i++) begin
      if (word[i] < "0" || word[i] > "9") return 1'b0;
      value = value * 10 + longint'(word[i] - "0");
    end
    return value >= low && value <= high;
  endfunction

  function automatic bit hexadecimal(string word, int width, output logic [63:0] value);
    value = '0;
    if (word.len() == 0 || word.len() > 16) return 1'b0;
    for (int i = 0; i < word.len(); i++) begin
      byte c;
      c = word[i];
      value = value << 4;
      if (c >= "0" && c <= "9") value[3:0] = 4'(c - "0");
      else if (c >= "a" && c <= "f") value[3:0] = 4'(c - "a" + 10);
      else if (c >= "A" && c <= "F") value[3:0] = 4'(c - "A" + 10);
      else return 1'b0;
    end
    return width >= 64 || (value >> width) == '0;
  endfunction

  // parses one line into e, or returns a reason
  function automatic string parse_event(string words [$], ref event_t e);
    longint number;
    logic [63:0] value;
    if (words.size() < 2 || !decimal(words[0], 0, 1_000_000, number)) return "no cycle";
    e.cycle = number;
    e.kind = words[1];
    e.port = -1;
    e.number = -1;
    e.dword = '0;
    e.data = '0;
    e.be = '0;
    case (words[1])
      "port": begin
        if (words.size() < 4 || !decimal(words[2], 0, NCORE - 1, number)) return "bad port";
        e.port = int'(number);
        e.kind = words[3];
        if (words[3] == "load") begin
          if (words.size() != 5) return "load takes a dword";
        end else if (words[3] == "store") begin
          if (words.size() != 7) return "store takes dword, data and byte enables";
          if (!hexadecimal(words[5], 64, e.data)) return "bad store data";
          if (!hexadecimal(words[6], 8, value) || value == '0) return "bad byte enables";
          e.be = 8'(value);
        end else begin
          return {"unknown port event ", words[3]};
        end
        if (!hexadecimal(words[4], $bits(dword_t), value)) return "bad dword";
        e.dword = dword_t'(value);
      end
      "close": begin
        if (words.size() != 3 || !decimal(words[2], 0, 7, number)) return "close takes an entry 0..7";
        e.number = int'(number);
      end
      "fill": begin
        if (words.size() != 3 || !hexadecimal(words[2], $bits(line_t), value)) return "fill takes a line";
        if (value[1:0] != 2'(BANK)) return "fill of a line of another bank";
        e.number = int'(value);
      end
      "inject": begin
        if (words.size() != 4 || !hexadecimal(words[2], $bits(dword_t), value)) return "inject takes a dword";
        e.dword = dword_t'(value);
        if (!decimal(words[3], 0, 71, number)) return "inject bit must be 0..71";
        e.number = int'(number);
      end
      "reset": begin
        if (words.size() != 4 || words[2] != "core" || !decimal(words[3], 0, NCORE - 1, number))
          return "reset takes core and a port";
        e.port = int'(number);
      end
      "expect": begin
        if (words.size() != 6 || words[2] != "load" || !decimal(words[3], 0, NCORE - 1, number))
          return "expect takes load, port, dword and data";
        e.port = int'(number);
        if (!hexadecimal(words[4], $bits(dword_t), value)) return "bad dword";
        e.dword = dword_t'(value);
        if (!hexadecimal(words[5], 64, e.data)) return "bad expected data";
      end
      default: return {"unknown event ", words[1]};
    endcase
    if (e.kind inside {"load", "store", "inject", "expect"} && e.dword[3:2] != 2'(BANK))
      return "dword of another bank";
    return "";
  endfunction

  function automatic string describe(event_t e);
    case (e.kind)
      "load": return $sformatf("port %0d load %06h", e.port, e.dword);
      "store": return $sformatf("port %0d store %06h", e.port, e.dword);
      "close": return $sformatf("close %0d", e.number);
      "fill": return $sformatf("fill %06h", e.number);
      "inject": return $sformatf("inject %06h bit %0d", e.dword, e.number);
      "reset": return $sformatf("reset core %0d", e.port);
      default: return e.kind;
    endcase
  endfunction

  task automatic prime(event_t events [$]);
    bit used [256];
    dword_t d;
    logic [63:0] data;
    int set;
    foreach (used[k]) used[k] = 1'b0;
    foreach (events[k]) begin
      used[events[k].dword[11:4]] = 1'b1;
      if (events[k].kind == "fill") used[8'(events[k].number >> 2)] = 1'b1;
    end
    set = 255;
    while (set > 0 && used[set]) set--;
    d = dword_of(11'h7FF, set, 0);
    load(0, d, data);
    while (!slots.idle()) @(posedge clk_bank);
    edges(40);
    $display("case primed with a load of %06h, taken at edge %0d", d, load_edge[0]);
  endtask

  task automatic replay(string file);
    int fd, line_number, late, on_time, unopened, close_check;
    string text, reason, late_lines, unopened_lines, summary;
    string words [$];
    event_t events [$];
    longint base, last_cycle;
    bit uses_close, uses_inject, uses_fill;
    fd = $fopen(file, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open case file %s", file));
      return;
    end
    line_number = 0;
    last_cycle = 0;
    uses_close = 1'b0;
    uses_inject = 1'b0;
    uses_fill = 1'b0;
    while ($fgets(text, fd) > 0) begin
      event_t e;
      line_number++;
      split(text, words);
      if (words.size() == 0) continue;
      e.line_number = line_number;
      e.done = 1'b0;
      e.expected = 1'b0;
      e.unopened = 1'b0;
      reason = parse_event(words, e);
      if (reason == "" && e.cycle < last_cycle) reason = $sformatf("cycle %0d after cycle %0d", e.cycle, last_cycle);
      if (reason != "") begin
        fail($sformatf("%s:%0d: unparsed line (%s)", file, line_number, reason));
        continue;
      end
      last_cycle = e.cycle;

      // an expect belongs to the latest load above it of that port and dword
      if (e.kind == "expect") begin
        int load;
        load = -1;
        for (int k = events.size() - 1; k >= 0 && load < 0; k--)
          if (events[k].kind == "load" && events[k].port == e.port && events[k].dword == e.dword) load = k;
        if (load < 0) begin
          fail($sformatf("%s:%0d: expect without a load of port %0d from %06h above it", file, line_number,
                         e.port, e.dword));
        end else if (events[load].expected) begin
          fail($sformatf("%s:%0d: second expect for the load of line %0d", file, line_number,
                         events[load].line_number));
        end else begin
          events[load].expected = 1'b1;
          expected_loads.push_back('{port: e.port, dword: e.dword, data: e.data, tag: load});
        end
        continue;
      end

      uses_close |= e.kind == "close";
      uses_inject |= e.kind == "inject";
      uses_fill |= e.kind == "fill";
      events.push_back(e);
    end
    $fclose(fd);
    $display("case %s: %0d events, %0d expects", file, events.size(), expected_loads.size());
    if (events.size() == 0) fail($sformatf("case %s holds no events", file));
    if (uses_close) need_hook(1, "dbg_close");
    if (uses_inject) need_hook(0, "dbg_inject");

    // The bank takes no request until its reset sweep of the tags ends, so a load of a set
    // that the case leaves alone is made first, and the case starts once it is installed.
    prime(events);

    // Port requests are issued at the falling edge two edges ahead of their cycle, because
    // the port drivers register them at the next rising edge. Close and inject are driven one
    // edge ahead. An event that cannot go at its cycle waits, and so does every later event
    // of its port.
    slots.hold_fills = uses_fill;
    @(negedge clk_bank);
    base = now;
    $display("case cycle 0 is edge %0d", base + 2);
    close_check = -1;
    forever begin
      longint port_cycle, hook_cycle;
      bit port_blocked [NCORE];
      bit closing, injecting, left;
      port_cycle = now - base;
      hook_cycle = now - base - 1;
      closing = 1'b0;
      injecting = 1'b0;
      close_valid = 1'b0;
      inject_valid = 1'b0;
      left = 1'b0;

      // The bank drops a close of an entry that is not open. A reserved entry whose port has
      // had no store accepted by the edge that sampled the close cannot be open.
      if (close_check >= 0 && events[close_check].number < NCORE
          && stores_accepted[events[close_check].number] == 0) begin
        events[close_check].unopened = 1'b1;
        $display("case line %0d: close %0d at cycle %0d comes before any store of port %0d is accepted, so the entry is not open",
                 events[close_check].line_number, events[close_check].number, events[close_check].cycle,
                 events[close_check].number);
      end
      close_check = -1;

      foreach (port_blocked[p]) port_blocked[p] = 1'b0;
      foreach (events[k]) begin
        event_t e;
        bit go;
        e = events[k];
        if (e.done) continue;
        left = 1'b1;
        if (e.cycle > (e.port >= 0 ? port_cycle : hook_cycle)) continue;
        go = 1'b0;
        case (e.kind)
          "load": go = !port_blocked[e.port] && load_state[e.port] == LOAD_EMPTY;
          "store": go = !port_blocked[e.port] && posted_count[e.port] + queue_count[e.port] < SQ_DEPTH;
          "reset": go = !port_blocked[e.port];
          "close": go = !closing;
          "inject": go = !injecting;
          default: go = 1'b1;
        endcase
        if (!go) begin
          if (e.port >= 0) port_blocked[e.port] = 1'b1;
          continue;
        end
        case (e.kind)
          "load": start_load(e.port, e.dword, k);
          "store": post_store(e.port, e.dword, e.data, e.be, k);
          "reset": begin
            if (load_state[e.port] != LOAD_EMPTY) load_discard[e.port] = 1'b1;
            else $display("case line %0d: reset core %0d finds no load outstanding", e.line_number, e.port);
          end
          "close": begin
            closing = 1'b1;
            close_check = k;
            close_valid = 1'b1;
            close_entry = 3'(e.number);
          end
          "inject": begin
            injecting = 1'b1;
            inject_valid = 1'b1;
            inject_dword = e.dword;
            inject_bit = 7'(e.number);
          end
          "fill": slots.release_fill[e.number] = 1'b1;
          default: ;
        endcase
        events[k].done = 1'b1;
        events[k].issued = e.port >= 0 ? port_cycle : hook_cycle;
        if (events[k].issued != e.cycle && e.port >= 0)
          $display("case line %0d: %s of cycle %0d issued at cycle %0d, its port was busy", e.line_number,
                   describe(e), e.cycle, events[k].issued);
        else if (events[k].issued != e.cycle)
          $display("case line %0d: %s of cycle %0d issued at cycle %0d, the hook was in use", e.line_number,
                   describe(e), e.cycle, events[k].issued);
      end
      if (!left) break;
      @(negedge clk_bank);
    end
    close_valid = 1'b0;
    inject_valid = 1'b0;
    slots.hold_fills = 1'b0;
    edges(20);
    quiet();

    // timing of every request against its cycle
    late = 0;
    unopened = 0;
    on_time = 0;
    late_lines = "";
    unopened_lines = "";
    foreach (events[k]) begin
      event_t e;
      longint offered, taken;
      string mark;
      e = events[k];
      offered = e.issued;
      if (e.kind == "load" || e.kind == "store")
        offered = tag_offered.exists(k) ? tag_offered[k] - base - 2 : -1;
      mark = "";
      if (e.issued != e.cycle) mark = ", late (issued late)";
      else if (offered != e.cycle) mark = ", late (behind an earlier request of its port)";
      if (e.kind == "load" || e.kind == "store") begin
        taken = tag_taken.exists(k) ? tag_taken[k] - base - 2 : -1;
        $display("case line %0d: cycle %0d %s offered at %0d, taken at %0d%s", e.line_number, e.cycle,
                 describe(e), offered, taken, mark);
        if (taken < 0) fail($sformatf("case line %0d: %s was never taken", e.line_number, describe(e)));
      end else begin
        $display("case line %0d: cycle %0d %s at %0d%s", e.line_number, e.cycle, describe(e), offered, mark);
      end
      if (e.unopened) begin
        unopened++;
        unopened_lines = $sformatf("%s %0d", unopened_lines, e.line_number);
      end
      if (offered == e.cycle) begin
        on_time++;
      end else begin
        late++;
        late_lines = $sformatf("%s %0d", late_lines, e.line_number);
      end
    end
    if (late == 0 && unopened == 0) begin
      $display("case timing: all %0d events at their cycle", on_time);
    end else begin
      summary = "";
      if (late > 0) summary = $sformatf("%0d of %0d events late (lines%s), ", late, late + on_time, late_lines);
      if (unopened > 0)
        summary = $sformatf("%s%0d closes of an entry not open (lines%s), ", summary, unopened, unopened_lines);
      $display("case timing: %sso the collision of the case may not happen", summary);
    end

    foreach (expected_loads[k])
      fail($sformatf("case line %0d: port %0d load of %06h was never answered to the core",
                     events[expected_loads[k].tag].line_number, expected_loads[k].port, expected_loads[k].dword));
    final_reads();
  endtask
