#!/usr/bin/env python3
# SRAM derate basis from the ASAP7 corners

import gzip
import math
import os
import re
import statistics
import sys

# Libraries as the platform configuration names them
FAMILIES = {
    "INVBUF": "220122",
    "SIMPLE": "211120",
    "AO": "211120",
    "OA": "211120",
    "SEQ": "220123",
}
THRESHOLDS = {"LVT": "L", "RVT": "R", "SLVT": "SL", "SRAM": "SRAM"}
CORNERS = ("TT", "SS", "FF")

LOGIC_CELLS = {
    "INVBUF": ["INVx1", "INVx2", "INVx4", "INVx8", "BUFx2", "BUFx4", "BUFx8"],
    "SIMPLE": ["NAND2xp5", "NAND2x1", "NAND3xp33", "NOR2xp33", "NOR2x1", "NOR3xp33",
               "AND2x2", "OR2x2", "XOR2xp5", "XNOR2xp5"],
    "AO": ["AOI21xp5", "AOI22xp5", "AO21x1", "AO22x1"],
    "OA": ["OAI21xp5", "OAI22xp5", "OA21x2", "OA22x2"],
}
FLOP_CELLS = ["DFFHQNx1"]

# Table points that the design sees (ps, fF)
SLEW_RANGE = (10.0, 80.0)
LOAD_RANGE = (1.0, 20.0)

# The macro periphery is taken as LVT, with the same on-chip variation as every other cell.
PERIPHERY = "LVT"
LATE_VARIATION = 1.05
EARLY_VARIATION = 0.95

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def fail(message):
    sys.exit(f"derate_basis: FAIL: {message}")


def library_path(directory, family, threshold, corner):
    suffix = ".lib" if family == "SEQ" else ".lib.gz"
    name = f"asap7sc7p5t_{family}_{threshold}_{corner}_nldm_{FAMILIES[family]}{suffix}"
    path = os.path.join(directory, name)
    if not os.path.isfile(path):
        fail(f"missing library {path}")
    return path


def read_library(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return text.replace("\\\n", " ")


def cell_body(text, cell, library):
    match = re.search(r"\bcell\s*\(\s*\"?" + re.escape(cell) + r"\"?\s*\)\s*\{", text)
    if not match:
        fail(f"cell {cell} not in the {library} library")
    depth = 1
    position = match.end()
    while depth:
        brace = re.compile(r"[{}]").search(text, position)
        if not brace:
            fail(f"unbalanced braces in cell {cell} of the {library} library")
        depth += 1 if brace.group() == "{" else -1
        position = brace.end()
    return text[match.end():position - 1]


def parse_groups(tokens, index=0):
    # Each group is (name, arguments, attributes, subgroups)
    attributes = {}
    groups = []
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            return attributes, groups, index + 1
        if tokens[index + 1] == ":":
            attributes[token] = tokens[index + 2].strip('"')
            index += 4 if tokens[index + 3] == ";" else 3
            continue
        if tokens[index + 1] != "(":
            fail(f"unexpected Liberty token {token!r}")
        close = tokens.index(")", index)
        arguments = [t.strip('"') for t in tokens[index + 2:close] if t != ","]
        if close + 1 < len(tokens) and tokens[close + 1] == "{":
            inner, subgroups, index = parse_groups(tokens, close + 2)
            groups.append((token, arguments, inner, subgroups))
        else:
            attributes[token] = arguments
            index = close + 2 if close + 1 < len(tokens) and tokens[close + 1] == ";" else close + 1
    return attributes, groups, index


def numbers(text):
    return [float(value) for value in re.split(r"[\s,]+", text.strip()) if value]


def tables(body, arc_types):
    # Delay and transition tables keyed by pin, related pin, arc, sense, condition and table name
    _, groups, _ = parse_groups(TOKEN.findall(body))
    found = {}
    for name, arguments, _, subgroups in groups:
        if name != "pin":
            continue
        for timing_name, _, timing, tables_in in subgroups:
            if timing_name != "timing":
                continue
            arc = timing.get("timing_type", "combinational")
            if arc not in arc_types:
                continue
            sense = timing.get("timing_sense", "")
            when = timing.get("when", "")
            for table_name, _, table, _ in tables_in:
                if table_name not in ("cell_rise", "cell_fall", "rise_transition", "fall_transition"):
                    continue
                for field in ("index_1", "index_2", "values"):
                    if field not in table:
                        fail(f"{table_name} of {arguments[0]} lacks {field}")
                slews = numbers(table["index_1"][0])
                loads = numbers(table["index_2"][0])
                rows = [numbers(row) for row in table["values"]]
                if len(rows) != len(slews) or any(len(row) != len(loads) for row in rows):
                    fail(f"{table_name} of {arguments[0]} has a malformed table")
                key = (arguments[0], timing.get("related_pin", ""), arc, sense, when, table_name)
                found[key] = (slews, loads, rows)
    return found


def ratios(typical, other, label):
    # Ratio at every table point inside the design's range. An arc found only at the other corner
    # is skipped, because some FF libraries carry a default arc beside the conditional ones.
    result = {"delay": [], "transition": []}
    for key, (slews, loads, rows) in typical.items():
        if key not in other:
            fail(f"{label}: arc {key} has no match at the other corner")
        other_slews, other_loads, other_rows = other[key]
        if other_slews != slews or other_loads != loads:
            fail(f"{label}: arc {key} has different indices at the two corners")
        kind = "delay" if key[-1].startswith("cell_") else "transition"
        for i, slew in enumerate(slews):
            if not SLEW_RANGE[0] <= slew <= SLEW_RANGE[1]:
                continue
            for j, load in enumerate(loads):
                if not LOAD_RANGE[0] <= load <= LOAD_RANGE[1]:
                    continue
                if rows[i][j] <= 0:
                    fail(f"{label}: arc {key} has a value of {rows[i][j]} at TT")
                result[kind].append((other_rows[i][j] / rows[i][j], label))
    if not result["delay"]:
        fail(f"{label}: no table point inside the slew and load range")
    return result


def summary(points):
    values = sorted(value for value, _ in points)
    return values[0], statistics.median(values), values[-1]


def main():
    platform = os.environ.get("PLATFORM_DIR")
    if not platform:
        home = os.environ.get("FLOW_HOME")
        if not home:
            fail("neither PLATFORM_DIR nor FLOW_HOME is set")
        platform = os.path.join(home, "platforms", "asap7")
    directory = os.path.join(platform, "lib", "NLDM")
    if not os.path.isdir(directory):
        fail(f"no Liberty directory at {directory}")
    print(f"derate_basis: reading {directory}")
    print(f"derate_basis: slew {SLEW_RANGE[0]:g} to {SLEW_RANGE[1]:g} ps, load {LOAD_RANGE[0]:g} to {LOAD_RANGE[1]:g} fF")

    # Collect ratios per threshold and group
    rows = []
    for threshold, tag in THRESHOLDS.items():
        jobs = [(family, cells, {"combinational"}, "logic") for family, cells in LOGIC_CELLS.items()]
        if threshold != "SRAM":
            jobs.append(("SEQ", FLOP_CELLS, {"rising_edge"}, "clock to Q"))
        collected = {}
        for family, cells, arc_types, group in jobs:
            texts = {corner: read_library(library_path(directory, family, threshold, corner)) for corner in CORNERS}
            print(f"derate_basis: {threshold} {family} {len(cells)} cells")
            for cell in cells:
                name = f"{cell}_ASAP7_75t_{tag}"
                corner_tables = {corner: tables(cell_body(texts[corner], name, family), arc_types) for corner in CORNERS}
                if not corner_tables["TT"]:
                    fail(f"{name} has no {'/'.join(sorted(arc_types))} table")
                for corner in ("SS", "FF"):
                    found = ratios(corner_tables["TT"], corner_tables[corner], name)
                    for kind, points in found.items():
                        label = group if kind == "delay" else "transition"
                        collected.setdefault((label, corner), []).extend(points)
        for label in ("logic", "clock to Q", "transition"):
            if (label, "SS") not in collected:
                continue
            slow = collected[(label, "SS")]
            fast = collected[(label, "FF")]
            worst_slow = max(slow)[1]
            worst_fast = min(fast)[1]
            rows.append((threshold, label, len(slow), summary(slow), summary(fast), worst_slow, worst_fast))

    # Print the table
    print()
    print(f"{'Vt':5} {'arcs':11} {'points':>6}   {'SS/TT min  med   max':22}  {'FF/TT min  med   max':22}  slowest, fastest")
    for threshold, label, count, slow, fast, worst_slow, worst_fast in rows:
        print(f"{threshold:5} {label:11} {count:6d}   "
              f"{slow[0]:7.3f} {slow[1]:5.3f} {slow[2]:5.3f}    "
              f"{fast[0]:7.3f} {fast[1]:5.3f} {fast[2]:5.3f}    "
              f"{worst_slow.split('_')[0]}, {worst_fast.split('_')[0]}")

    # Derive the macro derates from the periphery's extremes
    slowest = max(row[3][2] for row in rows if row[0] == PERIPHERY and row[1] != "transition")
    fastest = min(row[4][0] for row in rows if row[0] == PERIPHERY and row[1] != "transition")
    late = math.ceil(slowest * LATE_VARIATION * 100 - 1e-9) / 100
    early = math.floor(fastest * EARLY_VARIATION * 100 + 1e-9) / 100
    print()
    print(f"derate_basis: {PERIPHERY} delay SS/TT at most {slowest:.3f}, times {LATE_VARIATION} is {slowest * LATE_VARIATION:.3f}, late derate {late:.2f}")
    print(f"derate_basis: {PERIPHERY} delay FF/TT at least {fastest:.3f}, times {EARLY_VARIATION} is {fastest * EARLY_VARIATION:.3f}, early derate {early:.2f}")
    print("derate_basis: done")


if __name__ == "__main__":
    main()
