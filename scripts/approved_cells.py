#!/usr/bin/env python3
# Approved cell list

import argparse
import gzip
import os
import re
import sys
from pathlib import Path

# Flavours by the suffix of the cell name
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}

# SRAM-Vt cells are left out. They are the slowest flavour in the kit (INVx2
# at SS is about 20% slower than RVT and 50% slower than LVT), the block is
# bound by its 937 ps clock rather than by leakage, and leaving them out keeps
# the sign-off libraries to three flavours at each corner.
USED_FLAVOURS = ("LVT", "RVT", "SLVT")

COMPOUND_INPUT_LIMIT = 6


def open_liberty(path):
    if path.suffix == ".gz":
        return gzip.open(path, "rt")
    return open(path)


def read_cells(path):
    """Return {cell: {inputs, functions, kind}} from one Liberty file."""
    cells = {}
    depth = 0
    cell = None
    pin = None
    pin_depth = None
    with open_liberty(path) as stream:
        for line in stream:
            text = line.split("/*")[0]
            group = re.match(r"\s*(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{", text)
            if group:
                kind, name = group.group(1), group.group(2).strip()
                if kind == "cell" and depth == 1:
                    cell = {"inputs": 0, "functions": [], "kind": "logic"}
                    cells[name] = cell
                elif cell is not None and depth == 2:
                    if kind == "pin":
                        pin = {"direction": None, "function": None}
                        pin_depth = depth
                    elif kind == "ff":
                        cell["kind"] = "flop"
                    elif kind == "latch" and cell["kind"] != "clock gate":
                        cell["kind"] = "latch"
            elif cell is not None and (depth == 2 or (pin is not None and depth == pin_depth + 1)):
                attribute = re.match(r"\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", text)
                if attribute:
                    key, value = attribute.group(1), attribute.group(2).strip()
                    if key == "clock_gating_integrated_cell" and depth == 2:
                        cell["kind"] = "clock gate"
                    elif pin is not None and depth == pin_depth + 1:
                        pin[key] = value
            depth += text.count("{") - text.count("}")
            if pin is not None and depth <= pin_depth:
                if pin.get("direction") == "input":
                    cell["inputs"] += 1
                if pin.get("direction") == "output" and pin.get("function"):
                    cell["functions"].append(pin["function"])
                pin = None
            if depth <= 1:
                cell = None
    return cells


def flavour_of(name):
    suffix = name.rsplit("_", 1)[-1]
    return FLAVOURS.get(suffix)


def drive_of(name):
    base = name.split("_ASAP7")[0]
    match = re.search(r"x(\d*(?:p\d+)?)([A-Za-z]*)$", base)
    if not match or not match.group(1):
        return None
    return match.group(1)


def is_compound(functions):
    for function in functions:
        has_and = "*" in function or "&" in function
        has_or = "+" in function or "|" in function
        if has_and and has_or:
            return True
    return False


def judge(name, cell, multibit):
    """Return the reason a cell is banned, or None."""
    flavour = flavour_of(name)
    drive = drive_of(name)
    if flavour not in USED_FLAVOURS:
        return f"{flavour} flavour not used"
    if multibit:
        return "multi-bit flop with a placeholder view and no layout in the kit"
    if drive is not None and "p" in drive:
        return f"fractional drive x{drive}"
    if is_compound(cell["functions"]) and cell["inputs"] > COMPOUND_INPUT_LIMIT:
        return f"compound gate with {cell['inputs']} inputs"
    if flavour == "SLVT" and cell["kind"] in ("flop", "latch", "clock gate"):
        return f"SLVT {cell['kind']}"
    return None


def physical_cells(lef_dir):
    """Filler, decap and tap masters by LEF class, in the used flavours."""
    names = set()
    for path in sorted(lef_dir.glob("asap7sc7p5t_28_*_1x_*.lef")):
        master = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and words[:2] == ["CLASS", "CORE"] and len(words) > 2:
                if words[2] in ("SPACER", "WELLTAP") and flavour_of(master) in USED_FLAVOURS:
                    names.add(master)
    return names


def main():
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib-dir", type=Path, default=platform / "lib" / "NLDM")
    parser.add_argument("--lef-dir", type=Path, default=platform / "lef")
    parser.add_argument("--macro", action="append", default=[])
    parser.add_argument("--out", type=Path, default=Path("build/cells"))
    args = parser.parse_args()

    # Read the typical Liberty file of each family and flavour
    libraries = sorted(p for p in args.lib_dir.iterdir() if p.name.startswith("asap7sc7p5t_"))
    typical = [p for p in libraries if "_TT_" in p.name]
    if not typical:
        sys.exit(f"approved_cells: no Liberty files in {args.lib_dir}")
    cells = {}
    multibit = set()
    for path in typical:
        print(f"approved_cells: reading {path.name}")
        for name, cell in read_cells(path).items():
            cells[name] = cell
            if "FAKE" in path.name:
                multibit.add(name)

    # Check that the other corners hold no cell of their own
    for path in libraries:
        if path in typical:
            continue
        with open_liberty(path) as stream:
            names = re.findall(r"^\s*cell\s*\(\s*\"?(\w+)", stream.read(), re.M)
        missing = sorted(set(names) - set(cells))
        if missing:
            sys.exit(f"approved_cells: {path.name} has cells without a typical view: {' '.join(missing)}")

    # Sort into approved and banned
    approved = []
    banned = []
    rows = []
    for name in sorted(cells):
        cell = cells[name]
        reason = judge(name, cell, name in multibit)
        verdict = "banned" if reason else "approved"
        (banned if reason else approved).append(name)
        rows.append((name, flavour_of(name) or "-", cell["kind"], str(cell["inputs"]), verdict, reason or ""))

    # Add the macros and the physical cells
    for name in args.macro:
        approved.append(name)
        rows.append((name, "-", "macro", "-", "approved", ""))
    physical = sorted(physical_cells(args.lef_dir))
    if not physical:
        sys.exit(f"approved_cells: no filler, decap or tap cells in {args.lef_dir}")

    # Write the lists
    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "approved.txt").write_text("\n".join(approved) + "\n")
    (args.out / "dont_use.txt").write_text("\n".join(banned) + "\n")
    (args.out / "physical.txt").write_text("\n".join(physical) + "\n")
    with open(args.out / "cells.tsv", "w") as table:
        table.write("cell\tflavour\tkind\tinputs\tverdict\treason\n")
        for row in rows:
            table.write("\t".join(row) + "\n")

    # Report the counts
    by_reason = {}
    for row in rows:
        if row[4] == "banned":
            key = re.sub(r"x\d*p\d+", "x(fraction)", row[5])
            key = re.sub(r"\d+ inputs", "more than six inputs", key)
            by_reason[key] = by_reason.get(key, 0) + 1
    print(f"approved_cells: {len(approved)} approved, {len(banned)} banned, {len(physical)} physical")
    for reason, count in sorted(by_reason.items()):
        print(f"approved_cells:   {count:4d} {reason}")
    print(f"approved_cells: wrote {args.out}/approved.txt, dont_use.txt, physical.txt, cells.tsv")


if __name__ == "__main__":
    main()
