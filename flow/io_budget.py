#!/usr/bin/env python3
import argparse
import os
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


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--phase", type=float, help="clk_sdram_out phase in degrees")
    source.add_argument("--pins", help="clock table holding the clk_sdram_out phase")
    parser.add_argument("--table", action="store_true")
    args = parser.parse_args()

    if args.pins:
        try:
            rows = table_with(args.pins, CLOCK_COLUMNS)
            found = [settings(row[4]) for row in rows if row[0] == "clk_sdram_out"]
            args.phase = found[0]["PHASE"]
        except (OSError, ValueError, IndexError, KeyError) as problem:
            print(f"io_budget: cannot read the clk_sdram_out phase: {problem}")
            return 1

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
    return 0


if __name__ == "__main__":
    sys.exit(main())
