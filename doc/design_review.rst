=================================
Controller image design review
=================================

Before design work the architecture was worked through with concrete cases (rates, buffer
depths, clock crossings, resources and pins), its budgets were recomputed, and every fault that
could be shown with a failing case was fixed in the architecture. Findings R1 to R19 come from
that review and R20 to R24 from the review of the changes that followed. Each finding is given
in the terms of "Controller image specification", which carries the fixes. A serious finding
breaks a requirement or loses data, and each has a test or run of its own.

Almost no test exists yet. The "Covered by" column names the planned test or run as it appears
in the test plan of the specification, and the status column says whether it is written. No
result is claimed for any of them.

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
     - The port snapshots the older overlapping queued stores at load issue and merges their
       bytes over the answer, so the load never waits for a store.
     - tb_port_r1_store_load_forward (write buffer full and empty)
     - not built yet
   * - R2
     - Stage 2 compares against tables that stage 5 has not updated. Eight stores to one absent
       line in consecutive cycles open three entries and cost three drains, two cores missing
       on one line a cycle apart read SDRAM twice, and a load one cycle behind a store to its
       word returns the old word.
     - serious
     - Every open, close, retire and miss allocation in stage 5 updates the match vectors of
       stages 2 to 4, and stage 5 merges into the entry as it stands.
     - tb_bank_r2_back_to_back, cycle model
     - not built yet
   * - R3
     - With the write buffer full, stb 1 and stb 2 to one byte. The first is refused, an entry
       retires, the second takes it and writes 2, and the replayed first store leaves 1.
     - serious
     - A refusal squashes the port's younger stores in the pipeline, and the port resends from
       the refused sequence number in order, dropping stale copies.
     - tb_port_r3_refuse_replay
     - not built yet
   * - R4
     - With every write slot evicting, one drain slot per frame serves all absent-line entries.
       One core writing one word per record fills all 32 entries in about 73 µs, and another
       core's stores, FENCE and the loads behind them wait 7 µs or more.
     - serious
     - One reserved entry per core per bank, entries charged to the opening core, absent-line
       drains only in that core's idle write slot or its drain slot turn.
     - tb_top_r4_store_flood
     - not built yet
   * - R5
     - A QSPI reset released synchronously on qspi_sclk loses command bits 7 and 6. CS_N rising
       20 ns after the last data edge clears the word before clk_core takes it. An aborted read
       leaves the toggles out of phase and the next read returns old data. The target answers
       while clk_core is in reset.
     - serious
     - CS_N clears only the bit counter and shifter, with asynchronous release. A completed word
       crosses in registers CS_N does not clear, reads carry a tag, and the status byte reports
       a late answer and a clk_core reset.
     - qspi_tb
     - written
   * - R6
     - A bank reset clears entry 5, a new store opens it for line Y, and the drain booked for
       the old entry writes Y's bytes over line X. An SDRAM reset drops a booked fill and the
       core waits for ever. The slot clients sat in two domains.
     - serious
     - The replay state lives in the banks with issued flags, the slot clients sit in clk_sdram
       and hold only issued copies, and either side's reset clears both ends of every FIFO
       between them by handshake.
     - tb_top_r6_bank_sdram_reset (each reset in mid-traffic, a load in the first cycle after)
     - not built yet
   * - R7
     - Core 3's load books a read slot, core 3 is reset, and its first new load finds the slot
       still taken and needs 3,570 ns. A port holding the new load with ready low hides it from
       a monitor that counts from port entry.
     - serious
     - The core leaves reset only when its port has no load outstanding (this replaces the
       earlier cancel, see R21). The monitors count from the core's first request cycle. The
       bound is suspended during bank and SDRAM domain resets.
     - tb_top_r7_core_reset_bound
     - not built yet
   * - R8
     - A load finds a single-bit error in word 1 of line X and queues the corrected word. A
       drain writes that word on port B and retires, and the queued scrub writes the old word
       back with valid ECC.
     - serious
     - A scrub is a port B read, correct and write of its own, dropped if port B wrote the word
       after the lookup.
     - tb_bank_r8_scrub_drop
     - not built yet
   * - R9
     - Core 0 polls a flag in bytes 0 to 3 of a word while core 1's counter in bytes 4 to 7
       drains into it. The lookup reads the word in the cycle port B writes it, and SECDED
       reports a double error or miscorrects the flag.
     - serious
     - Data words get the same port B bypass as tags.
     - tb_bank_r9_port_b_bypass
     - not built yet
   * - R10
     - Two ports sending new 1,518-byte frames need 246.8 MB/s into the TX buffers, and the
       register bus peaks at 200 MB/s.
     - serious
     - Cores 4 and 5 see their MAC's buffers as local memory, frames stay in the buffers, and
       line rate is defined as the MAC storing and sending back-to-back frames. Software keeps
       up from 230-byte frames at 100 cycles per frame pair.
     - run_mac_r10_line_rate
     - not built yet, MACs not built
   * - R11
     - A FREQUENCY changed from 75 to 37.5 MHz or two DQ sites swapped in the LPF pass lint,
       simulation, synthesis and packing, so a planted constraint fault is never caught.
     - serious
     - A CI constraint check compares the LPF with the pin and clock tables and the device
       database, and constraint faults are drawn only from operators it covers.
     - check-lpf-negative
     - written
   * - R12
     - A gray pointer bit changing every 10 ns was allowed 13.3 ns of routing, so the bank can
       see a count that was never written.
     - minor
     - Every crossing bit is bounded by the shorter of its two clock periods.
     - routed crossing report of make pnr
     - not built yet
   * - R13
     - With one refresh per frame a reset longer than about 49 ms breaks the 64 ms retention,
       and a reset inside a write burst writes floating DQ.
     - minor
     - NOP and DQM high during reset, contents kept only for resets shorter than 45 ms.
     - sdram_side_tb (refresh age), tb_sdram_r13_refresh_reset
     - first written, second not built yet
   * - R14
     - In release 2.0 a core with every way locked misses. The fill cannot install, a drain
       deferred on it never ends, and a whole entry has no victim.
     - minor
     - The fill answers without installing and ends the deferral, a whole entry with no allowed
       way is written under byte masks, and drain allocations avoid locked ways.
     - tb_bank_r14_way_lock (release 2.0)
     - not built yet
   * - R15
     - Closing a line's second entry before its first retires lets the older data drain last.
     - minor
     - A line's open entry closes only after its closed entry retires.
     - cycle model (make model)
     - not built yet
   * - R16
     - A store of another core accepted after a missed load's stage 5 and before its fill merge
       is returned, which a model serialized at stage 5 forbids.
     - minor
     - The fill merge is a missed load's serialization point in the models and in the interface.
     - tb_bank_r16_miss_race
     - not built yet
   * - R17
     - Four ways of tag, valid, dirty and LRU bits are 83 bits, five EBR per bank.
     - minor
     - Dirty and LRU bits in LUT RAM, three tag EBR per bank, 154 EBR in all.
     - utilization report of make synth
     - target written, banks not built
   * - R18
     - Counting one source and three destination cycles per crossing and the SDRAM I/O registers
       adds time the first latency table left out.
     - minor
     - The latency table is restated, 2,323 ns for a direct miss and 2,383 ns for a load
       attached to another fill.
     - run_top_bound_long
     - not built yet
   * - R19
     - Bank 4 has no clock input pin, so qspi_sclk would reach the global network through fabric
       with an insertion delay that cannot be budgeted.
     - minor
     - QSPI moves to bank 0 with qspi_sclk on PCLKT0_0, beside the DIO lines (71 of 72 pins).
     - check-lpf
     - written
   * - R20
     - A core reading SDRAM word by word with 32-bit answers makes eight bank loads per line,
       2,770 ns per line, and gets about 9 MB/s.
     - serious
     - The bank answers with the whole 64-bit word and the port serves the other half once to
       the next load of exactly that half. Sequential reading keeps one line per frame.
     - tb_port_r20_held_half, run_top_rates_long
     - not built yet
   * - R21
     - Core 2 attaches to core 3's fill, core 3 is reset and its fill is cancelled, and core 2
       waits for ever.
     - serious
     - A core reset cancels no fill. The fill completes for every attached load, the reset
       core's answer is discarded, and the core leaves reset only when its port has no load
       outstanding.
     - tb_top_r21_core_reset_attached, message model
     - test not built yet, message model written
   * - R22
     - A host-requested SDRAM reset asserted asynchronously in the middle of a write burst
       corrupts a word on the pins.
     - serious
     - A host-requested reset is synchronized to clk_sdram and waits for the current slot to
       end. The reset pin and PLL lock loss still assert at once and declare the contents lost.
     - tb_sdram_r22_host_reset
     - not built yet
   * - R23
     - A clk_core domain reset had no defined result, and the register that requests it lies
       inside that domain and is cleared by it.
     - serious
     - The sequencer on clk_ref times the pulse (2.56 µs). Both ends of every core-to-bank FIFO
       are cleared by handshake, outstanding loads get no answer and unaccepted stores are lost.
     - tb_top_r23_core_domain_reset
     - not built yet
   * - R24
     - A core's stores can need its reserved entry in each of the four banks, and with the
       four-entry store queue the one-drain bound of about 13 µs does not hold.
     - minor
     - A core's drain opportunity goes first to the entry that blocks its oldest refused store,
       and the bounds are derived from the frame (13.5 µs per store, 45.5 µs to 88.3 µs for a
       FENCE).
     - tb_top_r24_store_bound
     - not built yet
