#!/usr/bin/env python3
# Netlist cell check

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

SLVT_LIMIT_PCT = 28.0

KEYWORDS = {
    "module", "endmodule", "input", "output", "inout", "wire", "reg", "logic",
    "assign", "supply0", "supply1", "parameter", "localparam", "tri", "wand", "wor",
}


def verilog_instances(text):
    """Return (masters of leaf instances, modules defined in the file)."""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    defined = set(re.findall(r"\bmodule\s+(\\\S+|\w+)", text))
    masters = []
    for statement in text.split(";"):
        match = re.match(r"\s*(\\\S+|[A-Za-z_]\w*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(", statement, re.S)
        if not match or match.group(1) in KEYWORDS:
            continue
        masters.append(match.group(1))
    return [m for m in masters if m not in defined], defined


def cell_class(master):
    if master.startswith(("SDF", "DFF")):
        return "flops"
    if master.startswith(("DHL", "DLL")):
        return "latches"
    if master.startswith("ICG"):
        return "clock gates"
    if master.startswith(("BUF", "INV", "CKINV", "HB")):
        return "buffers and inverters"
    if master.startswith("TIE"):
        return "tie cells"
    if master.startswith("fakeram"):
        return "macros"
    return "logic"


def def_instances(text):
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        return None
    return re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(1), re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--cells", type=Path, default=Path("build/cells"))
    args = parser.parse_args()

    # Read the lists
    approved_path = args.cells / "approved.txt"
    physical_path = args.cells / "physical.txt"
    for path in (approved_path, physical_path, args.netlist):
        if not path.is_file():
            print(f"check_cells: FAIL, {path} is missing")
            return 1
    approved = set(approved_path.read_text().split())
    physical = set(physical_path.read_text().split())

    # Collect the masters of every instance
    print(f"check_cells: reading {args.netlist}")
    text = args.netlist.read_text()
    if args.netlist.suffix == ".def":
        masters = def_instances(text)
        if masters is None:
            print("check_cells: FAIL, no COMPONENTS section")
            return 1
    else:
        masters, _ = verilog_instances(text)
    if not masters:
        print("check_cells: FAIL, the netlist has no instances")
        return 1
    counts = Counter(masters)

    # Judge each master
    logic = {m: n for m, n in counts.items() if m not in physical}
    unknown = {m: n for m, n in logic.items() if m not in approved}
    for master, number in sorted(unknown.items()):
        print(f"check_cells: not approved: {master} ({number} instances)")

    # Count the instances by class
    classes = Counter()
    for master, number in logic.items():
        classes[cell_class(master)] += number
    for name in ("flops", "latches", "clock gates", "logic", "buffers and inverters", "tie cells", "macros"):
        print(f"check_cells: {classes[name]:7d} {name}")

    # Report the SLVT share of the logic instances
    total = sum(logic.values())
    slvt = sum(n for m, n in logic.items() if m.endswith("_SL"))
    share = 100.0 * slvt / total if total else 0.0
    print(f"check_cells: {total} instances, {sum(counts.values()) - total} filler, decap and tap")
    print(f"check_cells: SLVT {slvt} of {total} instances, {share:.1f}% (limit {SLVT_LIMIT_PCT:.0f}%)")

    failed = False
    if unknown:
        print(f"check_cells: FAIL, {sum(unknown.values())} instances of {len(unknown)} masters are not approved")
        failed = True
    if share > SLVT_LIMIT_PCT:
        print("check_cells: FAIL, SLVT share over the limit")
        failed = True
    if not failed:
        print("check_cells: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
