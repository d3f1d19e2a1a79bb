  // six words over the four banks, two lines of bank 0
  function automatic void standard_pool();
    pool.delete();
    pool.push_back(dword_of(word_address(3, 17, 0, 1, 0)));
    pool.push_back(dword_of(word_address(3, 17, 0, 2, 0)));
    pool.push_back(dword_of(word_address(5, 40, 0, 1, 0)));
    pool.push_back(dword_of(word_address(3, 17, 1, 0, 0)));
    pool.push_back(dword_of(word_address(3, 17, 2, 3, 0)));
    pool.push_back(dword_of(word_address(7, 99, 3, 0, 0)));
  endfunction

  function automatic logic [25:0] pool_word(int index, int half);
    return {pool[index], 1'(half), 2'b00};
  endfunction

  // loads of a word with own stores to it refused or accepted at once
  task automatic test_r1_store_load_forward();
    standard_pool();
    for (int round = 0; round < 2; round++) begin
      bit full;
      full = round == 0;
      if (full) begin
        ready_percent = 70;
        store_delay_min = 3;
        store_delay_max = 10;
      end else begin
        ready_percent = 100;
        store_delay_min = 1;
        store_delay_max = 2;
        load_delay_min = 2;
        load_delay_max = 6;
      end
      foreach (pool[i]) begin
        logic [25:0] word;
        word = pool_word(i, i % 2);
        if (full) refuse_until = bank_cycle + 100000000;

        // same word stored and loaded back to back
        store_word(word, rand32());
        load_word(word);
        if (full && pending.size() == 0) fail("write buffer full, yet the store was accepted before the load");

        // a byte over it, then a whole word, the youngest wins
        store_byte(word + 26'(rand_range(0, 3)), 8'(rand32()));
        core_idle(rand_range(0, 2));
        load_word(word);
        store_word(word, rand32());
        store_word(word, rand32(), 4'b0110);
        load_word(word, 1'b1);

        // the other half has no own store
        load_word(word ^ 26'h4, 1'b1);
        if (full && pending.size() != 4) fail($sformatf("%0d stores pending while the bank refuses, expected 4", pending.size()));

        refuse_until = 0;
        fence();
        load_word(word, 1'b1);
        core_idle(rand_range(0, 5));
      end
    end
    settle();
    if (loads_forwarded < 12) fail($sformatf("only %0d loads needed forwarding", loads_forwarded));
  endtask

  // sb 1 then sb 2 to one byte, the first refused, the bank taking stores again in between
  task automatic test_r3_refuse_replay();
    int squashed_before, stale_before;
    standard_pool();
    squashed_before = squashed;
    stale_before = stale_dropped;
    for (int variant = 0; variant < 12; variant++) begin
      logic [25:0] byte_address;
      int refused_before;
      byte_address = pool_word(variant % pool.size(), variant % 2) + 26'(variant % 4);
      refused_before = refusals;
      ready_percent = 100;

      // long stage 5 delay squashes the second store in the pipeline, a short one lets it
      // arrive after the refusal as a stale copy
      if (variant % 2 == 0) begin
        store_delay_min = 8;
        store_delay_max = 14;
      end else begin
        store_delay_min = 1;
        store_delay_max = 2;
      end
      refuse_next = 1 + variant % 3;
      store_byte(byte_address, 8'd1);
      store_byte(byte_address, 8'd2);
      if (variant % 3 == 1) store_byte(byte_address + 26'(variant % 2 ? 1 : -1), 8'(rand32()));
      if (variant % 4 == 2) load_word(byte_address);
      fence();
      if (refusals == refused_before) fail($sformatf("variant %0d: no store was refused", variant));
      if (memory_read(dword_of(byte_address))[8*byte_address[2:0] +: 8] != 8'd2)
        fail($sformatf("variant %0d: byte 0x%07h holds %0d after sb 1, sb 2", variant, byte_address,
                       memory_read(dword_of(byte_address))[8*byte_address[2:0] +: 8]));
      load_word(byte_address, 1'b1);
      core_idle(rand_range(0, 4));
    end
    if (squashed == squashed_before) fail("no store was squashed behind a refusal");
    if (stale_dropped == stale_before) fail("no stale store arrived after a refusal");
    settle();
  endtask

  // the held half, served once and only to the next load of that half
  task automatic test_r20_held_half();
    int expected_local;
    logic [25:0] word, other;
    standard_pool();
    ready_percent = 100;
    expected_local = 0;
    foreach (pool[i]) begin
      word = pool_word(i, i % 2);
      other = word ^ 26'h4;

      // served once, then from the bank again
      load_word(word, 1'b1);
      load_word(other);
      expected_local++;
      load_word(other);
      load_word(word);
      expected_local++;
      core_idle(3);

      // discarded by a pulse, by a pulse with the load, by a store, by a FENCE, by a load elsewhere
      load_word(word, 1'b1);
      core_idle(rand_range(0, 3));
      discard_pulse();
      core_idle(rand_range(0, 3));
      load_word(other);

      load_word(word, 1'b1);
      load_word(other, 1'b1);

      load_word(word, 1'b1);
      store_word(pool_word((i + 1) % pool.size(), 0), rand32());
      load_word(other);

      load_word(word, 1'b1);
      fence();
      load_word(other);

      load_word(word, 1'b1);
      load_word(pool_word((i + 3) % pool.size(), 1));
      load_word(other);

      // the same half again is a new bank load, which holds the other half anew
      load_word(word, 1'b1);
      load_word(word);
      load_word(other);
      expected_local++;

      // a store of another core after the read does not reach the held half
      load_word(word, 1'b1);
      core_idle(2);
      memory[pool[i]] = merge(memory_read(pool[i]), rand64(), 8'hFF);
      load_word(other);
      expected_local++;

      // an own store to the held half discards it and is forwarded
      load_word(word, 1'b1);
      refuse_until = bank_cycle + 100000000;
      store_word(other, rand32());
      load_word(other);
      refuse_until = 0;
      fence();

      // an uncorrectable error marks both halves
      error_percent = 100;
      load_word(word, 1'b1);
      error_percent = 0;
      load_word(other);
      expected_local++;
      load_word(word, 1'b1);
    end
    if (loads_local != expected_local)
      fail($sformatf("%0d loads served from the held half, expected %0d", loads_local, expected_local));
    settle();
  endtask

  // stores to several banks, one bank at a time, accepted in program order
  task automatic test_bank_order();
    standard_pool();
    ready_percent = 60;
    for (int i = 0; i < 400; i++) begin
      int index;
      index = rand_range(0, pool.size() - 1);
      if (i % 100 == 0) begin
        store_delay_min = rand_range(1, 4);
        store_delay_max = store_delay_min + rand_range(0, 30);
        refuse_percent = rand_range(0, 2) * 10;
      end
      case (rand_range(0, 9))
        0: load_word(pool_word(index, rand_range(0, 1)), chance(50));
        1: store_byte(pool_word(index, rand_range(0, 1)) + 26'(rand_range(0, 3)), 8'(rand32()));
        2: core_idle(rand_range(1, 20));
        default: store_word(pool_word(index, rand_range(0, 1)), rand32());
      endcase
    end
    settle();
  endtask

  // FENCE waits for every older store, also through a long refusal
  task automatic test_fence();
    standard_pool();
    ready_percent = 90;

    // nothing to wait for
    repeat (3) fence();

    for (int round = 0; round < 6; round++) begin
      longint refuse_end;
      int accepted_before;
      accepted_before = stores_accepted;
      refuse_end = bank_cycle + 1500 + rand_range(0, 1500);
      refuse_until = refuse_end;
      repeat (rand_range(1, 4)) store_word(pool_word(rand_range(0, pool.size() - 1), rand_range(0, 1)), rand32());
      fence();
      if (bank_cycle < refuse_end) fail("FENCE done while the banks still refused every store");
      if (stores_accepted == accepted_before) fail("FENCE done with no store accepted");
      refuse_until = 0;

      // a store right before the FENCE and slow acceptance
      store_delay_min = 20;
      store_delay_max = 60;
      store_word(pool_word(rand_range(0, pool.size() - 1), rand_range(0, 1)), rand32());
      fence();
      store_word(pool_word(rand_range(0, pool.size() - 1), rand_range(0, 1)), rand32());
      store_word(pool_word(rand_range(0, pool.size() - 1), rand_range(0, 1)), rand32());
      refuse_percent = 50;
      fence();
      fence();
      refuse_percent = 0;
      store_delay_min = 3;
      store_delay_max = 10;
    end
    settle();
  endtask

  // a core reset with a load outstanding, the port itself is not reset
  task automatic test_core_reset_load();
    standard_pool();
    ready_percent = 100;
    load_delay_min = 3;
    load_delay_max = 8;
    for (int round = 0; round < 8; round++) begin
      int old_index, new_index, waited;
      logic [25:0] old_word, new_word;
      old_index = round % pool.size();
      new_index = (round % 2 == 0) ? (old_index == 0 ? 1 : 0) : (old_index + 3) % pool.size();
      old_word = pool_word(old_index, 0);
      new_word = pool_word(new_index, 1);
      memory[pool[new_index]] = ~memory_read(pool[old_index]);
      slow_bank = int'(pool[old_index][3:2]);
      slow_delay_min = 50;
      slow_delay_max = 250;

      present(CP_LOAD, old_word, rand32(), 4'hF);
      core_idle(rand_range(0, 40));

      // core control holds the reset until the port has no load outstanding
      core_reset_active = 1'b1;
      load_abandoned = 1'b1;
      waited = 0;
      while (busy_now || waited < 2) begin
        core_edge();
        waited++;
        if (waited > 100000) begin
          fail("port_busy never fell after a core reset");
          break;
        end
      end
      core_reset_active = 1'b0;
      slow_bank = -1;
      stale_word = memory_read(pool[old_index]);
      stale_target = load_ids + 1;
      load_word(new_word);
      load_word(new_word ^ 26'h4);
      core_idle(rand_range(0, 10));
    end
    if (answers_discarded == 0) fail("no answer was delivered during a core reset");
    settle();
  endtask

  // clk_core domain reset with a load outstanding, then a load in the first cycle after it
  task automatic test_core_domain_reset();
    standard_pool();
    for (int round = 0; round < 12; round++) begin
      int old_index, new_index, mode;
      logic [25:0] old_word, new_word;
      mode = round % 4;
      old_index = round % pool.size();
      new_index = (mode == 1) ? (old_index + 3) % pool.size() : (old_index == 0 ? 2 : 0);
      if (int'(pool[new_index][3:2]) != int'(pool[old_index][3:2]) && mode != 1) new_index = (old_index == 0) ? 1 : 0;
      old_word = pool_word(old_index, round % 2);
      new_word = pool_word(new_index, 0);
      memory[pool[new_index]] = ~memory_read(pool[old_index]);
      ready_percent = 100;
      load_delay_min = 3;
      load_delay_max = 8;
      slow_bank = int'(pool[old_index][3:2]);
      slow_delay_min = (mode == 3) ? 2 : 120;
      slow_delay_max = (mode == 3) ? 40 : 400;

      // old load waiting at the bank, or still inside the port when the bank takes nothing
      if (mode == 2) ready_percent = 0;
      present(CP_LOAD, old_word, rand32(), 4'hF);
      core_idle(rand_range(0, 30));
      stale_word = memory_read(pool[old_index]);
      core_domain_reset(real'(rand_range(300, 1200)));
      ready_percent = 100;
      slow_bank = (mode == 1) ? -1 : slow_bank;

      // first cycle after the release
      stale_target = load_ids + 1;
      load_word(new_word);
      if (mode == 1) load_word(pool_word(old_index == 0 ? 1 : 0, 1));
      slow_bank = -1;
      core_idle(rand_range(300, 600));
      load_word(new_word ^ 26'h4);
    end
    settle();
  endtask

  // clk_bank domain reset with stores queued and a load outstanding
  task automatic test_bank_reset();
    standard_pool();
    for (int round = 0; round < 8; round++) begin
      int accepted_before;
      ready_percent = 80;
      accepted_before = stores_accepted;
      refuse_until = bank_cycle + rand_range(0, 300);
      store_delay_min = 5;
      store_delay_max = 30;
      if (round % 2 == 0) begin
        repeat (4) store_word(pool_word(rand_range(0, pool.size() - 1), rand_range(0, 1)), rand32());
        slow_bank = rand_range(0, 3);
        slow_delay_min = 20;
        slow_delay_max = 200;
        present(CP_LOAD, pool_word(rand_range(0, pool.size() - 1), rand_range(0, 1)), rand32(), 4'hF);
        fork
          wait_answer();
          begin
            core_idle(rand_range(0, 20));
            bank_domain_reset(real'(rand_range(300, 1500)));
          end
        join
      end else begin
        // stores posted while the reset comes and goes
        fork
          repeat (8) store_word(pool_word(rand_range(0, pool.size() - 1), rand_range(0, 1)), rand32());
          begin
            core_idle(rand_range(0, 8));
            bank_domain_reset(real'(rand_range(300, 1500)));
          end
        join
      end
      slow_bank = -1;
      refuse_until = 0;
      fence();
      if (pending.size() != 0) fail("stores lost across a bank reset");
      load_word(pool_word(rand_range(0, pool.size() - 1), rand_range(0, 1)));
    end
    settle();
  endtask

  function automatic logic [25:0] random_word();
    return pool_word(rand_range(0, pool.size() - 1), rand_range(0, 1));
  endfunction

  // stores posted before a clk_core domain reset are accepted in order, the youngest of them
  // possibly lost, and a load caught by the reset gets no answer
  task automatic test_core_reset_stores();
    standard_pool();
    for (int round = 0; round < 16; round++) begin
      int mode;
      logic [25:0] word;
      mode = round % 4;
      word = pool_word(round % pool.size(), round % 2);
      ready_percent = (round % 3 == 0) ? 60 : 100;
      store_delay_min = 3;
      store_delay_max = 12;
      load_delay_min = 3;
      load_delay_max = 10;

      // refusals keep the stores queued and end before, during or after the reset
      refuse_until = bank_cycle + rand_range(0, 250);
      case (mode)
        0: begin
          repeat (rand_range(1, 4)) store_word(random_word(), rand32());
          core_idle(rand_range(0, 10));
          core_domain_reset(real'(rand_range(300, 1200)));
        end
        1: begin
          store_word(word, rand32());
          store_byte(word + 26'(rand_range(0, 3)), 8'(rand32()));
          slow_bank = int'(word[6:5]);
          slow_delay_min = 100;
          slow_delay_max = 300;
          fork
            load_word(word);
            begin
              core_idle(rand_range(2, 30));
              core_domain_reset(real'(rand_range(300, 1200)));
            end
          join
          slow_bank = -1;
        end
        2: begin
          fork
            repeat (8) store_word(random_word(), rand32());
            begin
              core_idle(rand_range(0, 12));
              core_domain_reset(real'(rand_range(300, 1200)));
            end
          join
        end
        default: begin
          refuse_until = bank_cycle + 100000000;
          repeat (4) store_word(random_word(), rand32());
          fork
            fence();
            begin
              core_idle(rand_range(1, 20));
              core_domain_reset(real'(rand_range(300, 1200)));
            end
          join
          refuse_until = bank_cycle + rand_range(0, 200);
        end
      endcase

      // first cycle after the release
      case (rand_range(0, 2))
        0: store_word(word, rand32(), 4'b0011);
        1: load_word(word);
        default: fence();
      endcase
      load_word(word ^ 26'h4);
      repeat (rand_range(0, 5)) store_word(random_word(), rand32());
      load_word(word);
      refuse_until = 0;
      fence();
    end
    if (stores_over_reset < 16) fail($sformatf("only %0d stores were held at a reset", stores_over_reset));
    if (loads_over_reset < 2) fail($sformatf("only %0d loads were caught by a reset", loads_over_reset));
    settle();
  endtask

  // a load whose forwarding scan is cut by a clk_core domain reset, timed from its grant at the bank
  task automatic test_core_reset_scan();
    standard_pool();
    ready_percent = 100;
    store_delay_min = 2;
    store_delay_max = 6;
    for (int round = 0; round < 24; round++) begin
      int index, other, cut;
      logic [25:0] word, after;
      index = round % pool.size();
      other = (index < 3) ? (index + 1) % 3 : index;
      word = pool_word(index, round % 2);
      after = (round % 3 == 0) ? pool_word(other, rand_range(0, 1)) : word;

      // stores for the scan to find, kept queued by refusals
      refuse_until = bank_cycle + 100000000;
      repeat (rand_range(1, 4)) begin
        if (chance(75)) store_word(word ^ (chance(30) ? 26'h4 : 26'h0), rand32(), 4'(rand_range(1, 15)));
        else store_word(random_word(), rand32());
      end

      // the bank answers inside the scan or long after it
      if (chance(50)) begin
        load_delay_min = 1;
        load_delay_max = 3;
      end else begin
        load_delay_min = 40;
        load_delay_max = 120;
      end
      cut = rand_range(0, 5);
      fork
        load_word(word);
        begin
          @(load_granted);
          repeat (cut) @(posedge clk_bank);
          #0.5;
          core_domain_reset(real'(rand_range(300, 900)), 0.0, chance(50) ? 0.0 : -1.0);
        end
      join
      load_delay_min = 3;
      load_delay_max = 10;

      // the queued stores may be accepted while the first load after the release waits
      if (chance(50)) refuse_until = bank_cycle + rand_range(0, 60);
      load_word(after);
      load_word(after ^ 26'h4);
      load_word(word);
      refuse_until = 0;
      fence();
      load_word(word);
    end
    if (loads_over_reset < 12) fail($sformatf("only %0d loads were still open at the reset", loads_over_reset));
    settle();
  endtask

  // one request of random traffic
  task automatic traffic_step();
    int index;
    index = rand_range(0, pool.size() - 1);
    case (rand_range(0, 9))
      0, 1, 2: store_word(pool_word(index, rand_range(0, 1)), rand32(), chance(70) ? 4'hF : 4'(rand_range(1, 15)));
      3, 4, 5: load_word(pool_word(index, rand_range(0, 1)));
      6: fence();
      7: if (held_valid) load_word({held_address, 2'b00});
      default: core_idle(rand_range(0, 6));
    endcase
  endtask

  // random traffic on a few words, the bank changing its behaviour every few hundred requests
  task automatic test_random(bit bank_resets, bit core_domain_resets = 1'b0);
    standard_pool();
    for (int i = 0; i < ops; i++) begin
      int index, choice;
      if (i % 150 == 0) begin
        ready_percent = 20 + 20 * rand_range(0, 4);
        store_delay_min = rand_range(1, 5);
        store_delay_max = store_delay_min + rand_range(0, 25);
        load_delay_min = rand_range(1, 5);
        load_delay_max = load_delay_min + rand_range(0, 60);
        slow_bank = chance(30) ? rand_range(0, 3) : -1;
        slow_delay_min = 50;
        slow_delay_max = 200;
        case (rand_range(0, 3))
          0: refuse_percent = 0;
          1: refuse_percent = 5;
          2: refuse_percent = 30;
          default: refuse_percent = 70;
        endcase
        error_percent = chance(20) ? 5 : 0;
        foreign_permille = chance(50) ? 20 : 0;
      end
      if (chance(1)) refuse_until = bank_cycle + rand_range(50, 800);
      index = rand_range(0, pool.size() - 1);
      choice = rand_range(0, 99);
      if (choice < 35) begin
        logic [25:0] address;
        address = pool_word(index, rand_range(0, 1));
        case (rand_range(0, 3))
          0: store_byte(address + 26'(rand_range(0, 3)), 8'(rand32()));
          1: store_word(address, rand32(), chance(50) ? 4'b0011 : 4'b1100);
          default: store_word(address, rand32());
        endcase
      end else if (choice < 75) begin
        if (held_valid && chance(50)) load_word({held_address, 2'b00}, chance(10));
        else load_word(pool_word(index, rand_range(0, 1)), chance(10));
      end else if (choice < 80) begin
        fence();
      end else if (choice < 85) begin
        discard_pulse();
      end else if (core_domain_resets && choice < 87) begin
        // the reset lands on whatever a short burst of requests is doing
        if (chance(50)) refuse_until = bank_cycle + rand_range(20, 300);
        fork
          repeat (rand_range(1, 6)) traffic_step();
          begin
            core_idle(rand_range(0, 25));
            core_domain_reset(real'(rand_range(200, 900)));
          end
        join
      end else if (bank_resets && choice < 87) begin
        present(CP_LOAD, pool_word(index, rand_range(0, 1)), rand32(), 4'hF);
        fork
          wait_answer();
          begin
            core_idle(rand_range(0, 30));
            bank_domain_reset(real'(rand_range(200, 800)));
          end
        join
      end else begin
        core_idle(rand_range(0, 12));
      end
    end
    if (core_domain_resets && (stores_over_reset < 8 || loads_over_reset < 4))
      fail($sformatf("resets met only %0d stores and %0d loads", stores_over_reset, loads_over_reset));
    settle();
  endtask

  // a bank reset at the edge that takes a load answer (with a refused store forwarded into the
  // load), that grants a load or that takes a store's acceptance, then the other half and the
  // word loaded after the reset
  task automatic test_answer_at_bank_reset();
    int cuts_before;
    standard_pool();
    for (int round = 0; round < 36; round++) begin
      logic [25:0] word;
      ready_percent = 60 + 10 * rand_range(0, 4);
      load_delay_min = rand_range(1, 5);
      load_delay_max = load_delay_min + rand_range(0, 20);
      store_delay_min = rand_range(1, 5);
      store_delay_max = store_delay_min + rand_range(0, 10);
      word = random_word();
      cuts_before = cut_bits;
      case (round % 3)
        CUT_ANSWER: begin
          refuse_until = bank_cycle + 100000000;
          store_word(word, rand32(), 4'(rand_range(1, 15)));
          fork
            load_word(word);
            cut_next(CUT_ANSWER, real'(rand_range(200, 600)));
          join
        end
        CUT_GRANT: begin
          fork
            load_word(word);
            cut_next(CUT_GRANT, real'(rand_range(200, 600)));
          join
        end
        default: begin
          fork
            repeat (4) store_word(random_word(), rand32(), 4'(rand_range(1, 15)));
            cut_next(CUT_ACCEPT, real'(rand_range(200, 600)));
          join
        end
      endcase
      if (cut_bits == cuts_before) fail($sformatf("round %0d: the cut edge changed no register", round));
      refuse_until = 0;
      fence();
      if (repeat_due) fail($sformatf("round %0d: the store not accepted at the cut was not sent again", round));
      load_word(word ^ 26'h4);
      load_word(word);
    end
    $display("%0d cut edges, %0d register bits taken from either side, %0d stores sent again",
             cut_edges, cut_bits, stores_repeated);
    if (stores_repeated == 0) fail("no store acceptance was left untaken at a cut edge");
    settle();
  endtask

  task automatic run_test();
    case (test_name)
      "tb_port_r1_store_load_forward": test_r1_store_load_forward();
      "tb_port_r3_refuse_replay":      test_r3_refuse_replay();
      "tb_port_r20_held_half":         test_r20_held_half();
      "tb_port_bank_order":            test_bank_order();
      "tb_port_fence":                 test_fence();
      "tb_port_core_reset_load":       test_core_reset_load();
      "tb_port_core_domain_reset":     test_core_domain_reset();
      "tb_port_bank_reset":            test_bank_reset();
      "tb_port_random":                test_random(1'b0);
      "tb_port_random_bank_reset":     test_random(1'b1);
      "tb_port_core_reset_stores":     test_core_reset_stores();
      "tb_port_core_reset_scan":       test_core_reset_scan();
      "tb_port_random_core_reset":     test_random(1'b0, 1'b1);
      "tb_port_answer_at_bank_reset":  test_answer_at_bank_reset();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endtask
