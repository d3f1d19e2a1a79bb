  // replay of a case file, one event a line:
  //   <cycle> port <p> load <dword>        <cycle> port <p> store <dword> <data64> <be8>
  //   <cycle> close <entry>                <cycle> fill <line>
  //   <cycle> inject <dword> <bit>         <cycle> reset core <p>
  //   <cycle> expect load <p> <dword> <data64>
  // numbers after the cycle are hexadecimal except port, entry and bit

  typedef struct {
    longint      cycle;
    string       kind;
    int          port;
    dword_t      dword;
    logic [63:0] data;
    logic [7:0]  be;
    int          number;
    int          line_number;
  } event_t;

  function automatic string strip(string text);
    string out;
    out = "";
    for (int i = 0; i < text.len(); i++) begin
      if (text[i] == "#") break;
      out = {out, string'(text[i])};
    end
    return out;
  endfunction

  function automatic bit blank(string text);
    for (int i = 0; i < text.len(); i++)
      if (text[i] != " " && text[i] != "\t" && text[i] != "\n" && text[i] != "\r") return 1'b0;
    return 1'b1;
  endfunction

  task automatic replay(string file);
    int fd, line_number, count;
    string text, word, word2;
    event_t events [$];
    event_t port_events [$];
    longint start;
    bit fills_scripted;
    fd = $fopen(file, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open case file %s", file));
      return;
    end
    line_number = 0;
    fills_scripted = 1'b0;
    while ($fgets(text, fd) > 0) begin
      event_t e;
      longint cycle;
      int p, n;
      logic [63:0] a, b, c;
      line_number++;
      text = strip(text);
      if (blank(text)) continue;
      e.line_number = line_number;
      e.port = -1;
      n = $sscanf(text, "%d %s", cycle, word);
      if (n != 2) begin
        fail($sformatf("%s:%0d: unparsed line", file, line_number));
        continue;
      end
      e.cycle = cycle;
      e.kind = word;
      case (word)
        "port": begin
          n = $sscanf(text, "%d %s %d %s", cycle, word, p, word2);
          if (word2 == "load") n = $sscanf(text, "%d %s %d %s %h", cycle, word, p, word2, a) == 5 ? 5 : -1;
          else if (word2 == "store") n = $sscanf(text, "%d %s %d %s %h %h %h", cycle, word, p, word2, a, b, c);
          e.port = p;
          e.kind = word2;
          e.dword = dword_t'(a);
          e.data = b;
          e.be = 8'(c);
          if (p < 0 || p >= NCORE || !((word2 == "load" && n == 5) || (word2 == "store" && n == 7))) begin
            fail($sformatf("%s:%0d: unparsed port event", file, line_number));
            continue;
          end
        end
        "close": begin
          n = $sscanf(text, "%d %s %d", cycle, word, p);
          e.number = p;
          if (n != 3) begin
            fail($sformatf("%s:%0d: unparsed close", file, line_number));
            continue;
          end
        end
        "fill": begin
          n = $sscanf(text, "%d %s %h", cycle, word, a);
          e.number = int'(a);
          fills_scripted = 1'b1;
          if (n != 3) begin
            fail($sformatf("%s:%0d: unparsed fill", file, line_number));
            continue;
          end
        end
        "inject": begin
          n = $sscanf(text, "%d %s %h %d", cycle, word, a, p);
          e.dword = dword_t'(a);
          e.number = p;
          if (n != 4) begin
            fail($sformatf("%s:%0d: unparsed inject", file, line_number));
            continue;
          end
        end
        "reset": begin
          n = $sscanf(text, "%d %s %s %d", cycle, word, word2, p);
          e.port = p;
          if (n != 4 || word2 != "core" || p < 0 || p >= NCORE) begin
            fail($sformatf("%s:%0d: unparsed reset", file, line_number));
            continue;
          end
        end
        "expect": begin
          n = $sscanf(text, "%d %s %s %d %h %h", cycle, word, word2, p, a, b);
          e.port = p;
          e.dword = dword_t'(a);
          e.data = b;
          if (n != 6 || word2 != "load" || p < 0 || p >= NCORE) begin
            fail($sformatf("%s:%0d: unparsed expect", file, line_number));
            continue;
          end
        end
        default: begin
          fail($sformatf("%s:%0d: unknown event %s", file, line_number, word));
          continue;
        end
      endcase
      if (e.kind == "expect") expected_loads.push_back('{port: e.port, dword: e.dword, data: e.data});
      else if (e.port >= 0) port_events.push_back(e);
      else events.push_back(e);
    end
    $fclose(fd);
    count = events.size() + port_events.size();
    $display("case %s: %0d events", file, count);
    if (count == 0) fail($sformatf("case %s holds no events", file));

    slots.hold_fills = fills_scripted;
    start = now;
    for (int i = 0; i < NCORE; i++) begin
      threads++;
      fork
        automatic int p = i;
        begin
          foreach (port_events[k]) begin
            event_t e;
            e = port_events[k];
            if (e.port != p) continue;
            while (now - start < e.cycle) @(posedge clk_bank);
            case (e.kind)
              "load": start_load(p, e.dword);
              "store": begin
                while (posted_count[p] + queue_count[p] >= SQ_DEPTH) @(posedge clk_bank);
                post_store(p, e.dword, e.data, e.be);
              end
              "reset": if (load_state[p] != LOAD_EMPTY) load_discard[p] = 1'b1;
              default: ;
            endcase
          end
          threads--;
        end
      join_none
    end
    foreach (events[k]) begin
      while (now - start < events[k].cycle) @(posedge clk_bank);
      case (events[k].kind)
        "close": force_close(events[k].number);
        "fill": slots.release_fill[events[k].number] = 1'b1;
        "inject": inject(events[k].dword, events[k].number);
        default: ;
      endcase
    end
    join_threads();
    slots.hold_fills = 1'b0;
    edges(20);
    quiet();
    foreach (expected_loads[k])
      fail($sformatf("case expects port %0d to load %06h, which it never answered", expected_loads[k].port,
                     expected_loads[k].dword));
    final_reads();
  endtask
