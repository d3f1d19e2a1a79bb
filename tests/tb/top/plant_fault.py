#!/usr/bin/env python3
import re
import sys

# name: (rtl file, edits that must each match exactly once, the FAIL line that must report it)
FAULTS = {
    "ecall_cause": (
        "rtl/core/rv_core.sv",
        [(r"else if (execute_control.ecall) exception_cause = CAUSE_ECALL;",
          "else if (execute_control.ecall) exception_cause = CAUSE_BREAKPOINT;")],
        r"^FAIL ecall: "),
    "ebreak_cause": (
        "rtl/core/rv_core.sv",
        [(r"else if (execute_control.ebreak) exception_cause = CAUSE_BREAKPOINT;",
          "else if (execute_control.ebreak) exception_cause = CAUSE_ILLEGAL;")],
        r"^FAIL ebreak: "),
    "unknown_csr_accepted": (
        "rtl/core/rv_core.sv",
        [(r"default: csr_known = 1'b0;", "default: csr_known = 1'b1;")],
        r"^FAIL illegal instruction: "),
    "misaligned_swapped": (
        "rtl/core/rv_core.sv",
        [(r"exception_cause = execute_control.store ? CAUSE_STORE_MISALIGNED : CAUSE_LOAD_MISALIGNED;",
          "exception_cause = execute_control.store ? CAUSE_LOAD_MISALIGNED : CAUSE_STORE_MISALIGNED;")],
        r"^FAIL (load|store) address misaligned: "),
    "unmapped_no_fault": (
        "rtl/core/core_tile.sv",
        [(r"response_ready <= 1'b1; response_fault <= 1'b1;",
          "response_ready <= 1'b1;\n              response_fault <= 1'b0;")],
        r"^FAIL (load|store) access fault (at an unmapped address|in the MAC window): "),
    "register_error_dropped": (
        "rtl/host/sysctl.sv",
        [(r"default: error = 1'b1;", "default: error = 1'b0;")],
        r"^FAIL (load|store) access fault on a register bus error: "),
    "fetch_fault_value": (
        "rtl/core/rv_core.sv",
        [(r"if (execute_fetch_fault) trap_select.target = 1'b1;",
          "if (execute_fetch_fault) trap_select.instr = 1'b1;")],
        r"^FAIL instruction access fault: "),
    "jump_misaligned_cause": (
        "rtl/core/rv_core.sv",
        [(r"else if (jump_misaligned) exception_cause = CAUSE_FETCH_MISALIGNED;",
          "else if (jump_misaligned) exception_cause = CAUSE_FETCH_FAULT;")],
        r"^FAIL instruction address misaligned: "),
    "wfi_no_wait": (
        "rtl/core/rv_core.sv",
        [(r"else if (execute_control.wfi) finish = wake;",
          "else if (execute_control.wfi) finish = 1'b1;")],
        r"^FAIL self-check failures, traps and interrupts of every core"),
    "timer_irq_cause": (
        "rtl/core/rv_core.sv",
        [(r"else irq_cause = CAUSE_TIMER_IRQ;", "else irq_cause = CAUSE_SOFTWARE_IRQ;")],
        r"^FAIL timer interrupt: "),
    "software_irq_lost": (
        "rtl/core/rv_core.sv",
        [(r"mip_pending <= {meip, mtip, msip};", "mip_pending <= {meip, mtip, 1'b0};")],
        r"^FAIL core [0-5] through the trap, interrupt and buffered load checks"),
    "msip_reads_one": (
        "rtl/host/timer.sv",
        [(r"else if (at_soft) rdata = {31'h0, msip[soft_index]};",
          "else if (at_soft) rdata = {31'h0, 1'b1};")],
        r"^FAIL every MTIMECMP reads all ones again and every MSIP 0"),
    "mtime_high_ignored": (
        "rtl/host/timer.sv",
        [(r"else if (be[b]) mtime[32 + 8*b +: 8] <= wdata[8*b +: 8];",
          "else if (be[b]) mtime[32 + 8*b +: 8] <= mtime_next[32 + 8*b +: 8];")],
        r"^FAIL MTIME written over qspi"),
    "instret_reads_cycle": (
        "rtl/core/rv_core.sv",
        [(r"CSR_MINSTRET, CSR_INSTRET: csr_select.instret = 1'b1;",
          "CSR_MINSTRET: csr_select.instret = 1'b1;\n      CSR_INSTRET: csr_select.cycle = 1'b1;")],
        r"^FAIL mstatush and the user copies of the counters"),
    "scrub_off": (
        "rtl/bank/cache_bank.sv",
        [(r"if (s5_load && s5_answer && stage5.hit && s5_corrected && !scrub_valid) begin",
          "if (1'b0) begin")],
        r"^FAIL single-bit error at data bit"),
    "no_correction": (
        "rtl/bank/cache_bank.sv",
        [(r"assign s5_array = stage5.array_data ^ ecc_flip(stage5.syndrome);",
          "assign s5_array = stage5.array_data;")],
        r"^FAIL loads of the lines with injected errors"),
    "uncorrectable_answered": (
        "rtl/bank/cache_bank.sv",
        [(r"s5_error = s5_uncorrectable;", "s5_error = 1'b0;")],
        r"^FAIL load access fault on an uncorrectable ECC error: "),
    "uncorrectable_not_counted": (
        "rtl/bank/cache_bank.sv",
        [(r": uncorrectable_count + 16'(count_uncorrectable);", ": uncorrectable_count;")],
        r"^FAIL double-bit error at data bits"),
    "uncorrectable_refetched": (
        "rtl/bank/cache_bank.sv",
        [(r"end else if (stage5.hit) begin s5_answer = 1'b1; s5_error",
          "end else if (stage5.hit && !s5_uncorrectable) begin\n        s5_answer = 1'b1;\n        s5_error")],
        r"^FAIL each line with an injected error was filled by one SDRAM read"),
    "counters_from_reset_one": (
        "rtl/bank/cache_bank.sv",
        [(r"corrected_count <= '0;", "corrected_count <= 16'd1;")],
        r"^FAIL CORRECTED and UNCORRECTABLE of every bank read 0 before the injection"),
    "counters_of_bank_0": (
        "rtl/host/cache_control.sv",
        [(r"assign corrected = from_gray(corrected_sync[bank]);",
          "assign corrected = from_gray(corrected_sync[0]);")],
        r"^FAIL CORRECTED and UNCORRECTABLE of banks 1 to 3 still read 0"),
    "occupancy_stuck": (
        "rtl/host/cache_control.sv",
        [(r"REG_STATUS: rdata = {20'h0, occupancy, 7'h0, pending[bank]};",
          "REG_STATUS: rdata = {20'h0, 4'd8, 7'h0, pending[bank]};")],
        r"^FAIL bank 0 write buffer empty and no command pending before the injection"),
    "buffer_load_fills": (
        "rtl/bank/cache_bank.sv",
        [(r"if (s5_buffer_mask == 8'hFF) begin", "if (1'b0) begin")],
        r"^FAIL a load of a dword held whole in the write buffer"),
    "tx_fcs_not_inverted": (
        "rtl/eth/eth_tx.sv",
        [(r"out_byte   <= ~crc[7:0];", "out_byte   <= crc[7:0];")],
        r"^FAIL port [01] frames with 64-byte and mixed frames echoed: 0 receive and [0-9]+ transmit problems, [1-9]"),
    "ring_full_early": (
        "rtl/eth/eth_rx.sv",
        [(r"full          <= header_blocked;",
          "full          <= header_blocked || (head - tail != '0 && head - tail < 11'd200);")],
        r"^FAIL port [01] frames with 64-byte and mixed frames echoed: [1-9][0-9]* receive"),
    "oversize_reads_full": (
        "rtl/eth/eth_mac.sv",
        [(r"RX_OVERSIZE:   reg_rdata = counter[C_RX_OVERSIZE];",
          "RX_OVERSIZE:   reg_rdata = counter[C_RX_FULL];")],
        r"^FAIL port [01] counters with RX_ER, FCS, runt and oversize frames over qspi"),
    "clock_loss_missed": (
        "rtl/eth/eth_mac.sv",
        [(r"end else if (quiet == 3'(QUIET_CYCLES - 1)) begin clock_lost <= 1'b1;",
          "end else if (quiet == 3'(QUIET_CYCLES - 1)) begin\n        clock_lost <= 1'b0;")],
        r"^FAIL port 0 STATUS while its clock is stopped"),
    "rx_reset_ignored": (
        "rtl/eth/eth_mac.sv",
        [(r".hold_reset(rst_rx || rx_hold)", ".hold_reset(rx_hold)")],
        r"^FAIL port [01] frames that met its RX reset were not stored"),
    "tx_queue_drop_uncounted": (
        "rtl/eth/eth_tx.sv",
        [(r"if (pending && send_reset) begin taken   <= offer.number; aborted <= aborted + 1'b1;",
          "if (pending && send_reset) begin\n              taken   <= offer.number;")],
        r"^FAIL port [01] counters over the port [01] TX reset over qspi"),
    "phy_reset_inverted": (
        "rtl/eth/eth_mac.sv",
        [(r"phy_rst_n <= !reg_req.wdata[2];", "phy_rst_n <= reg_req.wdata[2];")],
        r"^FAIL port 0 mdio read while PHY_RESET holds the phy"),
    "phy_interrupt_edge_lost": (
        "rtl/eth/eth_mac.sv",
        [(r"assign irq_event[3] = phy_int_last && !phy_int_at_core;", "assign irq_event[3] = 1'b0;")],
        r"^FAIL port 0 IRQ_STATUS \[3\] holds the interrupt edge"),
}


def pattern(text):
    return r"\s+".join(re.escape(piece) for piece in re.split(r"\s+", text.strip()))


def main():
    args = sys.argv[1:]
    if args == ["--list"]:
        print(" ".join(FAULTS))
        return
    if len(args) == 2 and args[0] in ("--file", "--expect") and args[1] in FAULTS:
        print(FAULTS[args[1]][0] if args[0] == "--file" else FAULTS[args[1]][2])
        return
    if len(args) != 3 or args[0] not in FAULTS:
        sys.exit("usage: plant_fault.py --list | --file NAME | --expect NAME | NAME SOURCE COPY")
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
