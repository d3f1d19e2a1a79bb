#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from rst_tables import CLOCK_COLUMNS, PIN_COLUMNS, settings, table_with  # noqa: E402

DEFAULT_IODB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
PACKAGE = "CABGA554"

IO_VOLTAGE = {"LVCMOS33": 3.3, "LVCMOS25": 2.5, "LVCMOS18": 1.8, "LVCMOS15": 1.5,
              "LVCMOS12": 1.2, "LVTTL33": 3.3}
IOBUF_VALUES = {
    "DRIVE": {"4", "8", "12", "16"},
    "SLEWRATE": {"FAST", "SLOW"},
    "PULLMODE": {"UP", "DOWN", "NONE"},
}
SYSCONFIG_KEYS = {"CONFIG_IOVOLTAGE", "COMPRESS_CONFIG", "MCCLK_FREQ", "SLAVE_SPI_PORT",
                  "MASTER_SPI_PORT", "BACKGROUND_RECONFIG"}

VCO_RANGE = (400.0, 800.0)
PFD_RANGE = (3.125, 400.0)
PLL_OUTPUTS = ("CLKOP", "CLKOS", "CLKOS2", "CLKOS3")

errors = []


def fail(message):
    errors.append(message)


def top_ports(path, module):
    text = open(path, encoding="utf-8").read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    match = re.search(r"\bmodule\s+" + module + r"\b[^(]*?(#\s*\(.*?\)\s*)?\((.*?)\)\s*;",
                      text, flags=re.S)
    if not match:
        raise ValueError(f"{path}: module {module} header not found")
    ports = {}
    direction = None
    width = None
    for item in match.group(2).split(","):
        item = " ".join(item.split())
        if not item:
            continue
        decl = re.fullmatch(r"(?:(input|output|inout)\s+)?(?:(?:wire|logic|var)\s+)?"
                            r"(?:signed\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([A-Za-z_]\w*)",
                            item)
        if not decl:
            raise ValueError(f"{path}: cannot parse port declaration '{item}'")
        if decl.group(1):
            direction = decl.group(1)
            width = (int(decl.group(3)), int(decl.group(4))) if decl.group(2) else None
        elif decl.group(2):
            width = (int(decl.group(3)), int(decl.group(4)))
        if direction is None:
            raise ValueError(f"{path}: port '{item}' has no direction")
        name = decl.group(5)
        if width is None:
            ports[name] = direction
        else:
            high, low = max(width), min(width)
            for bit in range(low, high + 1):
                ports[f"{name}[{bit}]"] = direction
    return ports


def parse_lpf(path):
    text = open(path, encoding="utf-8").read()
    body = []
    for number, line in enumerate(text.splitlines(), 1):
        line = re.sub(r"(#|//).*", "", line).strip()
        if line:
            body.append((number, line))
    statements = []
    pending = ""
    first = None
    for number, line in body:
        if first is None:
            first = number
        pending = (pending + " " + line).strip()
        while ";" in pending:
            head, pending = pending.split(";", 1)
            statements.append((first, " ".join(head.split())))
            pending = pending.strip()
            first = number if pending else None
    if pending:
        fail(f"lpf line {first}: statement without ';': {pending}")

    lpf = {"locate": {}, "iobuf": {}, "frequency": [], "sysconfig": {}}
    for number, statement in statements:
        where = f"lpf line {number}"
        match = re.fullmatch(r'LOCATE COMP "([^"]+)" SITE "([^"]+)"', statement)
        if match:
            lpf["locate"].setdefault(match.group(1), []).append((match.group(2), number))
            continue
        match = re.fullmatch(r'IOBUF PORT "([^"]+)"((?: [A-Z_]+=[A-Z0-9_.]+)+)', statement)
        if match:
            attributes = dict(pair.split("=") for pair in match.group(2).split())
            lpf["iobuf"].setdefault(match.group(1), []).append((attributes, number))
            continue
        match = re.fullmatch(r'FREQUENCY (PORT|NET) "([^"]+)" ([0-9]+(?:\.[0-9]+)?) MHz',
                             statement)
        if match:
            lpf["frequency"].append((match.group(1), match.group(2), float(match.group(3)),
                                     number))
            continue
        match = re.fullmatch(r"SYSCONFIG((?: [A-Z_]+=[A-Z0-9_.]+)+)", statement)
        if match:
            for pair in match.group(1).split():
                key, value = pair.split("=")
                if key not in SYSCONFIG_KEYS:
                    fail(f"{where}: unknown SYSCONFIG key {key}")
                lpf["sysconfig"][key] = value
            continue
        fail(f"{where}: cannot parse: {statement}")
    return lpf


def load_sites(iodb_path):
    iodb = json.load(open(iodb_path, encoding="utf-8"))
    meta = {(m["row"], m["col"], m["pio"]): m for m in iodb["pio_metadata"]}
    sites = {}
    for site, place in iodb["packages"][PACKAGE].items():
        info = meta.get((place["row"], place["col"], place["pio"]))
        if info is not None:
            sites[site] = (info["bank"], info.get("function", ""))
    return sites


def check_pins(ports, lpf, pin_rows, sites):
    planned = {}
    for row in pin_rows:
        signal, site, bank, vccio, io_type, direction = row
        if signal in planned:
            fail(f"pin table: {signal} listed twice")
        planned[signal] = row

    for port in ports:
        if port not in planned:
            fail(f"pin table: port {port} missing")
    for signal in planned:
        if signal not in ports:
            fail(f"pin table: {signal} is not a port of the top level")

    bank_vccio = {}
    for signal, row in planned.items():
        _, site, bank, vccio, io_type, direction = row
        if site not in sites:
            fail(f"pin table: {signal} site {site} is not a {PACKAGE} pin")
        elif str(sites[site][0]) != bank:
            fail(f"pin table: {signal} site {site} is in bank {sites[site][0]}, not {bank}")
        if signal in ports and ports[signal] != direction:
            fail(f"pin table: {signal} is {ports[signal]} in the RTL, {direction} in the table")
        if IO_VOLTAGE.get(io_type) is None or f"{IO_VOLTAGE[io_type]:.1f}" != vccio:
            fail(f"pin table: {signal} IO_TYPE {io_type} does not match VCCIO {vccio}")
        if bank_vccio.setdefault(bank, vccio) != vccio:
            fail(f"pin table: bank {bank} has VCCIO {bank_vccio[bank]} and {vccio}")

    for port in lpf["locate"]:
        if port not in ports:
            fail(f"lpf: LOCATE for {port}, which is not a port of the top level")
    for port in lpf["iobuf"]:
        if port not in ports:
            fail(f"lpf: IOBUF for {port}, which is not a port of the top level")

    owner = {}
    for port, direction in ports.items():
        locates = lpf["locate"].get(port, [])
        if len(locates) != 1:
            fail(f"lpf: {port} has {len(locates)} LOCATE statements")
            continue
        site, number = locates[0]
        if site in owner:
            fail(f"lpf line {number}: {port} and {owner[site]} share site {site}")
        owner[site] = port
        if site not in sites:
            fail(f"lpf line {number}: {port} site {site} is not a {PACKAGE} pin")
            continue
        bank = str(sites[site][0])
        row = planned.get(port)
        if row is None:
            continue
        if site != row[1]:
            fail(f"lpf line {number}: {port} at {site}, planned at {row[1]}")
        if bank != row[2]:
            fail(f"lpf line {number}: {port} site {site} is in bank {bank}, planned bank {row[2]}")

        buffers = lpf["iobuf"].get(port, [])
        if len(buffers) != 1:
            fail(f"lpf: {port} has {len(buffers)} IOBUF statements")
            continue
        attributes, number = buffers[0]
        io_type = attributes.get("IO_TYPE")
        if io_type is None:
            fail(f"lpf line {number}: {port} has no IO_TYPE")
            continue
        if io_type != row[4]:
            fail(f"lpf line {number}: {port} IO_TYPE {io_type}, planned {row[4]}")
        voltage = IO_VOLTAGE.get(io_type)
        if voltage is None:
            fail(f"lpf line {number}: {port} IO_TYPE {io_type} unknown")
        elif bank in bank_vccio and f"{voltage:.1f}" != bank_vccio[bank]:
            fail(f"lpf line {number}: {port} IO_TYPE {io_type} in bank {bank} "
                 f"at VCCIO {bank_vccio[bank]}")
        for key, value in attributes.items():
            if key == "IO_TYPE":
                continue
            if key not in IOBUF_VALUES or value not in IOBUF_VALUES[key]:
                fail(f"lpf line {number}: {port} has {key}={value}")
            if key in ("DRIVE", "SLEWRATE") and direction == "input":
                fail(f"lpf line {number}: input {port} has {key}")


def check_clocks(lpf, clock_rows, sites):
    constrained = {}
    for kind, name, mhz, number in lpf["frequency"]:
        if (kind, name) in constrained:
            fail(f"lpf line {number}: second FREQUENCY for {kind} {name}")
        constrained[(kind, name)] = (mhz, number)

    planned = set()
    for clock, source, mhz, constraint, _ in clock_rows:
        parts = constraint.split()
        if len(parts) != 2 or parts[0] not in ("PORT", "NET"):
            fail(f"clock table: {clock} constraint '{constraint}' not PORT or NET")
            continue
        key = (parts[0], parts[1])
        planned.add(key)
        if key not in constrained:
            fail(f"lpf: no FREQUENCY {parts[0]} {parts[1]} for {clock}")
        elif abs(constrained[key][0] - float(mhz)) > 1e-6:
            fail(f"lpf line {constrained[key][1]}: FREQUENCY {parts[1]} "
                 f"{constrained[key][0]:g} MHz, planned {mhz} MHz")

        pin = re.fullmatch(r"pin (\S+) \((\S+)\)", source)
        if pin:
            site, function = pin.groups()
            if "PCLK" not in function and "GPLL" not in function:
                fail(f"clock table: {clock} source {function} is not a clock pin")
            if site not in sites or sites[site][1] != function:
                fail(f"clock table: {clock} site {site} is not {function}")
            locates = lpf["locate"].get(clock, [])
            if [entry[0] for entry in locates] != [site]:
                fail(f"lpf: clock input {clock} is not located at {site} ({function})")
    for key, (mhz, number) in constrained.items():
        if key not in planned:
            fail(f"lpf line {number}: FREQUENCY {key[0]} {key[1]} is not in the clock table")


def rtl_plls(path):
    text = open(path, encoding="utf-8").read()
    text = re.sub(r"//[^\n]*", "", text)
    values = {name: value for name, value in
              re.findall(r"\b(?:parameter|localparam)\s+(?:int\s+)?(\w+)\s*=\s*(\d+)", text)}
    plls = {}
    for body, name in re.findall(r"EHXPLLL\s*#\s*\((.*?)\)\s*(\w+)\s*\(", text, flags=re.S):
        parameters = {}
        for key, value in re.findall(r"\.(\w+)\s*\(\s*([^)]*?)\s*\)", body):
            value = values.get(value, value)
            parameters[key] = value.strip('"')
        plls[name] = parameters
    return plls


def run_ecppll(reference, outputs):
    tool = shutil.which("ecppll")
    if tool is None:
        fail("ecppll not found, PLL settings unchecked")
        return None
    command = [tool, "-i", f"{reference:g}", "-o", f"{outputs[0][0]:g}"]
    for index, (mhz, phase) in enumerate(outputs[1:], 1):
        command += [f"--clkout{index}", f"{mhz:g}", f"--phase{index}", f"{phase:g}"]
    with tempfile.TemporaryDirectory() as scratch:
        target = os.path.join(scratch, "pll.v")
        result = subprocess.run(command + ["-f", target], capture_output=True, text=True)
        if result.returncode != 0 or not os.path.exists(target):
            fail(f"ecppll failed: {' '.join(command)}")
            return None
        found = dict(re.findall(r"\.(\w+)\((\d+)\)", open(target).read()))
    return {key: int(value) for key, value in found.items()}


def check_plls(clock_rows, clock_rtl):
    reference = None
    groups = {}
    for clock, source, mhz, constraint, text in clock_rows:
        if clock == "clk_ref":
            reference = float(mhz)
        match = re.fullmatch(r"PLL (\w+) (CLKOP|CLKOS|CLKOS2|CLKOS3)", source)
        if match:
            groups.setdefault(match.group(1), {})[match.group(2)] = (clock, float(mhz),
                                                                     settings(text))
    if reference is None:
        fail("clock table: no clk_ref row")
        return
    rtl = rtl_plls(clock_rtl) if clock_rtl else {}

    for pll, outputs in sorted(groups.items()):
        if "CLKOP" not in outputs:
            fail(f"clock table: PLL {pll} has no CLKOP row")
            continue
        primary = outputs["CLKOP"][2]
        try:
            input_div = primary["CLKI_DIV"]
            feedback_div = primary["CLKFB_DIV"]
            vco = reference / input_div * feedback_div * primary["DIV"]
            pfd = reference / input_div
            base_phase = primary["CPHASE"]
        except KeyError as missing:
            fail(f"clock table: PLL {pll} CLKOP row lacks {missing}")
            continue
        if not VCO_RANGE[0] <= vco <= VCO_RANGE[1]:
            fail(f"PLL {pll}: VCO {vco:g} MHz outside {VCO_RANGE}")
        if not PFD_RANGE[0] <= pfd <= PFD_RANGE[1]:
            fail(f"PLL {pll}: phase detector {pfd:g} MHz outside {PFD_RANGE}")

        instance = rtl.get(f"pll_{pll.lower()}")
        if clock_rtl and instance is None:
            fail(f"{clock_rtl}: no EHXPLLL instance pll_{pll.lower()}")
        expected = {"CLKI_DIV": input_div, "CLKFB_DIV": feedback_div}
        ecppll_outputs = []
        for output in PLL_OUTPUTS:
            if output not in outputs:
                continue
            clock, mhz, values = outputs[output]
            try:
                divider, cphase, fphase = values["DIV"], values["CPHASE"], values["FPHASE"]
                phase = values["PHASE"]
            except KeyError as missing:
                fail(f"clock table: {clock} lacks {missing}")
                continue
            if not (1 <= divider <= 128 and 0 <= cphase <= 127 and 0 <= fphase <= 7):
                fail(f"PLL {pll} {output}: setting out of range")
            if abs(vco / divider - mhz) > 1e-6:
                fail(f"PLL {pll} {output}: {vco:g}/{divider:g} is not {mhz:g} MHz")
            actual_phase = ((cphase - base_phase) * 8 + fphase) * 45.0 / divider
            if abs(actual_phase - phase) > 1e-6:
                fail(f"PLL {pll} {output}: settings give {actual_phase:g} deg, table says {phase:g}")
            expected[f"{output}_DIV"] = divider
            expected[f"{output}_CPHASE"] = cphase
            expected[f"{output}_FPHASE"] = fphase
            ecppll_outputs.append((mhz, phase))

        if instance is not None:
            if instance.get("FEEDBK_PATH") != "CLKOP":
                fail(f"pll_{pll.lower()}: FEEDBK_PATH is not CLKOP")
            for key, value in expected.items():
                if instance.get(key) is None or float(instance[key]) != value:
                    fail(f"pll_{pll.lower()}: {key} is {instance.get(key)}, table gives {value:g}")

        tool = run_ecppll(reference, ecppll_outputs)
        if tool is None:
            continue
        tool_vco = reference / tool["CLKI_DIV"] * tool["CLKFB_DIV"] * tool["CLKOP_DIV"]
        if abs(tool_vco - vco) > 1e-6:
            print(f"check_lpf: note: PLL {pll}: ecppll prefers VCO {tool_vco:g} MHz, "
                  f"table uses {vco:g} MHz; dividers not compared")
            continue
        for key, value in expected.items():
            if key in tool and tool[key] != value:
                fail(f"PLL {pll}: {key} is {value:g}, ecppll gives {tool[key]}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lpf", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--module", default="ctrl_top")
    parser.add_argument("--clock-rtl")
    parser.add_argument("--iodb", default=os.environ.get("TRELLIS_IODB", DEFAULT_IODB))
    args = parser.parse_args()

    try:
        ports = top_ports(args.top, args.module)
        pin_rows = table_with(args.pins, PIN_COLUMNS)
        clock_rows = table_with(args.pins, CLOCK_COLUMNS)
        sites = load_sites(args.iodb)
        lpf = parse_lpf(args.lpf)
    except (OSError, ValueError, KeyError, json.JSONDecodeError) as problem:
        print(f"check_lpf: cannot run: {problem}")
        return 1

    check_pins(ports, lpf, pin_rows, sites)
    check_clocks(lpf, clock_rows, sites)
    check_plls(clock_rows, args.clock_rtl)

    for message in errors:
        print(f"check_lpf: {message}")
    print(f"check_lpf: {len(ports)} pins, {len(clock_rows)} clocks, {len(errors)} errors")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
