#!/usr/bin/env python3
# Integration constraints of mfe

import argparse
import re
import subprocess
import sys
import textwrap
from pathlib import Path

CORNERS = {
    "SS": ("slow", "0.63 V 100 C"),
    "TT": ("typical", "0.7 V 25 C"),
    "FF": ("fast", "0.77 V 0 C"),
}

MEASURE = r"""
set view_corner {view_corner}
set netlist {netlist}
set sdc_file {sdc}
set ::clock_tree_built 1
source flow/load.tcl
foreach library [get_libs *] {{
  puts "integration_sdc: library [get_property $library filename]"
}}
puts "integration_sdc: reading {spef}"
read_spef {spef}

# Count the loaded drivers that the parasitics leave out
# Outputs that drive nothing, such as the tree's dummy loads and unused
# macro outputs, have no net in the SPEF and are skipped.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
set missing 0
foreach line [split $report \n] {{
  if {{![regexp {{^ (\S+)$}} $line -> name]}} {{
    continue
  }}
  set driver [get_pins -quiet $name]
  if {{$driver eq ""}} {{
    set driver [get_ports $name]
  }}
  set net [get_nets -quiet -of_objects $driver]
  if {{$net eq "" || $net eq "NULL"}} {{
    continue
  }}
  if {{[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1}} {{
    puts "integration_sdc: no parasitics on [get_full_name $net]"
    incr missing
  }}
}}
puts "integration_sdc: $missing loaded drivers without parasitics"

foreach clock {{{clocks}}} {{
  puts "integration_sdc: mean $clock [format %.3f [mean_clock_arrival $clock]]"
}}
puts "integration_sdc: measured"
"""

READ = """\
foreach library {{{libraries}}} {{
  read_liberty $library
}}
read_verilog {netlist}
link_design mfe
puts "integration_sdc: reading {sdc}"
read_sdc {sdc}
puts "integration_sdc: read {sdc}"
"""

DELAY = re.compile(r"^(set_input_delay|set_output_delay) \{\*\}\$(\w+) (-max|-min) (-?[0-9.]+) (.*)$")
MEAN = re.compile(r"^set (\w+) \[at_mean_arrival (\w+)\]$")
PROBLEM = re.compile(r"^(\[?WARNING|Warning|\[?ERROR|Error)")


def fail(text):
    sys.exit(f"integration_sdc: FAIL {text}")


def run(command, log):
    with open(log, "w") as stream:
        status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT).returncode
    text = Path(log).read_text()
    if status:
        fail(f"{' '.join(command)} exited with {status}, see {log}")
    return text


def problems(text, start, end, log):
    if start not in text or end not in text:
        fail(f"the run stopped between '{start}' and '{end}', see {log}")
    found = [line for line in text.split(start, 1)[1].split(end, 1)[0].splitlines() if PROBLEM.match(line)]
    for line in found:
        print(f"integration_sdc: {line}")
    return found


def main():
    parser = argparse.ArgumentParser(description="Write a mode's constraints for one corner, with that corner's mean clock arrival in place of at_mean_arrival.")
    parser.add_argument("--sdc", type=Path, required=True, help="mode constraints, e.g. constraints/mfe_func.sdc")
    parser.add_argument("--corner", choices=sorted(CORNERS), required=True, help="corner to measure and read back at")
    parser.add_argument("--netlist", type=Path, required=True, help="routed netlist")
    parser.add_argument("--spef", type=Path, required=True, help="its parasitics at the corner")
    parser.add_argument("--out", type=Path, required=True, help="integration constraints to write")
    args = parser.parse_args()
    corner = args.corner
    view_corner, conditions = CORNERS[corner]
    work = args.out.with_suffix("")
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.unlink(missing_ok=True)
    for path in (args.sdc, args.netlist, args.spef):
        if not path.is_file():
            fail(f"no file {path}")

    # Find the clocks whose mean arrival the mode uses
    lines = args.sdc.read_text().splitlines()
    clocks = {}
    for line in lines:
        match = MEAN.match(line)
        if match:
            clocks[match.group(1)] = match.group(2)
    if not clocks:
        fail(f"{args.sdc} uses no at_mean_arrival")

    # Measure the mean arrivals with only this corner's libraries loaded
    # Each corner gets a session of its own, as each Liberty view does,
    # because a session with several corners can time the fast one with slow
    # delays.
    print(f"integration_sdc: measuring the mean arrival of {' '.join(clocks.values())} at {corner} on {args.netlist} with {args.spef}")
    script = Path(f"{work}_measure.tcl")
    script.write_text(MEASURE.format(view_corner=view_corner, netlist=args.netlist, sdc=args.sdc,
                                     spef=args.spef, clocks=" ".join(clocks.values())))
    log = f"{work}_measure.log"
    text = run(["openroad", "-exit", "-no_init", str(script)], log)

    # Check that the session read this corner's cells and nothing else
    libraries = re.findall(r"^integration_sdc: library (\S+)$", text, re.M)
    cells = [library for library in libraries if Path(library).name.startswith("asap7sc7p5t_")]
    if not cells:
        fail(f"no standard-cell library in {log}")
    for library in cells:
        if f"_{corner}_" not in Path(library).name:
            fail(f"the {corner} session read {library}")
    print(f"integration_sdc: {len(cells)} standard-cell libraries of {corner} and {len(libraries) - len(cells)} macro libraries")

    # Check that the parasitics read cleanly and cover every driver
    if problems(text, f"integration_sdc: reading {args.spef}", "integration_sdc: measured", log):
        fail(f"{args.spef} does not read cleanly at {corner}, see {log}")
    counts = re.findall(r"^integration_sdc: (\d+) loaded drivers without parasitics$", text, re.M)
    if len(counts) != 1:
        fail(f"no annotation count in {log}")
    if int(counts[0]):
        fail(f"{counts[0]} loaded drivers without parasitics in {args.spef}, see {log}")

    means = dict(re.findall(r"^integration_sdc: mean (\w+) ([-0-9.]+)$", text, re.M))
    for clock in clocks.values():
        if clock not in means:
            fail(f"no mean arrival of {clock} in {log}")
        if float(means[clock]) <= 0:
            fail(f"the mean arrival of {clock} at {corner} is {means[clock]} ps, so the clock has no built tree")
        print(f"integration_sdc: mean arrival of {clock} at {corner} is {float(means[clock]):.1f} ps")

    # Replace each use of the mean by its figure
    figures = ", ".join(f"{clock} {float(means[clock]):.1f} ps" for clock in clocks.values())
    title = re.sub(r"( \([^)]*\))?$", rf" at {corner}\1", lines[0], count=1)
    written = [title, f"# Generated by scripts/integration_sdc.py from {args.sdc}"]
    for line in lines[1:]:
        if line == "source /opt/signoff/sdc.tcl":
            note = (f"Each port delay below is the mode's budget moved by the mean clock arrival at the registers "
                    f"of the routed layout at {corner} ({conditions}), with its extracted parasitics: {figures}. "
                    "An input delay adds the mean and an output delay subtracts it. "
                    f"The figures hold at {corner} only, so time every other corner with its own file.")
            written += ["# " + part for part in textwrap.wrap(note, 74)]
            written.append(f"set_propagated_clock [get_clocks {{{' '.join(clocks.values())}}}]")
            continue
        if MEAN.match(line):
            continue
        match = DELAY.match(line)
        if match and match.group(2) in clocks:
            command, name, side, delay, rest = match.groups()
            clock = clocks[name]
            sign = 1 if command == "set_input_delay" else -1
            moved = float(delay) + sign * float(means[clock])
            written.append(f"{command} -clock {clock} {side} {moved:.1f} {rest}")
            continue
        if any(re.search(rf"\${name}\b", line) for name in clocks) or "at_mean_arrival" in line or "/opt/signoff" in line:
            fail(f"cannot rewrite '{line}'")
        written.append(line)
    draft = Path(f"{work}_draft.sdc")
    draft.write_text("\n".join(written) + "\n")
    print(f"integration_sdc: wrote {draft}")

    # Read it back in OpenSTA with the same libraries, where any warning fails
    # The file takes its name only once it reads cleanly, so that make never
    # sees a failed file as built.
    script = Path(f"{work}_read.tcl")
    script.write_text(READ.format(libraries=" ".join(libraries), netlist=args.netlist, sdc=draft))
    log = f"{work}_read.log"
    text = run(["sta", "-no_init", "-no_splash", "-exit", str(script)], log)
    if problems(text, f"integration_sdc: reading {draft}", f"integration_sdc: read {draft}", log):
        fail(f"{draft} does not read cleanly at {corner}")
    draft.rename(args.out)
    print(f"integration_sdc: {args.out} reads cleanly at {corner} with {args.netlist}")


if __name__ == "__main__":
    main()
