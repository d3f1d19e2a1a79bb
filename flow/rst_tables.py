import re


def grid_tables(path):
    """Return every grid table of an rst file as (header, rows) with stripped cells."""
    tables = []
    lines = open(path, encoding="utf-8").read().splitlines()
    i = 0
    while i < len(lines):
        if not lines[i].startswith("+-"):
            i += 1
            continue
        block = []
        while i < len(lines) and lines[i][:1] in ("+", "|"):
            block.append(lines[i])
            i += 1
        border = block[0]
        cuts = [k for k, ch in enumerate(border) if ch == "+"]
        header = None
        rows = []
        record = None
        for line in block[1:]:
            if line.startswith("+"):
                if record is not None:
                    cells = [" ".join(part).strip() for part in record]
                    if line.startswith("+="):
                        header = cells
                    else:
                        rows.append(cells)
                record = None
                continue
            if [k for k, ch in enumerate(line) if ch == "|"] != cuts:
                raise ValueError(f"{path}: malformed table line: {line}")
            parts = [line[a + 1:b] for a, b in zip(cuts, cuts[1:])]
            if record is None:
                record = [[] for _ in parts]
            for slot, part in zip(record, parts):
                slot.append(part.strip())
        tables.append((header, rows))
    return tables


def table_with(path, columns):
    for header, rows in grid_tables(path):
        if header == columns:
            return rows
    raise ValueError(f"{path}: no table with columns {', '.join(columns)}")


PIN_COLUMNS = ["Signal", "Site", "Bank", "VCCIO", "IO_TYPE", "Direction"]
CLOCK_COLUMNS = ["Clock", "Source", "MHz", "Constraint", "Settings"]


def settings(text):
    found = dict(re.findall(r"([A-Z_]+)=([0-9.]+)", text))
    return {key: float(value) for key, value in found.items()}
