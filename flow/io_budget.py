#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from rst_tables import CLOCK_COLUMNS, settings, table_with  # noqa: E402

PERIOD = 10.0

# assumed sdram figures, 16M x 32 sdr part at cl 3
SDRAM_ACCESS = 5.4
SDRAM_HOLD_OUT = 2.5
SDRAM_SETUP_IN = 1.5
SDRAM_HOLD_IN = 0.8

# assumed fpga figures, grade 8, referred to the internal clk_sdram edge
FPGA_CLOCK_TO_PAD = (2.0, 5.2)
FPGA_PIN_SKEW = 0.6
FPGA_SETUP_IN = 0.5
FPGA_HOLD_IN = 1.5

# assumed board, matched lengths
TRACE = (0.3, 0.8)

STEP_DEGREES = 7.5

# rgmii at 125 MHz, both edges
RGMII_PERIOD = 8.0

# assumed phy figures: rx clock delayed inside the phy, tx delay off
PHY_RX_SETUP_OUT = 1.2
PHY_RX_HOLD_OUT = 1.2
PHY_TX_SETUP_IN = 1.0
PHY_TX_HOLD_IN = 1.0

# assumed fpga figures, grade 8: iddrx1f with data and clock centred at the
# pins, clock on a pclk pin, data through delayg in the mode below
RGMII_DELAY_MODE = "SCLK_CENTERED"
FPGA_DDR_SETUP_IN = 0.52
FPGA_DDR_HOLD_IN = 0.52
FPGA_DDR_PIN_SKEW = 0.3
FPGA_TX_CLOCK_SKEW = 0.2
PLL_PHASE_ERROR = 0.1
CLOCK_DUTY_ERROR = 0.1

# assumed board, rgmii traces matched in length
RGMII_TRACE_SKEW = 0.1

RGMII_RTL = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "eth",
                         "eth_rx.sv")


def margins(phase_degrees):
    shift = phase_degrees / 360.0 * PERIOD
    write_setup = shift - FPGA_PIN_SKEW - SDRAM_SETUP_IN
    write_hold = PERIOD - shift - FPGA_PIN_SKEW - SDRAM_HOLD_IN

    # sdram edge n sits at n*T + shift + clock pad and trace delay
    clock_early = FPGA_CLOCK_TO_PAD[0] + TRACE[0]
    clock_late = FPGA_CLOCK_TO_PAD[1] + TRACE[1]
    best = None
    for capture in (1, 2, 3):
        read_setup = (capture * PERIOD - FPGA_SETUP_IN
                      - (shift + clock_late + SDRAM_ACCESS + TRACE[1]))
        read_hold = (shift + clock_early + PERIOD + SDRAM_HOLD_OUT + TRACE[0]
                     - capture * PERIOD - FPGA_HOLD_IN)
        row = (min(read_setup, read_hold), capture, read_setup, read_hold)
        if best is None or row > best:
            best = row
    _, capture, read_setup, read_hold = best
    return write_setup, write_hold, read_setup, read_hold, capture


def rgmii_margins(tx_phase_degrees):
    # rx at the iddr, the phy's own window already covers its clock duty cycle
    rx_setup = PHY_RX_SETUP_OUT - RGMII_TRACE_SKEW - FPGA_DDR_SETUP_IN
    rx_hold = PHY_RX_HOLD_OUT - RGMII_TRACE_SKEW - FPGA_DDR_HOLD_IN

    # tx at the phy pins: each half period of data, txc edge tx_phase later
    half = RGMII_PERIOD / 2
    shift = tx_phase_degrees / 360.0 * RGMII_PERIOD
    skew = FPGA_DDR_PIN_SKEW + FPGA_TX_CLOCK_SKEW + PLL_PHASE_ERROR + RGMII_TRACE_SKEW
    tx_setup = shift - skew - CLOCK_DUTY_ERROR - PHY_TX_SETUP_IN
    tx_hold = half - shift - skew - CLOCK_DUTY_ERROR - PHY_TX_HOLD_IN
    return rx_setup, rx_hold, tx_setup, tx_hold


def rgmii_delay_modes(path):
    text = open(path, encoding="utf-8").read()
    cells = re.findall(r"\bDELAYG\b\s*#\s*\(([^;]*?)\)\s*\w+\s*\(", text, re.S)
    if not cells:
        raise ValueError(f"{path}: no DELAYG cell")
    modes = []
    for parameters in cells:
        found = re.search(r'\.DEL_MODE\s*\(\s*"([A-Z_]+)"\s*\)', parameters)
        if not found:
            raise ValueError(f"{path}: a DELAYG without DEL_MODE")
        modes.append(found.group(1))
    return modes


def check_rgmii(tx_phase, rtl):
    try:
        modes = rgmii_delay_modes(rtl)
    except (OSError, ValueError) as problem:
        print(f"io_budget: cannot read the rgmii input delays: {problem}")
        return 1
    failed = 0
    if any(mode != RGMII_DELAY_MODE for mode in modes):
        print(f"io_budget: rgmii DELAYG modes {sorted(set(modes))}, the budget holds only for "
              f"{RGMII_DELAY_MODE}")
        failed = 1
    rs, rh, ts, th = rgmii_margins(tx_phase)
    print(f"io_budget: rgmii rx at the iddr (DELAYG in {RGMII_DELAY_MODE}): "
          f"setup {rs:.2f} ns, hold {rh:.2f} ns; tx at the phy with txc at {tx_phase:.1f} deg: "
          f"setup {ts:.2f} ns, hold {th:.2f} ns")
    if min(rs, rh, ts, th) < 0:
        print("io_budget: negative rgmii margin")
        failed = 1
    return failed


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--phase", type=float, help="clk_sdram_out phase in degrees")
    source.add_argument("--pins", help="clock table holding the clk_sdram_out phase")
    parser.add_argument("--table", action="store_true")
    parser.add_argument("--rgmii-phase", type=float,
                        help="clk_tx90 phase in degrees, instead of the clock table's")
    parser.add_argument("--rgmii-rtl", default=RGMII_RTL,
                        help="rtl file holding the rgmii input delays")
    args = parser.parse_args()

    rgmii_phase = args.rgmii_phase
    if args.pins:
        try:
            rows = table_with(args.pins, CLOCK_COLUMNS)
            found = [settings(row[4]) for row in rows if row[0] == "clk_sdram_out"]
            args.phase = found[0]["PHASE"]
            found = [settings(row[4]) for row in rows if row[0] == "clk_tx90"]
            if rgmii_phase is None:
                rgmii_phase = found[0]["PHASE"]
        except (OSError, ValueError, IndexError, KeyError) as problem:
            print(f"io_budget: cannot read the clk_sdram_out and clk_tx90 phases: {problem}")
            return 1

    rgmii_failed = 0
    if rgmii_phase is not None:
        rgmii_failed = check_rgmii(rgmii_phase, args.rgmii_rtl)

    if args.table:
        print("phase  write_setup  write_hold  read_setup  read_hold  capture")
        steps = int(360 / STEP_DEGREES)
        for step in range(steps):
            phase = step * STEP_DEGREES
            ws, wh, rs, rh, cap = margins(phase)
            print(f"{phase:5.1f}  {ws:11.2f}  {wh:10.2f}  {rs:10.2f}  {rh:9.2f}  {cap:7d}")

    if args.phase % STEP_DEGREES:
        print(f"io_budget: phase {args.phase} is not a multiple of {STEP_DEGREES}")
        return 1
    ws, wh, rs, rh, cap = margins(args.phase)
    print(f"io_budget: phase {args.phase:.1f} deg: write setup {ws:.2f} ns, "
          f"write hold {wh:.2f} ns, read setup {rs:.2f} ns, read hold {rh:.2f} ns, "
          f"read capture {cap} cycles after the sdram edge")
    if min(ws, wh, rs, rh) < 0:
        print("io_budget: negative margin")
        return 1
    return rgmii_failed


if __name__ == "__main__":
    sys.exit(main())
