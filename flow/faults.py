import json
import re


class FaultError(Exception):
    pass


def find_line(lines, text, occurrence=1):
    hits = [index for index, line in enumerate(lines) if line.strip() == text.strip()]
    if len(hits) < occurrence:
        raise FaultError(f"line not found: {text.strip()}")
    return hits[occurrence - 1]


# constraint operators, each one covered by check_lpf
def halve_frequency(lines, index, **_):
    match = re.search(r"([0-9]+(?:\.[0-9]+)?) MHz", lines[index])
    if not lines[index].startswith("FREQUENCY") or not match:
        raise FaultError("not a FREQUENCY line")
    value = float(match.group(1)) / 2
    lines[index] = lines[index].replace(match.group(0), f"{value:g} MHz")


def swap_sites(lines, index, **_):
    pattern = r'SITE "([^"]+)"'
    first = re.search(pattern, lines[index])
    later = [k for k in range(index + 1, len(lines)) if re.search(pattern, lines[k])]
    if not first or not later:
        raise FaultError("no pair of LOCATE lines")
    second = re.search(pattern, lines[later[0]])
    lines[index] = lines[index].replace(first.group(0), second.group(0))
    lines[later[0]] = lines[later[0]].replace(second.group(0), first.group(0))


def change_io_type(lines, index, **_):
    swap = {"IO_TYPE=LVCMOS33": "IO_TYPE=LVCMOS25", "IO_TYPE=LVCMOS25": "IO_TYPE=LVCMOS33"}
    for old, new in swap.items():
        if old in lines[index]:
            lines[index] = lines[index].replace(old, new)
            return
    raise FaultError("no IO_TYPE on the line")


def delete_line(lines, index, **_):
    del lines[index]


def move_to_other_bank(lines, index, iodb=None, **_):
    match = re.search(r'SITE "([^"]+)"', lines[index])
    if not match or iodb is None:
        raise FaultError("not a LOCATE line")
    data = json.load(open(iodb))
    meta = {(m["row"], m["col"], m["pio"]): m["bank"] for m in data["pio_metadata"]}
    package = data["packages"]["CABGA554"]
    bank_of = {site: meta.get((p["row"], p["col"], p["pio"])) for site, p in package.items()}
    used = set(re.findall(r'SITE "([^"]+)"', "\n".join(lines)))
    home = bank_of[match.group(1)]
    spare = sorted(site for site, bank in bank_of.items()
                   if bank is not None and bank != home and bank != 8 and site not in used)
    if not spare:
        raise FaultError("no free site in another bank")
    lines[index] = lines[index].replace(match.group(0), f'SITE "{spare[0]}"')


# rtl operators
def invert_condition(lines, index, **_):
    line = lines[index]
    match = re.search(r"\bif\s*\(", line)
    if not match:
        ternary = re.search(r"=\s*([^=?;]+?)\s*\?", line)
        if not ternary:
            raise FaultError("no if or conditional operator on the line")
        lines[index] = line[:ternary.start(1)] + "!(" + ternary.group(1) + ")" + line[ternary.end(1):]
        return
    start = match.end()
    depth = 1
    for position in range(start, len(line)):
        depth += {"(": 1, ")": -1}.get(line[position], 0)
        if depth == 0:
            lines[index] = line[:start] + "!(" + line[start:position] + ")" + line[position:]
            return
    raise FaultError("condition spans lines")


def swap_operands(lines, index, **_):
    line = lines[index]
    match = re.search(r"([A-Za-z_][\w\[\]\.]*)\s*(<=|>=|<|>|-|==|!=)\s*([A-Za-z_0-9'][\w\[\]\.']*)",
                      line.split("<=", 1)[1] if "<=" in line and "if" not in line else line)
    if not match:
        raise FaultError("no binary operator")
    swapped = f"{match.group(3)} {match.group(2)} {match.group(1)}"
    if swapped == match.group(0):
        raise FaultError("operands equal")
    lines[index] = line.replace(match.group(0), swapped, 1)


def off_by_one(lines, index, **_):
    line = lines[index]
    match = re.search(r"(\d+'[dh])?([0-9A-Fa-f]+)\b", line)
    for match in re.finditer(r"\b(\d+'d)?(\d+)\b", line):
        if match.group(0).isdigit() and line[max(0, match.start() - 1)] in "[_":
            continue
        value = int(match.group(2)) + 1
        lines[index] = line[:match.start()] + (match.group(1) or "") + str(value) + line[match.end():]
        return
    raise FaultError("no constant")


def drop_reset_term(lines, index, **_):
    line = lines[index]
    match = re.search(r"([\w\[\]]+)\s*\|\s*", line)
    if not match:
        raise FaultError("no or-term")
    lines[index] = line.replace(match.group(0), "", 1)


OPERATORS = {
    "halve_frequency": halve_frequency,
    "swap_sites": swap_sites,
    "change_io_type": change_io_type,
    "delete_line": delete_line,
    "move_to_other_bank": move_to_other_bank,
    "invert_condition": invert_condition,
    "swap_operands": swap_operands,
    "off_by_one": off_by_one,
    "drop_reset_term": drop_reset_term,
}

LPF_OPERATORS = ["halve_frequency", "swap_sites", "change_io_type", "delete_line",
                 "move_to_other_bank"]
RTL_OPERATORS = ["invert_condition", "swap_operands", "off_by_one", "drop_reset_term"]


def apply(path, operator, text, occurrence=1, iodb=None):
    lines = open(path, encoding="utf-8").read().split("\n")
    index = find_line(lines, text, occurrence)
    before = list(lines)
    OPERATORS[operator](lines, index, iodb=iodb)
    if lines == before:
        raise FaultError("fault changed nothing")
    with open(path, "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines))
