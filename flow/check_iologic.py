#!/usr/bin/env python3
import argparse
import copy
import json
import sys


def top_module(netlist):
    modules = netlist.get("modules", {})
    if len(modules) != 1:
        raise ValueError(f"expected one packed module, found {len(modules)}")
    return next(iter(modules.values()))


# every bit of every port whose name starts with the prefix must be served by
# i/o logic: outputs by the output register or a ddr cell, inputs by the input
# register or a ddr cell, inouts by both and the tristate register
def check(module, prefix):
    cells = module["cells"]
    pad_of = {}
    for name, cell in cells.items():
        if cell["type"] == "TRELLIS_IO":
            for bit in cell["connections"].get("B", []):
                pad_of[bit] = name
    driver = {}
    for name, cell in cells.items():
        if cell["type"] in ("IOLOGIC", "SIOLOGIC"):
            for port in ("IOLDO", "IOLTO"):
                for bit in cell["connections"].get(port, []):
                    driver[(port, bit)] = name
    reader = {}
    for name, cell in cells.items():
        if cell["type"] in ("IOLOGIC", "SIOLOGIC"):
            for bit in cell["connections"].get("PADDI", []):
                reader[bit] = name

    errors = []
    pins = 0
    for port, info in sorted(module["ports"].items()):
        if not port.startswith(prefix):
            continue
        direction = info["direction"]
        for index, bit in enumerate(info["bits"]):
            pins += 1
            label = f"{port}[{index}]" if len(info["bits"]) > 1 else port
            pad = pad_of.get(bit)
            if pad is None:
                errors.append(f"{label}: no TRELLIS_IO on the pin")
                continue
            params = cells[pad].get("parameters", {})
            connections = cells[pad]["connections"]

            if direction != "input":
                data = connections.get("IOLDO", [])
                logic = driver.get(("IOLDO", data[0])) if data else None
                registered = params.get("DATAMUX_OREG") == "IOLDO"
                double = params.get("DATAMUX_ODDR") == "IOLDO"
                mode = cells[logic].get("parameters", {}) if logic else {}
                if logic is None or not (registered or double):
                    errors.append(f"{label}: output not driven by an IOLOGIC register")
                elif registered and mode.get("OUTREG.OUTREGMODE") != "FF":
                    errors.append(f"{label}: IOLOGIC {logic} has no output register")
                elif double and "ODDRX1" not in mode.get("MODE", ""):
                    errors.append(f"{label}: IOLOGIC {logic} has no output ddr")

            if direction == "inout":
                enable = connections.get("IOLTO", [])
                logic = driver.get(("IOLTO", enable[0])) if enable else None
                if params.get("TRIMUX_TSREG") != "IOLTO" or logic is None:
                    errors.append(f"{label}: tristate not driven by an IOLOGIC register")
                elif cells[logic].get("parameters", {}).get("TSREG.OUTREGMODE") != "FF":
                    errors.append(f"{label}: IOLOGIC {logic} has no tristate register")

            if direction != "output":
                received = connections.get("O", [])
                logic = reader.get(received[0]) if received else None
                mode = cells[logic].get("parameters", {}) if logic else {}
                if logic is None:
                    errors.append(f"{label}: input not taken by IOLOGIC")
                elif mode.get("FF.INREGMODE") != "FF" and "IDDRX1" not in mode.get("MODE", ""):
                    errors.append(f"{label}: IOLOGIC {logic} has no input register")
    if pins == 0:
        errors.append(f"no port starts with '{prefix}'")
    return pins, errors


def faults(module, prefix):
    outputs = [p for p, i in module["ports"].items()
               if p.startswith(prefix) and i["direction"] == "output"]
    inouts = [p for p, i in module["ports"].items()
              if p.startswith(prefix) and i["direction"] == "inout"]
    cells = module["cells"]

    def pad(port):
        bit = module["ports"][port]["bits"][0]
        return next(name for name, cell in cells.items()
                    if cell["type"] == "TRELLIS_IO" and bit in cell["connections"].get("B", []))

    def logic(port, pin):
        bits = cells[pad(port)]["connections"][pin]
        return next(name for name, cell in cells.items()
                    if cell["type"] in ("IOLOGIC", "SIOLOGIC")
                    and bits and bits[0] in cell["connections"].get(
                        "PADDI" if pin == "O" else pin, []))

    cases = []
    if outputs:
        cases.append((f"{outputs[0]} output in fabric",
                      lambda m: m["cells"][pad(outputs[0])]["parameters"].update(
                          DATAMUX_OREG="PADDO")))
    if inouts:
        cases.append((f"{inouts[0]} without tristate register",
                      lambda m: m["cells"][logic(inouts[0], "IOLTO")]["parameters"].update(
                          {"TSREG.OUTREGMODE": "NONE"})))
        cases.append((f"{inouts[0]} without input register",
                      lambda m: m["cells"][logic(inouts[0], "O")]["parameters"].update(
                          {"FF.INREGMODE": "NONE"})))
    return cases


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--negative", action="store_true",
                        help="plant faults in copies of the netlist, each must be found")
    parser.add_argument("netlist")
    args = parser.parse_args()

    try:
        module = top_module(json.load(open(args.netlist)))
        pins, errors = check(module, args.prefix)
    except (OSError, ValueError, KeyError) as problem:
        print(f"check_iologic: cannot read {args.netlist}: {problem}")
        return 1

    if not args.negative:
        for line in errors:
            print(f"check_iologic: {line}")
        failing = len({line.split(":")[0] for line in errors})
        print(f"check_iologic: {pins} {args.prefix}* pins, {pins - failing} in IOLOGIC, "
              f"{len(errors)} errors")
        return 1 if errors or pins == 0 else 0

    if errors:
        print("check_iologic: the clean netlist fails, faults cannot be judged")
        return 1
    cases = faults(module, args.prefix)
    missed = 0
    for text, plant in cases:
        broken = copy.deepcopy(module)
        plant(broken)
        found = check(broken, args.prefix)[1]
        if found:
            print(f"check_iologic negative: {text}: caught ({found[0]})")
        else:
            missed += 1
            print(f"check_iologic negative: {text}: MISSED")
    if len(cases) < 3:
        print("check_iologic negative: fewer than three faults could be planted")
        return 1
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
