#!/usr/bin/env python3
import argparse
import json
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

FLOW = os.path.dirname(os.path.abspath(__file__))
RGMII_RTL = os.path.join(FLOW, "..", "rtl", "eth", "eth_rx.sv")

# qspi host port, spi mode 0: the host's own figures come from the host timing
# table of the interface, the routed pin delays from the crossing table
QSPI_INTERFACE = os.path.join(FLOW, "..", "doc", "interface.rst")
QSPI_CROSSINGS = os.path.join(FLOW, "crossings.tsv")
QSPI_ROW = "qspi_pins"

# assumed host figures: data valid after its sclk falling edge, and after cs_n
# falls for command bit 7; setup and hold of its own input
HOST_OUTPUT_VALID = (0.0, 5.0)
HOST_SETUP_IN = 3.0
HOST_HOLD_IN = 1.0

# assumed board: one-way trace delay, and skew between sclk and any other qspi trace
QSPI_TRACE = (0.2, 1.0)
QSPI_BOARD_SKEW = 0.5

# lvcmos33 pio delays from the project trellis timing database: pad to fabric
# min and max, fabric to pad for data and for the output enable, max
QSPI_PIO = {
    8: {"in": (0.921, 0.970), "out": 2.193, "enable": 2.542, "out_min": 1.819},
    7: {"in": (0.956, 1.055), "out": 2.433, "enable": 2.783, "out_min": 1.903},
}

# assumed fpga figures, both grades: qspi_sclk from its pclk pad buffer over the
# primary network to a slice, min and max; fabric flip-flop setup, hold (also the
# removal of the asynchronous clear) and recovery
SCLK_INSERTION = (1.0, 3.5)
FABRIC_SETUP = 0.3
FABRIC_HOLD = 0.3
FABRIC_RECOVERY = 0.5

# cs_n from its pad buffer to the farthest flip-flop it clears, a bound that
# --qspi-report checks on routed designs
CS_N_ROUTE = 5.0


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


def host_timing(path):
    text = open(path, encoding="utf-8").read()
    found = {}
    for name, key in (("qspi_sclk high or low time", "half"),
                      ("qspi_cs_n low to the first rising edge", "first"),
                      ("last rising edge to qspi_cs_n high", "last"),
                      ("qspi_sclk frequency", "frequency")):
        row = r"\* - " + re.escape(name) + r"\s*\n\s*- *([0-9.]*)[^\n]*\n\s*- *([0-9.]*)"
        match = re.search(row, text)
        if not match:
            raise ValueError(f"{path}: no host timing row '{name}'")
        found[key] = float(match.group(2) if key == "frequency" else match.group(1))
    return found


def crossing_bound(path, key):
    for line in open(path, encoding="utf-8"):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == key and len(fields) == 5:
            try:
                return float(fields[1])
            except ValueError:
                raise ValueError(f"{path}: row {key} has no bound in ns") from None
    raise ValueError(f"{path}: no bounded row {key}")


def qspi_margins(host, pin_route, grade):
    pio = QSPI_PIO[grade]
    pad_early, pad_late = pio["in"]
    sclk_early = pad_early + SCLK_INSERTION[0]
    sclk_late = pad_late + SCLK_INSERTION[1]

    # cs_n release against the first rising edge, and cs_n rise after the last one
    release = (host["first"] - QSPI_BOARD_SKEW + sclk_early
               - (pad_late + CS_N_ROUTE + FABRIC_RECOVERY))
    removal = host["last"] - QSPI_BOARD_SKEW + pad_early - sclk_late - FABRIC_HOLD

    # host data at the target's rising edge; bit 7 of the command has only the
    # cs_n window, because no falling edge precedes it
    arrival = HOST_OUTPUT_VALID[1] + QSPI_BOARD_SKEW + pad_late + pin_route + FABRIC_SETUP
    input_setup = host["half"] + sclk_early - arrival
    first_setup = host["first"] + sclk_early - arrival
    input_hold = (host["half"] + HOST_OUTPUT_VALID[0] - QSPI_BOARD_SKEW + pad_early
                  - sclk_late - FABRIC_HOLD)

    # read data launched on the falling edge, at the host by its next rising edge
    output_setup = host["half"] - (QSPI_TRACE[1] + sclk_late + pin_route
                                   + max(pio["out"], pio["enable"]) + QSPI_TRACE[1]
                                   + HOST_SETUP_IN)
    output_hold = (host["half"] + QSPI_TRACE[0] + sclk_early + pio["out_min"] + QSPI_TRACE[0]
                   - HOST_HOLD_IN)
    return {"cs_n release": release, "cs_n removal": removal, "command bit 7 setup": first_setup,
            "input setup": input_setup, "input hold": input_hold, "output valid": output_setup,
            "output hold": output_hold}


# the crossing check cannot tell a clear by cs_n from one by the reset pin, so the
# cs_n net is found here by name in each routed report
def check_qspi_routed(path):
    try:
        report = json.load(open(path, encoding="utf-8"))
        nets = report["detailed_net_timings"]
        clocks = report["fmax"]
        clears = [float(endpoint["delay"][1]) for net in nets
                  if net["net"].startswith("qspi_cs_n") and net["event"] == "<async>"
                  for endpoint in net["endpoints"] if endpoint["port"] == "LSR"]
    except (OSError, ValueError, KeyError, TypeError, IndexError) as problem:
        print(f"io_budget: {path}: not a routed report with detailed net timings ({problem})")
        return 1
    if not clears:
        print(f"io_budget: {path}: no clear input reached from qspi_cs_n")
        return 1
    failed = 0
    if not any(name.startswith("$glbnet$qspi_sclk") for name in clocks):
        print(f"io_budget: {path}: qspi_sclk is not on the primary clock network")
        failed = 1
    worst = max(clears)
    verdict = "within" if worst <= CS_N_ROUTE else "over"
    print(f"io_budget: {path}: qspi_cs_n reaches its {len(clears)} clear inputs in at most "
          f"{worst:.2f} ns, {verdict} the budget's {CS_N_ROUTE:.1f} ns")
    if worst > CS_N_ROUTE:
        failed = 1
    return failed


def check_qspi(interface, crossings, first_edge):
    try:
        host = host_timing(interface)
        pin_route = crossing_bound(crossings, QSPI_ROW)
    except (OSError, ValueError) as problem:
        print(f"io_budget: cannot read the qspi figures: {problem}")
        return 1
    if first_edge is not None:
        host["first"] = first_edge

    period = 1000.0 / host["frequency"]
    if host["half"] > period / 2:
        print(f"io_budget: qspi_sclk high or low time {host['half']} ns exceeds half "
              f"of {period} ns")
        return 1

    failed = 0
    for grade in sorted(QSPI_PIO, reverse=True):
        margins = qspi_margins(host, pin_route, grade)
        text = ", ".join(f"{name} {value:.2f} ns" for name, value in margins.items())
        print(f"io_budget: qspi grade {grade}, cs_n to first edge {host['first']:.1f} ns, "
              f"pins routed within {pin_route:.1f} ns: {text}")
        low = [name for name, value in margins.items() if value < 0]
        if low:
            print(f"io_budget: negative qspi margin on grade {grade}: {', '.join(low)}")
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
    parser.add_argument("--qspi-interface", default=QSPI_INTERFACE,
                        help="interface document holding the qspi host timing")
    parser.add_argument("--qspi-crossings", default=QSPI_CROSSINGS,
                        help="crossing rows holding the routed bound of the qspi pins")
    parser.add_argument("--qspi-first-edge", type=float,
                        help="cs_n low to the first rising edge in ns, instead of the interface's")
    parser.add_argument("--qspi-report", action="append", default=[],
                        help="routed nextpnr report whose qspi_cs_n route is checked")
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
    qspi_failed = check_qspi(args.qspi_interface, args.qspi_crossings, args.qspi_first_edge)
    for report in args.qspi_report:
        qspi_failed |= check_qspi_routed(report)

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
    return rgmii_failed or qspi_failed


if __name__ == "__main__":
    sys.exit(main())
