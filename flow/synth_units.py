#!/usr/bin/env python3
"""Write the yosys commands that read the top with each repeated unit as its own module."""
import argparse
import re
import subprocess
import sys
from collections import OrderedDict


def sv_value(text):
    # yosys dump format to a SystemVerilog literal
    sized = re.fullmatch(r"(\d+)'([01xz]+)", text)
    if sized:
        return f"{sized.group(1)}'b{sized.group(2)}"
    if re.fullmatch(r"-?\d+", text) or re.fullmatch(r'"[^"\\]*"', text):
        return text
    sys.exit(f"synth_units: parameter value {text!r} cannot be passed to read_slang")


def read_instances(dump, units):
    instances = []
    for line in dump.splitlines():
        cell = re.match(r"\s*cell \\(\S+) \\(\S+)$", line)
        if cell:
            instances.append((cell.group(1), cell.group(2), OrderedDict()))
            continue
        parameter = re.match(r"\s*parameter (?:signed |real )*\\(\S+) (.+)$", line)
        if parameter and instances:
            instances[-1][2][parameter.group(1)] = parameter.group(2)
    found = {unit for unit, _, _ in instances}
    missing = [unit for unit in units if unit not in found]
    if missing:
        sys.exit("synth_units: no instance of " + " ".join(missing))
    return instances


def escape(name):
    return re.sub(r"([\[\]*?\\])", r"\\\1", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--unit", action="append", required=True)
    parser.add_argument("--library", required=True, help="yosys command that reads the cell library")
    parser.add_argument("--read", required=True, help="read_slang options ahead of --top")
    parser.add_argument("--out", required=True)
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    files = " ".join(args.files)
    blackboxed = " ".join(f"--blackboxed-module {unit}" for unit in args.unit)
    top_read = f"read_slang {args.read} {blackboxed} --top {args.top} {files}"
    cells = args.out + ".cells"
    selection = " ".join(f"{args.top}/t:{unit}" for unit in args.unit)
    result = subprocess.run(["yosys", "-q", "-p", f"{args.library}; {top_read}; "
                             f"tee -q -o {cells} dump {selection}"], capture_output=True, text=True)
    if result.returncode != 0:
        sys.stderr.write(result.stdout[-3000:] + result.stderr[-3000:])
        sys.exit("synth_units: yosys could not read the top with its units as black boxes")
    instances = read_instances(open(cells).read(), args.unit)

    # one module per unit and parameter set
    modules = OrderedDict()
    for unit, name, parameters in instances:
        key = (unit, tuple(parameters.items()))
        modules.setdefault(key, []).append(name)

    lines = [args.library]
    names = {}
    for unit in args.unit:
        sets = [key for key in modules if key[0] == unit]
        for number, key in enumerate(sets):
            names[key] = unit if len(sets) == 1 else f"{unit}_{number}"
            overrides = " ".join(f"-G {name}={sv_value(value)}" for name, value in key[1])
            lines.append(f"# {names[key]}: {', '.join(modules[key])}")
            lines.append(f"read_slang {args.read} --top {unit} {overrides} {files}")
            lines.append(f"rename {unit} unit_{names[key]}")

    lines.append(top_read)
    for key, instance_names in modules.items():
        selection = " ".join(f"{args.top}/{escape(name)}" for name in instance_names)
        lines.append(f"chtype -set unit_{names[key]} {selection}")
        unset = " ".join(f"-unset {name}" for name, _ in key[1])
        if unset:
            lines.append(f"setparam {unset} {selection}")
        lines.append(f"select -assert-count {len(instance_names)} {args.top}/t:unit_{names[key]}")
    for unit in args.unit:
        lines.append(f"delete ={unit}")
    for key in modules:
        lines.append(f"rename unit_{names[key]} {names[key]}")
        lines.append(f"chtype -map unit_{names[key]} {names[key]}")
        lines.append(f"setattr -mod -set keep_hierarchy 1 {names[key]}")

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for key, instance_names in modules.items():
        print(f"{names[key]}: {len(instance_names)} instances")


if __name__ == "__main__":
    main()
