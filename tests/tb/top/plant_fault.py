#!/usr/bin/env python3
import re
import sys

# name: (source file, edits that must each match exactly once, the FAIL lines that must
# report it, plusargs). The faults of the checks and ethernet phases run only up to its end.
CHECKS_PHASE = "stop_after_checks"
ETH_PHASE = "stop_after_eth"

FAULTS = {
    "ecall_cause": (
        "rtl/core/rv_core.sv",
        [(r"else if (execute_control.ecall) exception_cause = CAUSE_ECALL;",
          "else if (execute_control.ecall) exception_cause = CAUSE_BREAKPOINT;")],
        r"^FAIL ecall: ", CHECKS_PHASE),
    "ebreak_cause": (
        "rtl/core/rv_core.sv",
        [(r"else if (execute_control.ebreak) exception_cause = CAUSE_BREAKPOINT;",
          "else if (execute_control.ebreak) exception_cause = CAUSE_ILLEGAL;")],
        r"^FAIL ebreak: ", CHECKS_PHASE),
    "unknown_csr_accepted": (
        "rtl/core/rv_core.sv",
        [(r"default: csr_known = 1'b0;", "default: csr_known = 1'b1;")],
        r"^FAIL illegal instruction: ", CHECKS_PHASE),
    "misaligned_swapped": (
        "rtl/core/rv_core.sv",
        [(r"exception_cause = execute_control.store ? CAUSE_STORE_MISALIGNED : CAUSE_LOAD_MISALIGNED;",
          "exception_cause = execute_control.store ? CAUSE_LOAD_MISALIGNED : CAUSE_STORE_MISALIGNED;")],
        r"^FAIL (load|store) address misaligned: ", CHECKS_PHASE),
    "unmapped_no_fault": (
        "rtl/core/core_tile.sv",
        [(r"response_ready <= 1'b1; response_fault <= 1'b1;",
          "response_ready <= 1'b1;\n              response_fault <= 1'b0;")],
        r"^FAIL (load|store) access fault (at an unmapped address|in the MAC window): ", CHECKS_PHASE),
    "register_error_dropped": (
        "rtl/host/sysctl.sv",
        [(r"default: error = 1'b1;", "default: error = 1'b0;")],
        r"^FAIL (load|store) access fault on a register bus error: ", CHECKS_PHASE),
    "fetch_fault_value": (
        "rtl/core/rv_core.sv",
        [(r"if (execute_fetch_fault) trap_select.target = 1'b1;",
          "if (execute_fetch_fault) trap_select.instr = 1'b1;")],
        r"^FAIL instruction access fault: ", CHECKS_PHASE),
    "jump_misaligned_cause": (
        "rtl/core/rv_core.sv",
        [(r"else if (jump_misaligned) exception_cause = CAUSE_FETCH_MISALIGNED;",
          "else if (jump_misaligned) exception_cause = CAUSE_FETCH_FAULT;")],
        r"^FAIL instruction address misaligned: ", CHECKS_PHASE),
    "wfi_no_wait": (
        "rtl/core/rv_core.sv",
        [(r"else if (execute_control.wfi) finish = wake;",
          "else if (execute_control.wfi) finish = 1'b1;")],
        r"^FAIL self-check failures, traps and interrupts of every core", CHECKS_PHASE),
    "timer_irq_cause": (
        "rtl/core/rv_core.sv",
        [(r"else irq_cause = CAUSE_TIMER_IRQ;", "else irq_cause = CAUSE_SOFTWARE_IRQ;")],
        r"^FAIL timer interrupt: ", CHECKS_PHASE),
    "software_irq_lost": (
        "rtl/core/rv_core.sv",
        [(r"mip_pending <= {meip, mtip, msip};", "mip_pending <= {meip, mtip, 1'b0};")],
        r"^FAIL core [0-5] through the trap, interrupt and buffered load checks", CHECKS_PHASE),
    "msip_reads_one": (
        "rtl/host/timer.sv",
        [(r"else if (at_soft) rdata = {31'h0, msip[soft_index]};",
          "else if (at_soft) rdata = {31'h0, 1'b1};")],
        r"^FAIL every MTIMECMP reads all ones again and every MSIP 0", CHECKS_PHASE),
    "mtime_high_ignored": (
        "rtl/host/timer.sv",
        [(r"else if (be[b]) mtime[32 + 8*b +: 8] <= wdata[8*b +: 8];",
          "else if (be[b]) mtime[32 + 8*b +: 8] <= mtime_next[32 + 8*b +: 8];")],
        r"^FAIL MTIME written over qspi", CHECKS_PHASE),
    "instret_reads_cycle": (
        "rtl/core/rv_core.sv",
        [(r"CSR_MINSTRET, CSR_INSTRET: csr_select.instret = 1'b1;",
          "CSR_MINSTRET: csr_select.instret = 1'b1;\n      CSR_INSTRET: csr_select.cycle = 1'b1;")],
        r"^FAIL mstatush and the user copies of the counters", CHECKS_PHASE),
    "scrub_off": (
        "rtl/bank/cache_bank.sv",
        [(r"if (s5_load && s5_answer && stage5.hit && s5_corrected && !scrub_valid) begin",
          "if (1'b0) begin")],
        r"^FAIL single-bit error at data bit", CHECKS_PHASE),
    "no_correction": (
        "rtl/bank/cache_bank.sv",
        [(r"assign s5_array = stage5.array_data ^ ecc_flip(stage5.syndrome);",
          "assign s5_array = stage5.array_data;")],
        r"^FAIL loads of the lines with injected errors", CHECKS_PHASE),
    "uncorrectable_answered": (
        "rtl/bank/cache_bank.sv",
        [(r"s5_error = s5_uncorrectable;", "s5_error = 1'b0;")],
        r"^FAIL load access fault on an uncorrectable ECC error: ", CHECKS_PHASE),
    "uncorrectable_not_counted": (
        "rtl/bank/cache_bank.sv",
        [(r": uncorrectable_count + 16'(count_uncorrectable);", ": uncorrectable_count;")],
        r"^FAIL double-bit error at data bits", CHECKS_PHASE),
    "uncorrectable_refetched": (
        "rtl/bank/cache_bank.sv",
        [(r"end else if (stage5.hit) begin s5_answer = 1'b1; s5_error",
          "end else if (stage5.hit && !s5_uncorrectable) begin\n        s5_answer = 1'b1;\n        s5_error")],
        r"^FAIL each line with an injected error was filled by one SDRAM read", CHECKS_PHASE),
    "counters_from_reset_one": (
        "rtl/bank/cache_bank.sv",
        [(r"corrected_count <= '0;", "corrected_count <= 16'd1;")],
        (r"^FAIL CORRECTED and UNCORRECTABLE of every bank read 0 before the injection",
         r"^FAIL the bank reset clears the ECC counters of bank 0")),
    "counters_of_bank_0": (
        "rtl/host/cache_control.sv",
        [(r"assign corrected = from_gray(corrected_sync[bank]);",
          "assign corrected = from_gray(corrected_sync[0]);")],
        r"^FAIL CORRECTED and UNCORRECTABLE of banks 1 to 3 still read 0", CHECKS_PHASE),
    "occupancy_stuck": (
        "rtl/host/cache_control.sv",
        [(r"REG_STATUS: rdata = {20'h0, occupancy, 7'h0, pending[bank]};",
          "REG_STATUS: rdata = {20'h0, 4'd8, 7'h0, pending[bank]};")],
        r"^FAIL bank 0 write buffer empty and no command pending before the injection", CHECKS_PHASE),
    "buffer_load_fills": (
        "rtl/bank/cache_bank.sv",
        [(r"if (s5_buffer_mask == 8'hFF) begin", "if (1'b0) begin")],
        r"^FAIL a load of a dword held whole in the write buffer", CHECKS_PHASE),

    # domain resets after the run
    "core_reset_not_reported": (
        "rtl/host/qspi_target.sv",
        [(r"in_time && answer.overflow, core_in_reset, in_time};",
          "in_time && answer.overflow,\n                    1'b0,\n                    in_time};")],
        r"^FAIL qspi reads during the clk_core reset report status bit 1"),
    "scratch_kept": (
        "rtl/host/sysctl.sv",
        [(r"scratch <= '0;", "scratch <= scratch;")],
        r"^FAIL SCRATCH reads 0 after the clk_core reset"),
    "scratchpad_word_cleared": (
        "rtl/core/core_tile.sv",
        [(r"always_comb begin if (core_port_b) begin",
          "always_comb begin\n"
          "    if (rst) begin\n"
          "      port_b_en    = 1'b1;\n"
          "      port_b_we    = 4'hF;\n"
          "      port_b_index = 12'h01A;\n"
          "      port_b_wdata = '0;\n"
          "    end else if (core_port_b) begin")],
        r"^FAIL scratchpads keep their contents through the clk_core reset"),
    "mtime_kept": (
        "rtl/host/timer.sv",
        [(r"mtime <= '0;", "mtime <= mtime;")],
        r"^FAIL mailboxes, monitor counts and MTIME restart from 0 after the clk_core reset"),
    "semaphores_kept": (
        "rtl/host/semaphores.sv",
        [(r"taken <= '0;", "taken <= taken;")],
        r"^FAIL semaphore 5 is free again after the clk_core reset"),
    "queue_cleared_by_core_reset": (
        "rtl/port/core_port.sv",
        [(r"sync_queue_reset ( .clk (clk_core), .rst (bank_side_reset),",
          "sync_queue_reset (\n    .clk (clk_core),\n    .rst (bank_side_reset || rst_core),")],
        r"^FAIL clk_core domain reset: every store in the last ring"),
    "first_grant_late": (
        "rtl/bank/cache_bank.sv",
        [(r"assign grant = !replay_issue ? round_robin(eligible, after_last) : '0;",
          "logic held_before;\n"
          "  always_ff @(posedge clk_bank) held_before <= |hold;\n"
          "  assign grant        = !replay_issue && !held_before ? round_robin(eligible, after_last) : '0;")],
        r"^FAIL clk_bank domain reset: a waiting request is granted in the first cycle"),
    "slots_start_late": (
        "rtl/sdram/slot_side.sv",
        [(r"assign running = init_done;",
          "logic [7:0] start_wait;\n"
          "  always_ff @(posedge clk or posedge rst)\n"
          "    if (rst) start_wait <= '0;\n"
          "    else if (init_done && start_wait != 8'hFF) start_wait <= start_wait + 8'd1;\n"
          "  assign running = init_done && start_wait == 8'hFF;")],
        r"^FAIL clk_sdram domain reset: the first ACTIVE comes"),
    "contents_never_kept": (
        "rtl/host/sysctl.sv",
        [(r"REG_RESET_STATUS: rdata[7:0] = {sdram_status[0], active};",
          "REG_RESET_STATUS: rdata[7:0] = {1'b0, active};")],
        r"^FAIL the sdram reset in mid-traffic kept the contents"),
    "contents_always_kept": (
        "rtl/host/sysctl.sv",
        [(r"REG_RESET_STATUS: rdata[7:0] = {sdram_status[0], active};",
          "REG_RESET_STATUS: rdata[7:0] = {1'b1, active};")],
        r"^FAIL the reset pin declares the sdram contents lost"),
    "load_region_written": (
        "tests/tb/top/top_tb.sv",
        [(r'restart_cores(MODE_TRAFFIC, STATUS_TRAFFIC, "running the reset traffic");',
          'memory.poke(26\'h200_0040, 32\'h1);\n'
          '    restart_cores(MODE_TRAFFIC, STATUS_TRAFFIC, "running the reset traffic");')],
        r"^FAIL every load of unwritten sdram returned zero through the resets"),

    # dio after the resets
    "dio_set_ignored": (
        "rtl/dio/dio.sv",
        [(r"if (pair == REG_SET && written[n]) out[n] <= 1'b1;",
          "if (pair == REG_SET && written[n])    out[n]       <= out[n];")],
        r"^FAIL dio lines 0 to 7 and 63 follow OUT"),
    "dio_filter_halved": (
        "rtl/dio/dio.sv",
        [(r"assign next_deadline = count + filter + 8'd1;",
          "assign next_deadline = count + (filter >> 1) + 8'd1;")],
        r"^FAIL FILTER 10: a rise held 240 ns sets EDGE, a pulse of 180 ns does not"),
    "dio_edge_not_cleared": (
        "rtl/dio/dio.sv",
        [(r"if (write && pair == REG_EDGE) edges <= (edges & ~ones) | seen;",
          "if (write && pair == REG_EDGE) edges <= edges | seen;")],
        (r"^FAIL EDGE cleared by writing 1",
         r"^FAIL every core cleared the EDGE bit of its line")),
    "dio_route_shifted": (
        "rtl/dio/dio.sv",
        [(r"route_core[8*k + i] <= decode_route(written[4*i +: 4]);",
          "route_core[8*k + i] <= decode_route(written[4*i +: 4] + 4'd1);")],
        r"^FAIL (core 0 takes the interrupt of dio line 8|dio line 8 interrupts core 0 only)"),

    # ethernet phase
    "tx_fcs_not_inverted": (
        "rtl/eth/eth_tx.sv",
        [(r"out_byte   <= ~crc[7:0];", "out_byte   <= crc[7:0];")],
        r"^FAIL port [01] frames with 64-byte and mixed frames echoed: 0 receive and [0-9]+ transmit problems, [1-9]", ETH_PHASE),
    "ring_full_early": (
        "rtl/eth/eth_rx.sv",
        [(r"full          <= header_blocked;",
          "full          <= header_blocked || (head - tail != '0 && head - tail < 11'd200);")],
        r"^FAIL port [01] frames with 64-byte and mixed frames echoed: [1-9][0-9]* receive", ETH_PHASE),
    "oversize_reads_full": (
        "rtl/eth/eth_mac.sv",
        [(r"RX_OVERSIZE:   reg_rdata = counter[C_RX_OVERSIZE];",
          "RX_OVERSIZE:   reg_rdata = counter[C_RX_FULL];")],
        r"^FAIL port [01] counters with RX_ER, FCS, runt and oversize frames over qspi", ETH_PHASE),
    "clock_loss_missed": (
        "rtl/eth/eth_mac.sv",
        [(r"if (presence_idle) clock_lost <= 1'b1;",
          "if (presence_idle) clock_lost <= 1'b0;")],
        r"^FAIL port 0 STATUS while its clock is stopped", ETH_PHASE),
    "rx_reset_ignored": (
        "rtl/eth/eth_mac.sv",
        [(r".rst_rx, .clock_hold(rx_hold)", ".rst_rx(1'b0), .clock_hold(rx_hold)")],
        r"^FAIL port [01] frames that met its RX reset were not stored", ETH_PHASE),
    "tx_queue_drop_uncounted": (
        "rtl/eth/eth_tx.sv",
        [(r"if (pending && send_reset) begin taken   <= offer.number; aborted <= aborted + 1'b1;",
          "if (pending && send_reset) begin\n              taken   <= offer.number;")],
        r"^FAIL port [01] counters over the port [01] TX reset over qspi", ETH_PHASE),
    "phy_reset_inverted": (
        "rtl/eth/eth_mac.sv",
        [(r"phy_rst_n <= !reg_req.wdata[2];", "phy_rst_n <= reg_req.wdata[2];")],
        r"^FAIL port 0 mdio read while PHY_RESET holds the phy", ETH_PHASE),
    "phy_interrupt_edge_lost": (
        "rtl/eth/eth_mac.sv",
        [(r"assign irq_event[3] = phy_int_last && !phy_int_at_core;", "assign irq_event[3] = 1'b0;")],
        r"^FAIL port 0 IRQ_STATUS \[3\] holds the interrupt edge", ETH_PHASE),
}


def patterns(fault):
    return fault[2] if isinstance(fault[2], tuple) else (fault[2],)


def pattern(text):
    return r"\s+".join(re.escape(piece) for piece in re.split(r"\s+", text.strip()))


def main():
    args = sys.argv[1:]
    if args == ["--list"]:
        print(" ".join(FAULTS))
        return
    if len(args) == 2 and args[0] in ("--file", "--plusargs") and args[1] in FAULTS:
        fault = FAULTS[args[1]]
        if args[0] == "--file":
            print(fault[0])
        else:
            print(" ".join(f"+{plusarg}" for plusarg in fault[3:]))
        return
    # every FAIL line the fault must give is in the log
    if len(args) == 3 and args[0] == "--judge" and args[1] in FAULTS:
        try:
            with open(args[2]) as f:
                lines = f.read().splitlines()
        except OSError as error:
            sys.exit(f"no log of {args[1]}: {error}")
        missing = 0
        for expected in patterns(FAULTS[args[1]]):
            found = [line for line in lines if re.search(expected, line)]
            if found:
                print(found[0])
            else:
                print(f"no line matches '{expected}'")
                missing += 1
        sys.exit(1 if missing else 0)
    if len(args) != 3 or args[0] not in FAULTS:
        sys.exit("usage: plant_fault.py --list | --file NAME | --plusargs NAME | --judge NAME LOG | "
                 "NAME SOURCE COPY")
    name, source, copy = args
    with open(source) as f:
        text = f.read()

    for old, new in FAULTS[name][1]:
        pieces = re.split(pattern(old), text)
        if len(pieces) != 2:
            sys.exit(f"plant_fault.py: {name}: '{old}' matches {len(pieces) - 1} times in {source}")
        text = pieces[0] + new + pieces[1]

    with open(copy, "w") as f:
        f.write(text)


main()
