#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

FLOW = Path(__file__).resolve().parent


class CheckError(Exception):
    pass


def clock_name(event):
    if event == "<async>":
        return "pin"
    match = re.fullmatch(r"(posedge|negedge) (\S+)", event)
    if not match:
        raise CheckError(f"unknown clock event '{event}'")
    return re.sub(r"^\$glbnet\$", "", match.group(2)).split("$")[0]


def read_tsv(path, columns):
    rows = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != len(columns):
            raise CheckError(f"{path}:{number}: {len(fields)} fields, {len(columns)} expected")
        rows.append(dict(zip(columns, fields)))
    return rows


def load_table(rows_path, rules_path):
    rows = {}
    for row in read_tsv(rows_path, ["key", "bound", "built", "name", "reason"]):
        if row["bound"] != "none":
            row["bound"] = float(row["bound"])
        elif row["reason"] == "-":
            raise CheckError(f"{rows_path}: row {row['key']} has no bound and no reason")
        rows[row["key"]] = row
    rules = read_tsv(rules_path, ["key", "kind", "launch", "capture", "pattern"])
    for rule in rules:
        if rule["key"] not in rows:
            raise CheckError(f"{rules_path}: rule for unknown row {rule['key']}")
        if rule["kind"] not in ("path", "ram"):
            raise CheckError(f"{rules_path}: unknown kind {rule['kind']}")
        rule["regex"] = re.compile(rule["pattern"])
    return rows, rules


def load_report(path):
    try:
        report = json.loads(Path(path).read_text())
    except FileNotFoundError:
        raise CheckError(f"{path}: no such report")
    except (OSError, ValueError) as error:
        raise CheckError(f"{path}: not a readable JSON report ({error})")
    if not isinstance(report, dict):
        raise CheckError(f"{path}: not a nextpnr report")
    for section, kind in (("fmax", dict), ("critical_paths", list), ("detailed_net_timings", list)):
        if not isinstance(report.get(section), kind) or not report[section]:
            raise CheckError(f"{path}: section '{section}' is missing or empty "
                             "(route with --report and --detailed-timing-report)")
    return report


# the delay is the arrival at the capture pin as nextpnr gives it, without setup.
# It counts from the launch clock at its source, which adds the clock's insertion
# delay for a clock routed in the fabric but nothing on the global network. An
# exact delay is preferred to a bound.
class Observations:
    def __init__(self):
        self.paths = {}
        self.ram = {}

    def add(self, key, delay, exact, origin):
        entry = self.paths.setdefault(key, {"delay": None, "exact": False, "origin": origin})
        if delay is None:
            return
        better = entry["delay"] is None or (exact and not entry["exact"]) or (
            exact == entry["exact"] and delay > entry["delay"])
        if better:
            entry.update(delay=delay, exact=exact, origin=origin)


def segment_check(path, name, number):
    for segment in path:
        for field in ("delay", "from", "to", "type"):
            if field not in segment:
                raise CheckError(f"{name}: critical path {number} has a segment without '{field}'")


def from_report(report, name, observations, launch_of_net):
    worst_end = {}
    samples = []

    # worst endpoint of each clock pair
    for number, entry in enumerate(report["critical_paths"]):
        try:
            launch = clock_name(entry["from"])
            capture = clock_name(entry["to"])
            path = entry["path"]
        except (KeyError, TypeError):
            raise CheckError(f"{name}: critical path {number} is not in the nextpnr format")
        if not path:
            continue
        segment_check(path, name, number)
        data = sum(segment["delay"] for segment in path
                   if segment["type"] in ("clk-to-q", "source", "logic", "routing"))
        setup = sum(segment["delay"] for segment in path if segment["type"] == "setup")
        end = path[-1]["to"]
        samples.append((end["cell"], end["port"], capture, data))
        if launch != capture:
            worst_end[(launch, capture)] = (end["cell"], end["port"], data, setup)

    # every endpoint of every net
    mixed = []
    largest = {}
    single = set()
    for number, net in enumerate(report["detailed_net_timings"]):
        try:
            net_launch = clock_name(net["event"])
            groups = defaultdict(list)
            for endpoint in net["endpoints"]:
                groups[(endpoint["cell"], endpoint["port"], clock_name(endpoint["event"]))].append(
                    float(endpoint["delay"][1]))
        except (KeyError, TypeError, IndexError, ValueError):
            raise CheckError(f"{name}: net timing {number} is not in the nextpnr format")
        for (cell, port, capture), delays in groups.items():
            largest[(cell, port, capture)] = max(delays)
            if len(delays) == 1:
                single.add((cell, port, capture))
                if net_launch != capture:
                    observations.add((cell, port, net_launch, capture), delays[0], True,
                                     f"{name} net {net['net']}")
            else:
                mixed.append((net["net"], cell, port, capture))

    # nextpnr ranks the endpoints of a pair by slack, so no endpoint of the pair
    # has a larger arrival plus setup than the worst one. Where the arrivals count
    # no clock insertion delay, as on the global network, the worst path gives the
    # arrival at its endpoint even when other clocks reach it too.
    offsets = [largest[(cell, port, capture)] - data for cell, port, capture, data in samples
               if (cell, port, capture) in single]
    insertion_free = bool(offsets) and max(abs(offset) for offset in offsets) < 0.005
    caps = {}
    for (launch, capture), (cell, port, data, setup) in worst_end.items():
        arrival = data if insertion_free else largest.get((cell, port, capture), data)
        caps[(launch, capture)] = arrival + setup
        if insertion_free or (cell, port, capture) not in largest:
            observations.add((cell, port, launch, capture), data, True, f"{name} critical path")

    # the report names only the first launch clock of a net, so the launch clocks
    # of an endpoint reached from several come from the netlist, and its delay is
    # bounded by its largest arrival and by the cap of each pair
    unresolved = []
    for net_name, cell, port, capture in mixed:
        launches = launch_of_net(cell, port) if launch_of_net else None
        if launches is None:
            unresolved.append((net_name, cell, port, capture))
            continue
        for launch in launches - {capture}:
            bound = min(largest[(cell, port, capture)], caps.get((launch, capture), float("inf")))
            observations.add((cell, port, launch, capture), bound, False,
                             f"{name} net {net_name}, bounded")
    return unresolved


class Netlist:
    COMB_SKIP = {"WCK", "WRE", "WD", "WAD0", "WAD1", "WAD2", "WAD3"}
    RAMW_INPUT = {"WADO3": "A0", "WDO1": "A1", "WADO1": "B0", "WDO3": "B1",
                  "WADO2": "C0", "WDO0": "C1", "WADO0": "D0", "WDO2": "D1"}

    def __init__(self, path):
        self.names = defaultdict(list)
        self.driver = {}
        self.memo = {}
        try:
            design = json.loads(Path(path).read_text())
            module = next(iter(design["modules"].values()))
            self.cells = module["cells"]
            for net, value in module["netnames"].items():
                for bit in value["bits"]:
                    self.names[bit].append(net)
            for cell_name, cell in self.cells.items():
                if not {"type", "connections", "port_directions"} <= cell.keys():
                    raise CheckError(f"{path}: cell {cell_name} has no type, connections or port directions")
                for port, direction in cell["port_directions"].items():
                    if direction == "output":
                        for bit in cell["connections"].get(port, []):
                            self.driver[bit] = (cell_name, port)
        except (OSError, ValueError, KeyError, TypeError, AttributeError, StopIteration) as error:
            raise CheckError(f"{path}: not a readable routed netlist ({error})")

    def clock(self, cell, port):
        bits = self.cells[cell]["connections"].get(port, [])
        if not bits:
            return None
        names = sorted(self.names.get(bits[0], []), key=lambda name: ("$glbnet$" not in name, name))
        return clock_name("posedge " + names[0]) if names else f"net{bits[0]}"

    def source(self, cell):
        text = self.cells[cell].get("attributes", {}).get("src", "")
        files = sorted({item.split(":")[0] for item in text.split("|") if item.startswith("rtl/")})
        return " ".join(files)

    # launch points of a net: ("reg", clock, cell), ("ram", write clock, cell),
    # ("pin", "pin", cell) or ("other", type.port, cell)
    def launches(self, bit):
        stack = [bit]
        visiting = set()
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
            elif current not in visiting:
                visiting.add(current)
                stack.extend(item for item in self.upstream(current)
                             if item not in self.memo and item not in visiting)
            else:
                stack.pop()
                self.memo[current] = self.resolve(current)
        return self.memo[bit]

    def upstream(self, bit):
        if bit not in self.driver:
            return []
        cell_name, port = self.driver[bit]
        cell = self.cells[cell_name]
        kind = cell["type"]
        inputs = []
        if kind == "TRELLIS_RAMW":
            inputs = cell["connections"].get(self.RAMW_INPUT.get(port, ""), [])
        elif kind == "TRELLIS_COMB" or (kind == "MULT18X18D" and not self.mult_clocks(cell_name)):
            for name, direction in cell["port_directions"].items():
                if direction == "input" and name not in self.COMB_SKIP and not name.startswith("CLK"):
                    inputs.extend(cell["connections"].get(name, []))
        return [item for item in inputs if isinstance(item, int)]

    def mult_clocks(self, cell_name):
        return [port for port in ("CLK0", "CLK1", "CLK2", "CLK3")
                if self.cells[cell_name]["connections"].get(port)]

    def resolve(self, bit):
        if bit not in self.driver:
            return frozenset()
        cell_name, port = self.driver[bit]
        cell = self.cells[cell_name]
        kind = cell["type"]
        if kind == "TRELLIS_FF":
            return frozenset([("reg", self.clock(cell_name, "CLK"), cell_name)])
        if kind == "DP16KD":
            return frozenset([("reg", self.clock(cell_name, "CLKA" if port.startswith("DOA") else "CLKB"),
                               cell_name)])
        if kind == "IOLOGIC":
            return frozenset([("reg", self.clock(cell_name, "CLK"), cell_name)])
        if kind == "TRELLIS_IO":
            return frozenset([("pin", "pin", cell_name)])
        if kind == "EHXPLLL" and port == "LOCK":
            return frozenset([("pin", "pin", cell_name)])
        if kind == "MULT18X18D" and self.mult_clocks(cell_name):
            return frozenset(("reg", self.clock(cell_name, clock), cell_name)
                             for clock in self.mult_clocks(cell_name))
        if kind in ("TRELLIS_COMB", "TRELLIS_RAMW", "MULT18X18D"):
            result = set()
            for upstream in self.upstream(bit):
                result |= self.memo.get(upstream, frozenset())
            if kind == "TRELLIS_COMB" and cell["parameters"].get("MODE") == "DPRAM":
                result.add(("ram", self.clock(cell_name, "WCK"), cell_name))
            return frozenset(result)
        return frozenset([("other", f"{kind}.{port}", cell_name)])

    def captures(self):
        for cell_name, cell in self.cells.items():
            kind = cell["type"]
            connections = cell["connections"]
            if kind == "TRELLIS_FF":
                pins = [(port, "CLK") for port in ("DI", "M", "CE", "LSR")]
            elif kind == "TRELLIS_COMB" and cell["parameters"].get("MODE") == "DPRAM":
                pins = [(port, "WCK") for port in self.COMB_SKIP if port != "WCK"]
            elif kind == "DP16KD":
                pins = []
                for port, direction in cell["port_directions"].items():
                    match = re.match(r"(DI|AD|CE|OCE|WE|CS|RST)([AB])", port)
                    if direction == "input" and match:
                        pins.append((port, "CLK" + match.group(2)))
            elif kind == "IOLOGIC":
                pins = [(port, "CLK") for port, direction in cell["port_directions"].items()
                        if direction == "input" and port in ("TXDATA0", "TXDATA1", "TSDATA0", "CE", "LSR")]
            elif kind == "TRELLIS_IO":
                pins = [(port, None) for port in ("I", "T")]
            else:
                continue
            for port, clock_port in pins:
                bits = connections.get(port, [])
                if not bits or not isinstance(bits[0], int):
                    continue
                capture = self.clock(cell_name, clock_port) if clock_port else "pin"
                if capture is None:
                    continue
                yield cell_name, port, capture, self.launches(bits[0])


def from_netlist(netlist, name, observations):
    for cell, port, capture, launches in netlist.captures():
        for kind, launch, source in launches:
            if kind == "ram":
                if launch != capture:
                    group = observations.ram.setdefault((source, launch, capture), set())
                    group.add((cell, port))
                continue
            if launch == capture and kind != "other":
                continue
            if kind == "other":
                launch = "other:" + launch
            key = (cell, port, launch, capture)
            if key not in observations.paths:
                observations.add(key, None, True, f"{name} netlist, not timed by nextpnr")


def classify(observations, rules, netlist_names):
    mapped = defaultdict(list)
    unmapped = []
    for key, entry in observations.paths.items():
        cell, port, launch, capture = key
        label = f"{cell}:{port} {netlist_names(cell)}".strip()
        entry["label"] = label
        for rule in rules:
            if (rule["kind"] == "path" and rule["launch"] in (launch, "*")
                    and rule["capture"] in (capture, "*") and rule["regex"].search(label)):
                mapped[rule["key"]].append((key, entry))
                break
        else:
            unmapped.append((key, entry))
    ram_mapped = defaultdict(list)
    for (source, launch, capture), endpoints in observations.ram.items():
        label = f"{source} {netlist_names(source)}".strip()
        for rule in rules:
            if (rule["kind"] == "ram" and rule["launch"] in (launch, "*")
                    and rule["capture"] in (capture, "*") and rule["regex"].search(label)):
                ram_mapped[rule["key"]].append((source, launch, capture, len(endpoints)))
                break
        else:
            unmapped.append(((source, "RAM", launch, capture),
                             {"delay": None, "exact": True, "origin": f"read through LUT RAM by "
                              f"{len(endpoints)} endpoints", "label": source}))
    return mapped, ram_mapped, unmapped


def main():
    parser = argparse.ArgumentParser(description="clock crossings of routed reports against their bounds")
    parser.add_argument("reports", nargs="+", help="nextpnr --report JSON with --detailed-timing-report")
    parser.add_argument("--rows", default=FLOW / "crossings.tsv")
    parser.add_argument("--rules", default=FLOW / "crossings_map.tsv")
    parser.add_argument("--netlist", choices=("beside", "none", "require"), default="beside",
                        help="routed.json beside each report: used if present, ignored, or required")
    parser.add_argument("--routed", help="routed netlist of a single report, in place of routed.json")
    parser.add_argument("--all-rows", action="store_true",
                        help="fail on a row of a built crossing that has no path")
    args = parser.parse_args()

    failures = []
    if args.routed and len(args.reports) > 1:
        parser.error("--routed takes a single report")
    try:
        rows, rules = load_table(Path(args.rows), Path(args.rules))
    except (OSError, CheckError) as error:
        print(f"check_crossings: {error}")
        return 1

    # gather
    observations = Observations()
    sources = {}
    for path in args.reports:
        name = Path(path).parent.name if Path(path).name == "report.json" else Path(path).stem
        try:
            report = load_report(path)
            netlist = None
            routed = Path(args.routed) if args.routed else Path(path).parent / "routed.json"
            if args.routed and not routed.exists():
                raise CheckError(f"{routed}: no such routed netlist")
            if args.netlist != "none" and routed.exists():
                netlist = Netlist(routed)
            elif args.netlist == "require":
                raise CheckError(f"{path}: no routed netlist {routed}")

            def launch_of_net(cell, port, netlist=netlist):
                if netlist is None or cell not in netlist.cells:
                    return None
                bits = netlist.cells[cell]["connections"].get(port, [])
                if not bits:
                    return None
                launches = netlist.launches(bits[0])
                if any(kind == "other" for kind, _, _ in launches):
                    return None
                return {launch for kind, launch, _ in launches if kind != "ram"}

            unresolved = from_report(report, name, observations, launch_of_net)
            for net, cell, port, capture in unresolved:
                failures.append(f"{name}: endpoint {cell}:{port} ({capture}) of net {net} has "
                                "several launch clocks that the report does not name")
            if netlist:
                from_netlist(netlist, name, observations)
                sources.update((cell, netlist.source(cell)) for cell in netlist.cells)
            del report, netlist, launch_of_net
        except CheckError as error:
            failures.append(str(error))

    mapped, ram_mapped, unmapped = classify(observations, rules, lambda cell: sources.get(cell, ""))

    # one line per row
    within = over = 0
    for key, row in rows.items():
        found = mapped.get(key, [])
        rams = ram_mapped.get(key, [])
        timed = [(entry["delay"], item, entry) for item, entry in found if entry["delay"] is not None]
        untimed = [(item, entry) for item, entry in found if entry["delay"] is None]
        ram_text = ""
        if rams:
            ram_text = (f", {sum(count for *_, count in rams)} endpoints read from {len(rams)} "
                        "LUT RAM cells (crossing inside the RAM)")
        if row["bound"] == "none":
            print(f"{key:15} not bounded, {len(found)} endpoints{ram_text}: {row['reason']}")
            continue
        if not found and not rams:
            text = "no path in the report"
            if args.all_rows and row["built"] == "yes":
                failures.append(f"row {key} ({row['name']}) has no path")
                text += ", FAIL"
            print(f"{key:15} {text}, bound {row['bound']:.1f} ns")
            continue
        for item, entry in untimed[:10]:
            failures.append(f"{item[0]}:{item[1]} ({item[2]} -> {item[3]}) of row {key} "
                            "has no delay in the report")
        if len(untimed) > 10:
            failures.append(f"{len(untimed) - 10} more endpoints of row {key} have no delay in the report")
        row_over = [(delay, item, entry) for delay, item, entry in timed if delay > row["bound"]]
        over += len(row_over)
        within += len(timed) - len(row_over)
        for delay, item, entry in sorted(row_over, key=lambda value: -value[0])[:10]:
            kind = "" if entry["exact"] else " (bound of several launch clocks)"
            failures.append(f"{item[0]}:{item[1]} ({item[2]} -> {item[3]}) {delay:.2f} ns over "
                            f"{row['bound']:.1f} ns of row {key}{kind}, {entry['origin']}")
        if len(row_over) > 10:
            failures.append(f"{len(row_over) - 10} more endpoints over the bound of row {key}")
        if timed:
            delay, item, entry = max(timed, key=lambda value: value[0])
            verdict = "OVER" if delay > row["bound"] else "within"
            exact = "" if entry["exact"] else " (bound)"
            print(f"{key:15} {delay:6.2f} ns{exact}, bound {row['bound']:.1f} ns, {verdict}, "
                  f"{len(timed)} endpoints{ram_text}, worst {item[0]}:{item[1]} ({item[2]} -> {item[3]}) "
                  f"in {entry['origin'].split()[0]}")
        else:
            print(f"{key:15} no timed path, bound {row['bound']:.1f} ns{ram_text}")

    # the rest
    for item, entry in sorted(unmapped, key=lambda value: value[0])[:40]:
        delay = "not timed" if entry["delay"] is None else f"{entry['delay']:.2f} ns"
        print(f"unmapped: {entry['label']} {item[2]} -> {item[3]}, {delay}, {entry['origin']}")
    if len(unmapped) > 40:
        print(f"unmapped: {len(unmapped) - 40} more")
    for failure in failures:
        print(f"FAIL: {failure}")
    print(f"{within} crossings within bound, {over} over, {len(unmapped)} unmapped")
    return 1 if failures or unmapped or over else 0


if __name__ == "__main__":
    sys.exit(main())
