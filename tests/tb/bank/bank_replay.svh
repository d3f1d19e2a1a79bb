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
  //
  // A case also states its collision in lines that begin with "collision", each of which
  // must hold at the end of the replay, or the replay fails:
  //   collision order <mark> <mark> ...        each mark at an earlier cycle than the next
  //   collision gap <mark> <mark> <n> [<max>]  the second mark n (to max) cycles after the
  //                                            first
  //   collision write <dword> <mark> <lo> <hi> a port B write of the dword's word in the
  //                                            cycle lo..hi after the mark (0 is stage 2 of
  //                                            a request taken at the mark)
  //   collision tag <line> <mark> <lo> <hi>    a port B tag write of the line's set in the
  //                                            cycle lo..hi after the mark, counted as for
  //                                            write
  //   collision count fill|evict|drain <line> <n>
  //   collision refused <case line>            the store of that line was refused
  //   collision corrected <n>                  at least n lookups corrected an error
  // A mark is taken:<case line>, answer:<case line> (first answer), applied:<case line>
  // (close, inject, reset or fill), or fill:, crit:, line:, evict:, drain:, drained:<line>,
  // the first fill request, FILL_CRIT, FILL_LINE, EVICT, DRAIN or DRAIN_DONE of that line.
  // Marks count cycles from the case start, like the events.

  // what the bank's channels showed during a replay
  bit     case_watch = 1'b0;
  longint case_origin = 0;
  longint case_fill_at [int];
  int     case_fills [int];
  int     case_fill_line [NCORE];
  longint case_crit_at [int];
  longint case_line_at [int];
  longint case_evict_at [int];
  int     case_evicts [int];
  longint case_drain_at [int];
  int     case_drains [int];
  int     case_drain_place [int];
  longint case_drained_at [int];
  int     case_corrected_start = 0;

  typedef struct {
    logic [9:0] index;
    longint     at;
  } case_write_t;

  case_write_t case_writes [$];

  // tag writes are reported by the tag array collision model, which is the only place that
  // sees them
  typedef struct {
    logic [7:0] set;
    longint     at;
  } case_tag_write_t;

  case_tag_write_t case_tag_writes [$];

  function automatic void note_tag_write(logic [7:0] set);
    if (!rst_bank && case_watch) case_tag_writes.push_back('{set: set, at: now - case_origin});
  endfunction

  function automatic int place_key(logic [2:0] core, logic shared, logic [2:0] entry);
    return 16 * int'(core) + 8 * int'(shared) + int'(entry);
  endfunction

  function automatic void first_at(ref longint marks [int], input int key, input longint at);
    if (!marks.exists(key)) marks[key] = at;
  endfunction

  function automatic void count_up(ref int counts [int], input int key);
    counts[key] = counts.exists(key) ? counts[key] + 1 : 1;
  endfunction

  // handshakes are counted at the edge that completes them
  always @(negedge clk_bank) begin
    if (!rst_bank && case_watch) begin
      longint at;
      at = now + 1 - case_origin;
      if (fill_valid && fill_ready && fill.core < NCORE) begin
        first_at(case_fill_at, int'(fill.line), at);
        count_up(case_fills, int'(fill.line));
        case_fill_line[fill.core] = int'(fill.line);
      end
      if (s2b_valid && s2b_ready && s2b.core < NCORE) begin
        if (s2b.kind == S2B_FILL_CRIT && case_fill_line[s2b.core] >= 0)
          first_at(case_crit_at, case_fill_line[s2b.core], at);
        if (s2b.kind == S2B_FILL_LINE && case_fill_line[s2b.core] >= 0)
          first_at(case_line_at, case_fill_line[s2b.core], at);
        if (s2b.kind == S2B_DRAIN_DONE && case_drain_place.exists(place_key(s2b.core, s2b.shared, s2b.entry)))
          first_at(case_drained_at, case_drain_place[place_key(s2b.core, s2b.shared, s2b.entry)], at);
      end
      if (b2s_valid && b2s_ready && b2s.kind == B2S_EVICT) begin
        first_at(case_evict_at, int'(b2s.line), at);
        count_up(case_evicts, int'(b2s.line));
      end
      if (b2s_valid && b2s_ready && b2s.kind == B2S_DRAIN) begin
        first_at(case_drain_at, int'(b2s.line), at);
        count_up(case_drains, int'(b2s.line));
        case_drain_place[place_key(b2s.core, b2s.shared, b2s.entry)] = int'(b2s.line);
      end
      if (port_b_write) case_writes.push_back('{index: port_b_index, at: now - case_origin});
    end
  end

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

  function automatic bit signed_number(string word, output longint value);
    bit negative;
    negative = word.len() > 1 && word[0] == "-";
    if (!decimal(negative ? word.substr(1, word.len() - 1) : word, 0, 1_000_000, value)) return 1'b0;
    if (negative) value = -value;
    return 1'b1;
  endfunction

  // cycle of a mark, or a reason why it has none
  function automatic string case_mark(string word, event_t events [$], output longint at);
    string kind, argument;
    int colon, k, key;
    longint number;
    logic [63:0] value;
    colon = -1;
    at = 0;
    for (int i = word.len() - 1; i >= 0; i--) if (word[i] == ":") colon = i;
    if (colon < 1 || colon == word.len() - 1) return {"bad mark ", word};
    kind = word.substr(0, colon - 1);
    argument = word.substr(colon + 1, word.len() - 1);
    if (kind == "taken" || kind == "answer" || kind == "applied") begin
      if (!decimal(argument, 1, 1_000_000, number)) return {"bad case line in ", word};
      k = -1;
      foreach (events[i]) if (events[i].line_number == number) k = i;
      if (k < 0) return {"no event on the case line of ", word};
      if (kind == "applied") begin
        if (events[k].port >= 0 && events[k].kind != "reset") return {word, " names a port request"};
        at = events[k].issued;
      end else if (kind == "taken") begin
        if (!tag_taken.exists(k)) return {word, " was never taken"};
        at = tag_taken[k] - case_origin;
      end else begin
        if (!tag_answered.exists(k)) return {word, " was never answered"};
        at = tag_answered[k] - case_origin;
      end
      return "";
    end
    if (!hexadecimal(argument, $bits(line_t), value)) return {"bad line in ", word};
    key = int'(value);
    case (kind)
      "fill":    if (case_fill_at.exists(key)) at = case_fill_at[key]; else return {"no ", word};
      "crit":    if (case_crit_at.exists(key)) at = case_crit_at[key]; else return {"no ", word};
      "line":    if (case_line_at.exists(key)) at = case_line_at[key]; else return {"no ", word};
      "evict":   if (case_evict_at.exists(key)) at = case_evict_at[key]; else return {"no ", word};
      "drain":   if (case_drain_at.exists(key)) at = case_drain_at[key]; else return {"no ", word};
      "drained": if (case_drained_at.exists(key)) at = case_drained_at[key]; else return {"no ", word};
      default: return {"unknown mark ", word};
    endcase
    return "";
  endfunction

  // "" when the collision line holds, else why not
  function automatic string case_collision(string words [$], event_t events [$]);
    longint at [$];
    longint a, b, n, low, high;
    logic [63:0] value;
    string why;
    case (words.size() > 1 ? words[1] : "")
      "order": begin
        if (words.size() < 4) return "order takes two marks or more";
        for (int i = 2; i < words.size(); i++) begin
          why = case_mark(words[i], events, a);
          if (why != "") return why;
          at.push_back(a);
        end
        for (int i = 1; i < at.size(); i++)
          if (at[i - 1] >= at[i])
            return $sformatf("%s at cycle %0d is not before %s at cycle %0d", words[i + 1], at[i - 1], words[i + 2],
                             at[i]);
      end
      "gap": begin
        // the simulator calls both functions of an && or ||, so the optional number is read
        // on its own
        if (words.size() < 5 || words.size() > 6 || !signed_number(words[4], low))
          return "gap takes two marks and one or two numbers";
        high = low;
        if (words.size() == 6) begin
          if (!signed_number(words[5], high)) return "gap takes two marks and one or two numbers";
        end
        why = case_mark(words[2], events, a);
        if (why == "") why = case_mark(words[3], events, b);
        if (why != "") return why;
        if (b - a < low || b - a > high)
          return $sformatf("%s is %0d cycles after %s, not %0d..%0d", words[3], b - a, words[2], low, high);
      end
      "write": begin
        logic [9:0] index;
        bit found;
        string seen;
        if (words.size() != 6 || !hexadecimal(words[2], $bits(dword_t), value) || !signed_number(words[4], low)
            || !signed_number(words[5], high))
          return "write takes a dword, a mark and two numbers";
        index = {value[11:4], value[1:0]};
        why = case_mark(words[3], events, a);
        if (why != "") return why;
        found = 1'b0;
        seen = "";
        foreach (case_writes[i]) begin
          if (case_writes[i].index != index) continue;
          seen = $sformatf("%s %0d", seen, case_writes[i].at - a);
          if (case_writes[i].at - a >= low && case_writes[i].at - a <= high) found = 1'b1;
        end
        if (!found)
          return $sformatf("no port B write of %s in cycles %0d..%0d after %s (writes at%s)", words[2], low, high,
                           words[3], seen == "" ? " none" : seen);
      end
      "tag": begin
        logic [7:0] set;
        bit found;
        string seen;
        if (words.size() != 6 || !hexadecimal(words[2], $bits(line_t), value) || !signed_number(words[4], low)
            || !signed_number(words[5], high))
          return "tag takes a line, a mark and two numbers";
`ifndef BANK_COLLISION_TAG
        return "bank_tag_array is not wrapped in the collision model (its ports differ), so no tag write can be seen";
`endif
        set = value[9:2];
        why = case_mark(words[3], events, a);
        if (why != "") return why;
        found = 1'b0;
        seen = "";
        foreach (case_tag_writes[i]) begin
          if (case_tag_writes[i].set != set) continue;
          seen = $sformatf("%s %0d", seen, case_tag_writes[i].at - a);
          if (case_tag_writes[i].at - a >= low && case_tag_writes[i].at - a <= high) found = 1'b1;
        end
        if (!found)
          return $sformatf("no port B tag write of the set of %s in cycles %0d..%0d after %s (writes at%s)", words[2],
                           low, high, words[3], seen == "" ? " none" : seen);
      end
      "count": begin
        int key, got;
        if (words.size() != 5 || !hexadecimal(words[3], $bits(line_t), value) || !decimal(words[4], 0, 1000, n))
          return "count takes fill, evict or drain, a line and a number";
        key = int'(value);
        case (words[2])
          "fill":  got = case_fills.exists(key) ? case_fills[key] : 0;
          "evict": got = case_evicts.exists(key) ? case_evicts[key] : 0;
          "drain": got = case_drains.exists(key) ? case_drains[key] : 0;
          default: return {"count of unknown messages ", words[2]};
        endcase
        if (got != n) return $sformatf("%0d %s messages of line %s, not %0d", got, words[2], words[3], n);
      end
      "refused": begin
        int k;
        if (words.size() != 3 || !decimal(words[2], 1, 1_000_000, n)) return "refused takes a case line";
        k = -1;
        foreach (events[i]) if (events[i].line_number == n && events[i].kind == "store") k = i;
        if (k < 0) return $sformatf("no store on case line %0d", n);
        if (!tag_refused.exists(k)) return $sformatf("the store of case line %0d was never refused", n);
      end
      "corrected": begin
        if (words.size() != 3 || !decimal(words[2], 1, 1000, n)) return "corrected takes a number";
        if (int'(corrected) - case_corrected_start < n)
          return $sformatf("%0d lookups corrected an error, not %0d", int'(corrected) - case_corrected_start, n);
      end
      default: return "unknown collision check";
    endcase
    return "";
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
    string collision_lines [$];
    int collision_numbers [$];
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
      if (words[0] == "collision") begin
        collision_lines.push_back(text);
        collision_numbers.push_back(line_number);
        continue;
      end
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
    case_origin = base + 2;
    case_corrected_start = int'(corrected);
    foreach (case_fill_line[c]) case_fill_line[c] = -1;
    case_watch = 1'b1;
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

    // the collision the case was written for
    case_watch = 1'b0;
    if (collision_lines.size() == 0) begin
      fail($sformatf("case %s states no collision", file));
    end else begin
      string missed;
      missed = "";
      foreach (collision_lines[i]) begin
        split(collision_lines[i], words);
        reason = case_collision(words, events);
        if (reason == "") begin
          $display("case line %0d: collision check holds", collision_numbers[i]);
        end else begin
          $display("case line %0d: collision check fails, %s", collision_numbers[i], reason);
          missed = $sformatf("%s %0d", missed, collision_numbers[i]);
        end
      end
      if (missed == "") begin
        $display("case collision: seen, %0d checks hold", collision_lines.size());
      end else begin
        $display("case collision: not seen (lines%s)", missed);
        fail($sformatf("case %s did not make its collision (collision checks on lines%s fail)", file, missed));
      end
    end

    foreach (expected_loads[k])
      fail($sformatf("case line %0d: port %0d load of %06h was never answered to the core",
                     events[expected_loads[k].tag].line_number, expected_loads[k].port, expected_loads[k].dword));
    final_reads();
  endtask
