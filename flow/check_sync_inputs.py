#!/usr/bin/env python3
import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

FLOPS = {"$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$sdff", "$sdffe", "$sdffce",
         "$dffsr", "$dffsre"}
WIRES = {"$pos", "$buf"}
PADS = {"BB", "IB", "BBPU", "BBPD", "IBPU", "IBPD", "TRELLIS_IO"}


class CheckError(Exception):
    pass


def elaborate(top, files, defines, work):
    work.mkdir(parents=True, exist_ok=True)
    netlist = work / f"{top}.json"
    netlist.unlink(missing_ok=True)
    share = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True)
    if share.returncode != 0:
        raise CheckError("yosys-config is not available")
    blackbox = Path(share.stdout.strip()) / "ecp5" / "cells_bb.v"
    read = " ".join(["-D SYNTHESIS"] + [f"-D {name}" for name in defines] + [f"-v {blackbox}"])
    script = (f"read_verilog -lib -specify +/ecp5/cells_sim.v; "
              f"read_slang {read} --top {top} {' '.join(files)}; "
              f"hierarchy -check -top {top}; proc; flatten; opt_clean; "
              f"select {top}; write_json -selected {netlist}")
    log = work / f"{top}.log"
    result = subprocess.run(["yosys", "-q", "-l", str(log), "-p", script],
                            capture_output=True, text=True)
    if result.returncode != 0 or not netlist.exists():
        lines = [line for line in (result.stdout + result.stderr).splitlines() if line.strip()]
        raise CheckError(f"yosys could not elaborate {top} (log in {log}): "
                         + " | ".join(lines[-3:]))
    return netlist


def load_module(netlist, top):
    try:
        design = json.loads(Path(netlist).read_text())
        return design["modules"][top]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise CheckError(f"{netlist}: no readable module {top} ({error})")


def bit_names(module):
    names = {}
    for name, net in module["netnames"].items():
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                names.setdefault(bit, []).append((name, index, len(net["bits"])))
    return names


def label(names, bit):
    candidates = sorted(names.get(bit, []), key=lambda entry: (entry[0].startswith("$"), entry[0]))
    if not candidates:
        return f"net {bit}"
    name, index, width = candidates[0]
    return name if width == 1 else f"{name}[{index}]"


def load_listed(path):
    listed = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 2 or not fields[1].strip():
            raise CheckError(f"{path}:{number}: a pattern and a reason are expected")
        try:
            listed.append((re.compile(fields[0]), fields[1]))
        except re.error as error:
            raise CheckError(f"{path}:{number}: bad pattern ({error})")
    return listed


def check(module):
    drivers = {}
    for name, cell in module["cells"].items():
        directions = cell.get("port_directions")
        if directions is None:
            raise CheckError(f"cell {name} ({cell['type']}) has no port directions")
        for port, bits in cell["connections"].items():
            if directions.get(port) == "output":
                for bit in bits:
                    if isinstance(bit, int):
                        drivers[bit] = (name, cell)

    inputs = set()
    for port in module["ports"].values():
        if port["direction"] == "input":
            inputs.update(bit for bit in port["bits"] if isinstance(bit, int))

    names = bit_names(module)

    # first flops: every flop whose output is a net named meta
    first = []
    for name, cell in module["cells"].items():
        if cell["type"] not in FLOPS:
            continue
        outputs = cell["connections"]["Q"]
        if any(entry[0].split(".")[-1] == "meta"
               for bit in outputs if isinstance(bit, int) for entry in names.get(bit, [])):
            first.append((name, cell))
    if not first:
        raise CheckError("no synchronizer flop (a flop driving a net named meta) was found")

    faults = []
    for name, cell in first:
        for position, bit in enumerate(cell["connections"]["D"]):
            while isinstance(bit, int) and bit in drivers and drivers[bit][1]["type"] in WIRES:
                wire = drivers[bit][1]
                index = wire["connections"]["Y"].index(bit)
                source_bits = wire["connections"]["A"]
                bit = source_bits[index] if index < len(source_bits) else "0"
            if not isinstance(bit, int) or bit in inputs:
                continue
            if bit not in drivers:
                faults.append((label(names, cell["connections"]["Q"][position]),
                               f"input {label(names, bit)} has no driver"))
                continue
            source = drivers[bit][1]
            if source["type"] in FLOPS:
                continue
            if source["type"] in PADS and bit in source["connections"].get("O", []):
                continue
            where = source.get("attributes", {}).get("src", "no source line")
            faults.append((label(names, cell["connections"]["Q"][position]),
                           f"samples {label(names, bit)}, the output of a {source['type']} cell "
                           f"({where}), not a register"))
    bits = sum(len(cell["connections"]["D"]) for _, cell in first)
    return bits, faults


def main():
    parser = argparse.ArgumentParser(
        description="Fail unless the first flop of every synchronizer samples a register, a "
                    "constant or a top-level input with no logic in between.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--define", action="append", default=[])
    parser.add_argument("--listed", help="table of first flops that may sample logic, with the reason")
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    try:
        for name in args.files:
            if not Path(name).is_file():
                raise CheckError(f"{name}: no such file")
        listed = load_listed(args.listed) if args.listed else []
        netlist = elaborate(args.top, args.files, args.define, args.work)
        count, faults = check(load_module(netlist, args.top))
    except (CheckError, OSError) as error:
        print(f"check_sync_inputs: {error}")
        return 1

    failed = 0
    used = set()
    for flop, fault in faults:
        hits = [index for index, (pattern, _) in enumerate(listed) if pattern.search(flop)]
        if hits:
            used.update(hits)
            print(f"listed: {flop}: {fault}")
        else:
            print(f"logic ahead of a synchronizer: {flop}: {fault}")
            failed += 1
    for index, (pattern, _) in enumerate(listed):
        if index not in used:
            print(f"listed but not found: {pattern.pattern}")
            failed += 1

    if failed:
        print(f"check_sync_inputs {args.top}: {failed} failures in {count} synchronizer bits")
        return 1
    print(f"check_sync_inputs {args.top}: {count} synchronizer bits, {len(faults)} "
          "listed, every other input a register, constant or pin")
    return 0


if __name__ == "__main__":
    sys.exit(main())
