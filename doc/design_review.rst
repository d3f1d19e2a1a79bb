=================================
Controller image design review
=================================

Before design work the architecture was worked through with concrete cases (rates, buffer
depths, clock crossings, resources and pins), its budgets were recomputed, and every fault that
could be shown with a failing case was fixed in the architecture. Findings R1 to R19 come from
that review and R20 to R24 from the review of the changes that followed. R25 and R26 were found
in the RTL as built, by simulation and by recomputing the miss latency from the slot side's
figures, and R27 and R28 by recomputing it from the cache bank as built. R29 and R31 were found
in the bank as built, R30 and R32 by the top-level testbench, and R33 by reading the bank
crossing and then in its own testbench. R34 to R36 were found by reading the crossings, the
port and the monitor engine and then shown in their testbenches. R37 to R47 come from the
review of the bank's organization for 75 MHz (Controller image specification, Organization for
75 MHz), which worked cases through the specification alone. R49 to R53 were found by
probing the image as built at its ports and by reading its crossings and interface budgets. Each finding is given in the
terms of "Controller image specification", which carries the fixes. A serious finding breaks a
requirement or loses data, and each has a test or run of its own. Other gaps of the RTL against
the specification stand under Known issues of the specification.

The "Covered by" column names the tests as they appear in the test plan of the specification.
The status says what exists and what has run, with the results of the specification's section
Results. Bank tests ran on the current bank, whose entry memory is in block RAM, unless the
status says otherwise. "Passed" is claimed only for a test that was run and passed. A model
case replayed on the bank makes its collision where its collision checks hold in the replay,
and it reproduces the fault only where the replay also fails with the fault of its model
planted in the bank.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 27 19 14

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - Core 4 stores a word and loads it at once. The load goes to the bank ahead of the queued
       store and returns the old word. Holding the load behind the store instead breaks the
       2.5 µs bound while the write buffer is full.
     - serious
     - The port scans the stores queued when the load is granted and writes the bytes of every
       older overlapping store into the answer, so the load never waits for a store.
     - tb_port_r1_store_load_forward (write buffer full and empty)
     - Passed, and the forwarding mutant is caught.
   * - R2
     - Stage 2 compares against tables that stage 5 has not updated. Eight stores to one absent
       line in consecutive cycles open three entries and cost three drains, two cores missing
       on one line a cycle apart read SDRAM twice, and a load one cycle behind a store to its
       word returns the old word.
     - serious
     - Every open, close, retire and miss allocation in stage 5 updates the match vectors of
       stages 2 to 4, and stage 5 merges into the entry as it stands.
     - tb_bank_r2_back_to_back, pipeline model (model-pipeline)
     - tb_bank_r2_back_to_back and the pipeline model passed, and the planted fault
       stage5_match_update is caught. The replay of bank_pipe_match_stores makes its
       collision, passes and reproduces the fault.
   * - R3
     - With the write buffer full, stb 1 and stb 2 to one byte. The first is refused, an entry
       retires, the second takes it and writes 2, and the replayed first store leaves 1.
     - serious
     - A refusal squashes the port's younger stores in the pipeline, and the port resends from
       the refused sequence number in order, dropping stale copies.
     - tb_port_r3_refuse_replay, tb_bank_r3_refusal_order
     - The port test passed and its squash fault is caught. tb_bank_r3_refusal_order passed, and
       the replays of bank_pipe_refuse_gap and bank_pipe_refuse_pass_timed make their collision
       and reproduce the fault. bank_pipe_refuse_pass does not make its collision at the bank's
       timing (sim-bank-cases, a listed miss). The planted bank fault refusal_squash is
       equivalent, because the bank drops a refused port's stores of another sequence number,
       and refused_seq_drop, which switches that drop off, is caught by the replay of
       bank_pipe_refuse_gap.
   * - R4
     - With every write slot evicting, one drain slot per frame serves all absent-line entries.
       One core writing one word per record fills all 32 entries in about 73 µs, and another
       core's stores, FENCE and the loads behind them wait 7 µs or more.
     - serious
     - One reserved entry per core per bank, entries charged to the opening core, absent-line
       drains only in that core's idle write slot or its drain slot turn.
     - tb_top_r4_store_flood, tb_bank_urgent_refused_store
     - tb_bank_urgent_refused_store passed. The top test is not written.
   * - R5
     - A QSPI reset released synchronously on qspi_sclk loses command bits 7 and 6. CS_N rising
       20 ns after the last data edge clears the word before clk_core takes it. An aborted read
       leaves the toggles out of phase and the next read returns old data. The target answers
       while clk_core is in reset.
     - serious
     - CS_N clears the transaction state, with asynchronous release. A completed word
       crosses in registers CS_N does not clear, reads carry a tag, and the status byte reports
       a late answer and a clk_core reset.
     - qspi_tb
     - Passed.
   * - R6
     - A bank reset clears entry 5, a new store opens it for line Y, and the drain booked for
       the old entry writes Y's bytes over line X. An SDRAM reset drops a booked fill and the
       core waits for ever. The slot clients sat in two domains.
     - serious
     - The replay state lives in the banks with issued flags, the slot clients sit in clk_sdram
       and hold only issued copies, and either side's reset clears both ends of every FIFO
       between them by handshake.
     - sdram_side_tb (SDRAM reset in mid-traffic, a fill in the first cycle after),
       tb_reset_host_bank, tb_reset_host_sdram (both FIFO ends cleared), top_tb (bank and SDRAM
       resets in mid-traffic)
     - sdram_side_tb and tb_reset_* passed. top_tb passed its bank domain reset and its host
       SDRAM reset in mid-traffic with the contents kept.
   * - R7
     - Core 3's load books a read slot, core 3 is reset, and its first new load finds the slot
       still taken and needs 3,570 ns. A port holding the new load with ready low hides it from
       a monitor that counts from port entry.
     - serious
     - The core leaves reset only when its port has no load outstanding (this replaces the
       earlier cancel, see R21). The monitors count from the core's first request cycle. The
       bound is suspended during bank and SDRAM domain resets.
     - top_tb (core 5 reset in mid-traffic, its first load after release),
       tb_bank_core_reset_attached, tb_port_core_reset_load
     - tb_port_core_reset_load and tb_bank_core_reset_attached passed. top_tb passed its core 5
       reset in mid-traffic, and the first load after release returned its probe word within
       1,000 ns.
   * - R8
     - A load finds a single-bit error in word 1 of line X and queues the corrected word. A
       drain writes that word on port B and retires, and the queued scrub writes the old word
       back with valid ECC.
     - serious
     - A scrub is a port B read, correct and write of its own, dropped if port B wrote the word
       after the lookup.
     - tb_bank_r8_scrub_drop, tb_bank_replay of bank_pipe_scrub_drop_timed
     - tb_bank_r8_scrub_drop passed. bank_pipe_scrub_drop does not make its collision at the
       bank's timing (sim-bank-cases, a listed miss). Its retimed copy makes it and passes.
       The planted fault scrub_drop is caught by tb_bank_r8_scrub_drop.
   * - R9
     - Core 0 polls a flag in bytes 0 to 3 of a word while core 1's counter in bytes 4 to 7
       drains into it. The lookup reads the word in the cycle port B writes it, and SECDED
       reports a double error or miscorrects the flag.
     - serious
     - Data words get the same port B bypass as tags.
     - tb_bank_r9_port_b_bypass, tb_bank_r9_forced_collision, tb_bank_replay of
       bank_pipe_drain_bypass_timed, all with array models that poison a same-edge read
     - Both tests passed, and tb_bank_r9_forced_collision sweeps the load over the cycle of the
       array write, and the planted fault port_b_data_bypass is caught by it.
       bank_pipe_drain_bypass does not make its collision at the bank's timing (sim-bank-cases,
       a listed miss). Its retimed copy makes it and passes.
   * - R10
     - Two ports sending new 1,518-byte frames need 246.8 MB/s into the TX buffers, and the
       register bus peaks at 200 MB/s.
     - serious
     - Cores 4 and 5 see their MAC's buffers as local memory, frames stay in the buffers, and
       line rate is defined as the MAC storing and sending back-to-back frames. Software keeps
       up from 230-byte frames at 100 cycles per frame pair.
     - release-top-eth
     - Passed, 152 passed, 0 failed: both ports at line rate in both directions, no frame
       dropped while the ring had room, 230-byte frames echoed without loss, every monitor
       under 2.5 µs. The echo firmware takes 81.5 cycles per frame against the stated 100.
   * - R11
     - A FREQUENCY changed from 75 to 37.5 MHz or two DQ sites swapped in the LPF pass lint,
       simulation, synthesis and packing, so a planted constraint fault is never caught.
     - serious
     - A CI constraint check compares the LPF with the pin and clock tables and the device
       database, and constraint faults are drawn only from operators it covers.
     - check-lpf-negative, mutants rows m01 to m03
     - Passed, each constraint and flow fault caught.
   * - R12
     - A gray pointer bit changing every 10 ns was allowed 13.3 ns of routing, so the bank can
       see a count that was never written.
     - minor
     - Every crossing bit is bounded by the shorter of its two clock periods.
     - routed crossing report of make pnr
     - Not run. The image is not yet placed and routed.
   * - R13
     - With one refresh per frame a reset longer than about 49 ms breaks the 64 ms retention,
       and a reset inside a write burst writes floating DQ.
     - minor
     - NOP and DQM high during reset, contents kept only for resets shorter than 45 ms.
     - sdram_side_tb (refresh age across an SDRAM reset, NOP and DQM high during it),
       sdram_model_tb
     - Passed.
   * - R14
     - In release 2.0 a core with every way locked misses. The fill cannot install, a drain
       deferred on it never ends, and a whole entry has no victim.
     - minor
     - The fill answers without installing and ends the deferral, a whole entry with no allowed
       way is written under byte masks, and drain allocations avoid locked ways.
     - tb_bank_r14_way_lock (release 2.0)
     - Not written.
   * - R15
     - Closing a line's second entry before its first retires lets the older data drain last.
     - minor
     - A line's open entry closes only after its closed entry retires.
     - pipeline model (model-pipeline), tb_bank_replay of bank_pipe_close_order_timed
     - The pipeline model passed. bank_pipe_close_order does not make its collision at the bank's
       timing (sim-bank-cases, a listed miss). Its retimed copy makes it and passes, and has not
       been run against a planted fault.
   * - R16
     - A store of another core accepted after a missed load's stage 5 and before its fill merge
       is returned, which a model serialized at stage 5 forbids.
     - minor
     - The fill merge is a missed load's serialization point in the models and in the interface.
     - tb_bank_r16_miss_race
     - Passed.
   * - R17
     - Four ways of tag, valid, dirty and LRU bits are 83 bits, five EBR per bank.
     - minor
     - Dirty and LRU bits in LUT RAM, three tag EBR per bank, 154 EBR in all.
     - utilization report of make synth
     - The dirty and pseudo-LRU bits have since moved from LUT RAM into one EBR each, and the
       write-buffer rows (three copies) and the fill lines into block RAM as well, so a bank
       uses 31 with the second fill line copy. The image packs 192 of 208 (commit 421dff4).
   * - R18
     - Counting one source and three destination cycles per crossing and the SDRAM I/O registers
       adds time the first latency table left out.
     - minor
     - The latency table is restated with one source and three destination cycles per
       crossing and the slot side's own count. With the bank and the bank crossing as built, the
       answer crossing's output register included, it gives 2,437 ns for a direct miss and
       2,493 ns for an attached load.
     - sim-top-worst (monitor maxima against the latency table)
     - sim-top measured at most 2.20 µs with OVER 0 in every monitor check, and the restated
       tables stay inside 2.5 µs by 63 ns (direct) and 7 ns (attached).
   * - R19
     - Bank 4 has no clock input pin, so qspi_sclk would reach the global network through fabric
       with an insertion delay that cannot be budgeted.
     - minor
     - QSPI moves to bank 0 with qspi_sclk on PCLKT0_0, beside the DIO lines (71 of 72 pins).
     - check-lpf
     - Passed.
   * - R20
     - A core reading SDRAM word by word with 32-bit answers makes eight bank loads per line,
       about 2.8 µs per line, and gets about 9 MB/s.
     - serious
     - The bank answers with the whole 64-bit word and the port serves the other half once to
       the next load of that half, of any size. Sequential reading keeps one line per frame.
     - tb_port_r20_held_half, top_tb (words-read rate), sim-top-long
     - The port test passed, and its discard fault and held-half mutant are caught. top_tb
       measured 16.92 to 18.91 MB/s of words read in its streaming loops over four passes,
       17.43 MB/s on every core when every line misses. A loop with more work per line is R30,
       and the slots lost over long runs are R32. sim-top-long has not run. The table of
       Sequential reading counted a load from the held half as one core cycle, where it took
       four and now takes three, and its worst case is restated.
   * - R21
     - Core 2 attaches to core 3's fill, core 3 is reset and its fill is cancelled, and core 2
       waits for ever.
     - serious
     - A core reset cancels no fill. The fill completes for every attached load, the reset
       core's answer is discarded, and the core leaves reset only when its port has no load
       outstanding.
     - tb_bank_core_reset_attached, tb_port_core_reset_load, message model
     - tb_bank_core_reset_attached and tb_port_core_reset_load passed. The message model passed
       and gives the deadlock with the fill cancelled. The replay of bank_model_reset_attached
       makes its collision and passes, and has not been run against a planted fault.
   * - R22
     - A host-requested SDRAM reset asserted asynchronously in the middle of a write burst
       corrupts a word on the pins.
     - serious
     - A host-requested reset is synchronized to clk_sdram and waits for the current slot to
       end. The reset pin and PLL lock loss still assert at once and declare the contents lost.
     - tb_reset_sdram_slot_end_* and tb_reset_sdram_slot_cut, sdram_side_tb
     - Passed, and top_tb passed its host SDRAM reset in mid-traffic with the contents kept.
   * - R23
     - A clk_core domain reset had no defined result, and the register that requests it lies
       inside that domain and is cleared by it.
     - serious
     - The sequencer on clk_ref times the pulse (more than 2.60 µs). Both ends of every
       core-to-bank FIFO are cleared by handshake, outstanding loads get no answer and
       unaccepted stores are lost.
     - tb_reset_host_core, tb_port_core_domain_reset, tb_top_r23_core_domain_reset
     - The sequencer and port tests passed. The top test is not written.
   * - R24
     - A core's stores can need its reserved entry in each of the four banks, and with the
       four-entry store queue the one-drain bound of about 13 µs does not hold.
     - minor
     - A core's drain opportunity goes first to the entry that blocks its oldest refused store,
       and the bounds are derived from the frame (16.0 µs per store, 48.0 µs to 90.7 µs for a
       FENCE, with the waits of the B2S_URGENT and the DRAIN in the bank's message register).
     - tb_top_r24_store_bound, tb_bank_urgent_refused_store
     - sdram_side_tb (urgent drain first) and tb_bank_urgent_refused_store passed. The top test
       is not written. The bound stays open behind another core's closed entry, and it leaves out
       the port B decision of an absent line.
   * - R25
     - A clk_bank domain reset emptied the ports' store queues and reset their sequence
       numbers, so posted stores were lost and a later FENCE found nothing to wait for. With the
       bank domain reset alone, the core side kept waiting for a load that the bank side had
       dropped.
     - serious
     - A bank domain reset no longer resets the port or clears its FIFOs. The port holds its
       requests, then sends its load and every unaccepted store from the oldest with its
       sequence number, and a bank just out of reset takes a port's first store whatever its
       number.
     - tb_port_bank_reset, tb_port_random_bank_reset
     - Passed, and the resend mutant is caught.
   * - R26
     - The slot side takes a FILL or B2S_URGENT every three clk_sdram cycles and an EVICT or
       DRAIN every ten while its hold register is busy, while a bank can write a message every
       13.3 ns. A FILL behind two or three EVICT or DRAIN messages of its bank reaches the head
       up to about 30 cycles late, and the direct miss takes about 2.65 µs.
     - serious
     - FILL crosses to the slot side on a crossing of its own per bank, which the slot side
       reads one message a cycle, so the slot side's 13 to 190 cycles no longer depend on the
       other messages of the bank.
     - sdram_side_tb, top_tb, sim-top-worst
     - Fixed in the slot side. A unit simulation outside the test suite gives 13 and 190 cycles
       with 0 to 4 messages ahead. sdram_side_tb passes its FILLs through the fill path of the
       bank crossing, and top_tb measured at most 2.20 µs, sim-top-worst at most 2.16 µs.
   * - R27
     - Bank 0 has four EVICT or DRAIN messages in its b2s crossing, the slot side has just
       started one in its hold register, and the bank's message register holds a further EVICT
       that waits for room. Core 1 misses in bank 0. Its FILL enters the message register only
       after that EVICT has left, up to about 190 ns later (four copy cycles, one ten-cycle
       intake period and the pointer return), and the direct miss takes about 2.64 µs.
     - serious
     - Fill requests leave the bank on a fill channel of their own. A miss is loaded into the
       fill register at its booking edge and is in the fill crossing a cycle later, and the
       message register carries only EVICT, B2S_URGENT and DRAIN. A DRAIN that the crossing
       has not taken is withdrawn when a fill of its line is booked.
     - tb_bank_r27_fill_behind_message, sim-top, sim-top-worst
     - Fixed. tb_bank_r27_fill_behind_message passes (every fill request 5 cycles from grant
       to the fill crossing, eight behind an EVICT held for 1,444 cycles) and fails on its
       planted faults. sim-top and sim-top-worst measured at most 2.20 µs with OVER 0.
   * - R28
     - Core 0 books a fill and cores 1 to 5 attach to it on other dwords. Their answers come
       from S2B_FILL_LINE one per cycle, and each waits while stage 5 holds a lookup of its
       port. The last attached load takes 2,556 ns, and up to 2,824 ns when every answer
       ahead of it waits as well.
     - serious
     - Fill answers never wait for stage 5. A store answer of stage 5 that meets a fill answer
       of its port goes to the port's one-entry skid register and leaves a cycle later, and
       the port's later stage 5 answers follow through the skid, so their order is kept. A
       port has one load in flight, so a load answer cannot meet its own fill answer, which an
       assertion checks. The hold of a port's requests while its fill answer waited is gone.
     - tb_bank_fill_answer_chain, sim-top, sim-top-worst
     - Fixed. The stage 5 wait is gone, attached loads are answered one a cycle, and the fifth
       attached load behind four replayed loads takes 2,493 ns in the arithmetic. sim-top
       measured at most 2.20 µs and sim-top-worst 2.16 µs, both with the bank before the
       current one. No test produces the latency case. tb_bank_fill_answer_chain passed, in
       which a fill answer meets the first, second or third of four store answers of its port,
       and it catches the planted fault fill_answer_skid_chain. fill_answer_skid is caught by
       tb_bank_random and tb_bank_random_frame.
   * - R29
     - Core 1's closed entry of absent line X waits for a drain slot, and core 2 stores to X
       and opens a second entry of X, which may not close before the first retires. Another
       core's entry of a resident line, higher-numbered, reaches its four idle cycles. The
       drain scheduler tried only its lowest-numbered candidate, core 2's entry, so the other
       entry stayed open until core 1's drain slot, and a core's store could wait for another
       core's drain.
     - serious
     - An open entry whose line still has a closed entry is no close candidate, so it holds
       back no other entry, and the scheduler closes the lowest-numbered candidate each cycle.
     - tb_bank_close_behind_sibling
     - Passed. A run against the earlier scheduler is not recorded.
   * - R30
     - Each core runs a loop that sums the eight words of each line of its region, on sets
       shared by the six cores, and writes the sum over the line's first word. The loop spends
       more core cycles per line than the 157 ns that sequential reading leaves. Its next miss
       reaches the fill crossing too late for its next read slot, so it is served every second
       frame and reads 11.04 to 12.09 MB/s of words (8.99 to 9.45 MB/s in the short
       worst-case run) against the 16 MB/s required.
     - serious
     - The core tile registered every port answer once more before the load completed, so
       each SDRAM load cost one core cycle more than the port's answer. A load now completes
       in the cycle in which the port's answer arrives, which saves eight core cycles per line
       of the summing loop, and a load from the held half takes three cycles. The worst-case
       arithmetic of Sequential reading still leaves no cycle for the loop (1,796 ns against
       the 1,780 ns frame), so the rate rests on hits not all waiting behind five ports.
     - top_tb (summing loop on shared sets, short measured worst-case run), sim-top-worst,
       sim-core tile_timing and tile_error
     - Fixed. sim-top passed (193 checks): the summing loop reads 17.43 to 18.94 MB/s over
       four passes and the short worst-case run 17.44 to 19.71 MB/s, and sim-top-worst passed
       (129 checks) with the summing loop at 17.43 to 17.47 MB/s over 100 passes. The trace
       leaves 110 to 130 ns of the summing loop's line before the head deadline. tile_timing
       checks the exact cycle counts at two port delays and fails on the tile with the
       completion registered again.
   * - R31
     - The host flushes every bank before a bank domain reset. The flush drained only the
       write-buffer entries present at its start and wrote back no dirty line, so one of 86
       words and the barrier count were missing from SDRAM, and the bank reset lost them.
     - serious
     - The flush closes and drains the entries present at its start, then sweeps the 256 sets
       on port B. Each dirty line is read into the flush buffer (FLUSH_CORE), its dirty bits
       are cleared and it is written back as a B2S_EVICT with core FLUSH_CORE, one at a time
       per bank. The slot side writes it in a flush place per bank, only in slots that no
       core's eviction or drain claims.
     - tb_bank_flush, tb_bank_flush_random, sdram_flush_tb, sim-top
     - tb_bank_flush and tb_bank_flush_random (two seeds) passed, and sim-top found SDRAM equal
       to the reference model after both flushes, with the bank before the current one.
       sdram_flush_tb passed (15 checks, 81 flush write-backs in 24 frames with no core eviction
       or drain moved), and its negative run fails.
   * - R32
     - Every core reads its lines word by word in sequence. The first hit on a line just
       filled reaches stage 5 as the install ends, returns to stage 1 and waits for the
       install. When port B is busy with another core's drain or with the
       install of the core whose read slot comes just before in the same bank, the install
       starts up to 170 ns after the line is taken. On the last line of a group of four the
       next FILL then misses its read slot, about once in nine frames over 100 passes, and each
       core reads 15.98 MB/s on its own sets and 15.53 to 15.59 MB/s on shared sets.
     - serious
     - A load whose line has been taken but not installed is answered in stage 5 from the fill
       line memory, with the buffered bytes merged over it, and no longer returns to stage 1.
       The read counts only if the entry was MISS_FILLED when the row was read and no dword
       of the line was written at that edge.
     - sim-top-worst, tb_bank_taken_line_load
     - Fixed. With the rule in the bank, sim-top-worst reads 17.43 to 17.44 MB/s on every core
       over 100 passes on own and shared sets (123 passed, 6 failed, the six being the summing
       loop of R30), and tb_bank_taken_line_load answers 59 loads before their install. Its
       planted faults taken_line_answer and taken_line_write_guard are caught.
   * - R33
     - The SDRAM domain is reset by its pin while bank 0's answer queue is empty at pointer 77.
       The write pointer clears at once and the bank side sees 0 two edges later. If its
       reset flag synchronizer resolves one edge late, the head register loads the answer
       written 64 pushes earlier and the bank takes it with rst_slot low, so an old FILL_LINE
       answers a load or an old DRAIN_DONE retires an entry that was never written. In the
       mirror case a bank reset shows the slot side the last fill and the last held message
       again even with no skew, and a repeated fill for an occupied place sets the sticky
       SDRAM protocol error.
     - serious
     - Each crossing end is cleared only while both sides' FIFO clears are high, the other
       side's seen through two flops of its own clock, so no side moves a pointer or toggle
       while the other still takes messages.
     - sim-sdram (bank_crossing_tb in four synchronizer settings and in Icarus, and a copy with
       the fix undone)
     - Fixed. Before the fix 16 to 28 of 92 checks failed in each setting (up to 10 stale
       answers, 26 stale fills and 10 stale held messages), after it 92 passed, 0 failed in
       each, and the undone copy fails. The testbench models both sides, so the bank's and the
       slot side's reactions to a stale message come from reading the RTL.
   * - R34
     - The SDRAM domain alone is reset while bank 2's crossing loads an answer. The slot side's
       clear reaches the bank side's FIFO clear at the same clk_bank edge, and the asynchronous
       clear of s2b_valid cuts the register just loaded into a runt pulse in the cycle in which
       rst_slot gates it, so the bank can take half an answer.
     - serious
     - s2b_valid is cleared on clk_bank, with priority over the load. Its one remaining valid
       cycle is ignored by the bank, because rst_slot rises with the clear.
     - sim-sdram (bank_crossing_tb: a register loaded at an edge holds to the next edge, and a
       clear lands in a load cycle at least once; an Icarus copy with the asynchronous clear)
     - Fixed. The old crossing failed 11 to 18 of 153 checks in each synchronizer setting, the
       fixed one passes 153 in each and 78 in Icarus, and the copy with the asynchronous clear
       fails.
   * - R35
     - A host-requested bank reset clears rsp_valid and req_ready at any edge, while the port's
       bank side runs on. At that edge the port's answer register can take some bytes and not
       others, the load slot can empty without an answer, or the binary accepted count can
       skip stores, so a core gets wrong data or hangs.
     - serious
     - The answer register follows the bank's word while the slot waits, so its data never
       depends on rsp_valid. The accepted count is a 4-bit gray code. The other port registers
       are arranged so that a split edge leaves the port consistent (Controller image
       specification, Loads and forwarding).
     - sim-port (tb_port_answer_at_bank_reset, 36 cut edges a run with every register bit
       taken at random from either side; mutant_cut)
     - Fixed. The old port gave wrong data or hung on 4 of 4 seeds and the binary count lost
       stores on 6 of 8. The fixed port passes 16 seeds and mutant_cut is caught. Splits inside
       the bank are not modelled.
   * - R36
     - Six cores finish one-cycle loads every cycle. The shared monitor engine, with a queue of
       two loads a core and two cycles for a load over the limit, loses loads: the lost-load
       assertion fires 143 times and COUNT reads 156 to 216 of 264 a core.
     - serious
     - A load of eight cycles or more waits in one slot a core, which the engine reaches within
       six cycles, before that core can finish the next such load. Shorter loads add to a 5-bit
       count a core, taken within 24 cycles. OVER is kept in the count word, so every pick takes
       one cycle.
     - sim-qspi (three floods compared bin by bin with the testbench's own count; a run that
       keeps one load from monitor 3 must fail)
     - Fixed. 332 passed, 0 failed, 240 of them monitor checks after the floods, and the run
       with a kept load fails.
   * - R37
     - The organization moves eleven EBR of each bank into LUT RAM and counts two logic cells a
       DPR16X4. A design of 1, 4 and 8 DPR16X4 packs to 7, 25 and 49 cells, six a block, so the
       204 blocks cost 1,224 cells and not 408, and the image rises to about 75,500 cells with
       the MACs.
     - serious
     - The memories stay in block RAM (31 EBR a bank). The section gives the measured cost.
     - make ooc-bank (10,729 cells with LUT RAM against 9,426 in block RAM)
     - Fixed in the specification and the RTL. The bank is 9,538 cells with 31 EBR.
   * - R38
     - The bank regions lose the DSP rows and EBR row 82, so they hold 1,296 to 1,440 logic
       tiles against about 1,500, and bank 3's region cannot take its bank and crossing (100.6 %
       at the section's own cell count).
     - serious
     - Regions hold the bank only, sized from the logic tile count of the device database
       (1,616 to 1,717 tiles, at most 70 % use), in flow/floorplan_banks.tsv.
     - image place and route with FLOORPLAN=flow/floorplan_banks.tsv
     - Fixed in the floorplan. Its routed result is under the specification's Results.
   * - R39
     - Row 82 and 20 EBR of the cores and MACs lie inside the regions of banks 2 and 3.
     - minor
     - Banks 2 and 3 take one EBR row each in stacked regions, and the section counts the
       other units' EBR inside them. Regions do not exclude other cells.
     - image place and route with the regions
     - Fixed in the floorplan.
   * - R40
     - With its crossing inside bank 2's region, the fill FIFO head is read from LUT RAM at least
       55 columns from the slot side within one 10 ns clk_sdram cycle. The ports' bank sides in
       a strip beside the banks reach bank 3 over 59 to 86 tiles.
     - serious (crossings), minor (ports)
     - The crossings and the ports' bank sides are left to the placer. Their paths are register
       to register and are timed in the routed image.
     - image place and route, release-crossings
     - Open until a routed image shows the paths.
   * - R41
     - Every core misses in one bank with a stride of four lines and every fill evicts a dirty
       line. Installs of 253 ns each fall behind the write slots, a victim leaves a frame late,
       and the next install waits in DECIDE for its core's eviction buffer with port B held.
       Core 5's load takes about 3.6 µs and cores 4 and 5 fall to about 9 MB/s.
     - serious
     - An install starts only while its core's eviction buffer is empty, so no install waits in
       DECIDE behind another. The section derives the next miss at the head of its crossing by
       about 2,010 ns against 2,400 ns.
     - sim-bank; one-bank worst-case phase of the top-level testbench
     - Fixed in the RTL. See Results for the one-bank phase.
   * - R42
     - The urgent flag of a drain place carries no entry. A core holding both shared entries on
       absent lines has its first entry served on the flag raised for a store blocked behind
       the second, so the second entry and the store behind it wait without bound while the
       owner keeps being refused.
     - serious
     - The mark names the entry that blocks the refused store and is sent again when that entry
       retires or another shared entry of the owner takes the place. Closed entries take port
       B and the message register in rotation. The bounds count up to eight urgent places and
       three blocking entries (store 359.7 µs, FENCE 1,439 µs).
     - sim-bank (tb_bank_store_behind_refused_entry, fault urgent_names_blocking_entry)
     - Fixed. The store was accepted 4.25 µs after its refusal with the other core refused 53
       times, against the bound of 359.7 µs. The case of two shared entries of one owner has no
       directed test.
   * - R43
     - With a frame of 180 cycles the worst sequential reader needs 1,800 ns per line and has
       no margin.
     - minor
     - The refresh slot is 12 cycles, so the frame is 182 cycles (1,820 ns) and the reader has
       20 ns. Miss bounds are 2,410 ns direct and 2,480 ns attached.
     - sim-sdram, sim-top-worst
     - Fixed. sim-top-worst reads 17.05 to 17.61 MB/s per core.
   * - R44
     - A rotation of port B's entry pick lands on the bank's worst path alone (12.3 ns).
     - minor
     - The pick enters port B's queued command a cycle ahead and the DRAIN choice is registered
       a cycle ahead.
     - make ooc-bank, seeds 1 to 3, grades 8 and 7
     - Fixed. The pick is in none of the six worst paths.
   * - R45
     - The way-lock masks of release 2.0 have no defined state after a reset of the bank or core
       domain alone.
     - minor
     - The masks are sent as a cache control command on a write, when the bank leaves its tag
       sweep and after a clk_core reset.
     - release 2.0
     - Design only.
   * - R46
     - The replayed-load turn, the answer stage and LUT RAM reads change rules that the pipeline
       model encodes, and no rerun is stated.
     - minor
     - The pipeline model has the replay turn and the answer stage and is rerun.
     - make model-pipeline
     - Fixed. 7 runs pass and 12 planted counterexamples are found. The message model has the
       urgent mark since, with 4 runs passing and 7 counterexamples found.
   * - R47
     - An INVALIDATE holds every install for 3.4 µs, so a load can take about 5.4 µs.
     - minor
     - The bound is stated as suspended while an INVALIDATE runs.
     - none
     - Stated in the specification.
   * - R48
     - Every core misses in one bank, every fill evicts a dirty line and one store goes into
       each line. Port B needs 6 × (19 + 12) = 186 of the frame's 136.5 clk_bank cycles, so
       installs queue into the next frame, loads take 2,640 ns and every core reads about
       13 MB/s.
     - serious
     - Each victim dword is read in the cycle that writes its fill dword and a drain steps only
       over the dwords its entry wrote (6 × 21 = 126 cycles). A load of a victim dword not yet
       written to the eviction buffer is issued again, and the EVICT waits for the last dword.
     - release-top-one-bank, sim-top-worst, tb_bank_eviction_placement (planted faults
       victim_landing_guard and evict_after_landing), pipeline model runs victim and
       progress_victim
     - Fixed. release-top-one-bank 123 passed, 0 failed (MAX 1,800 ns, 17.05 MB/s on every
       core), sim-top-worst 201 passed, 0 failed. The bank grew by 104 cells alone and the
       product by 594.
   * - R49
     - Cores 0 to 4 load from the scratchpad of core 5, which is in reset, so each transfer holds
       the register bus for nine cycles. A host READ of a free semaphore is answered after its
       status byte (bit 0 = 0), although the read has taken the semaphore, and the repeat reads
       0. The semaphore is lost for every master.
     - serious
     - A READ of the address of a read whose answer the host has not received posts nothing and
       returns that answer. A read that finds the bridge queue full is answered with the error
       bit, so its repeats end.
     - sim-top (late semaphore READs), sim-qspi (late, still late, cut, other-address, reset and
       queue-full READs)
     - Fixed. sim-top: 5 of 16 first READs late, 16 of 16 semaphores taken and released.
   * - R50
     - A double-bit error in a dword of a resident line, then word stores to every byte of it
       three core cycles apart. Each drain covers part of the dword and keeps it uncorrectable,
       so its loads fault for as long as the line stays resident.
     - serious
     - A partial drain over an uncorrectable dword records the bytes stored since the error in
       the dword itself (restore marks), and the drain that completes it writes it clean.
       Stage 5 decodes the same marks, so a load whose buffered bytes complete the dword is
       answered clean before that drain. Drains no longer count in UNCORRECTABLE.
     - sim-top (rewritten dwords, word and byte stores), tb_bank_uncorrectable_rewrite,
       lint-bank-restore (both decodes proved equal to the rule of the marks)
     - Fixed. Loads return the stored data, UNCORRECTABLE stays at 4 in banks 1 and 2.
   * - R51
     - A 2.5 MHz receive clock changes the presence toggle every 20 clk_core cycles, so MAC
       STATUS [0] reads 1 for eight of them.
     - minor
     - Presence needs 32 toggle changes in a window of 64 clk_core cycles, which only a clock
       above about 100 MHz gives.
     - sim-top (2.5 MHz receive clock), tb_eth_rx_clock_slow
     - Fixed. STATUS [0] reads 0 in 20 of 20 reads.
   * - R52
     - The domain reset status is synchronized from a decode of the three sequencer state bits,
       which can dip through RUN while they change together. A clk_core edge in the dip ends
       the clk_bank reset for one cycle, and a FLUSH written then is dropped although COMMAND
       [0] reads complete. The MAC's RX hold ORed with rst_rx and the port's running flag had
       the same pattern.
     - serious
     - Each status is registered in its source clock before the synchronizer. lint-sync-inputs
       fails any synchronizer whose first flop samples logic.
     - lint-sync-inputs (fails on the earlier RTL, four bad cases refused), sim-reset, sim-port
     - Fixed. One listed exception, the port's FIFO clear, which stays in clk_bank.
   * - R53
     - The QSPI pins were counted as I/O registers bounded by the interface budgets, but they
       use fabric flops and had no budget, so neither the CS_N release nor the read data valid
       time was bounded.
     - minor
     - A QSPI budget in the I/O budget check, with routed bounds of 5 ns for the pins checked
       at release.
     - check-io-budget, check-io-budget-negative, release-io-budget
     - Budget met on assumed figures (command bit 7 setup 0.15 ns, read data 0.99 ns on grade
       8). No routed image has been checked.
