#!/usr/bin/env python3
# Scan shift simulation

import argparse
import gzip
import json
import os
import random
import re
import subprocess
import sys
import time
from pathlib import Path

SCAN_IN = "scan_in"
SCAN_OUT = "scan_out"
SCAN_DATA_PIN = "SI"
SCAN_ENABLE_PIN = "SE"
EXTRA_CYCLES = 64
REPORTED_MISMATCHES = 5


def say(message):
    print(f"scan_shift_sim: {message}", flush=True)


class CheckError(Exception):
    pass


# Tcl lists

def tcl_list(text):
    words = []
    index = 0
    while True:
        while index < len(text) and text[index].isspace():
            index += 1
        if index >= len(text):
            return words
        if text[index] == "{":
            depth = 0
            start = index + 1
            while index < len(text):
                if text[index] == "\\":
                    index += 2
                    continue
                if text[index] == "{":
                    depth += 1
                elif text[index] == "}":
                    depth -= 1
                    if depth == 0:
                        break
                index += 1
            if depth != 0:
                raise CheckError("unbalanced braces in the chain file")
            words.append(text[start:index])
            index += 1
        else:
            start = index
            while index < len(text) and not text[index].isspace():
                index += 2 if text[index] == "\\" else 1
            words.append(text[start:index])


def read_chains(path):
    chains = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        words = tcl_list(line)
        if len(words) < 3 or not words[0].isdigit() or not words[2].isdigit():
            raise CheckError(f"{path}:{number}: expected 'chain clock length names'")
        chain, clock, length = int(words[0]), words[1], int(words[2])
        flops = [re.sub(r"\\(.)", r"\1", word) for word in words[3:]]
        if len(flops) != length:
            raise CheckError(f"{path}:{number}: chain {chain} gives length {length} but names {len(flops)} flops")
        if chain in chains:
            raise CheckError(f"{path}:{number}: chain {chain} appears twice")
        chains[chain] = {"clock": clock, "flops": flops}
    if not chains:
        raise CheckError(f"{path} names no chain")
    return chains


# Verilog netlist

VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
KEYWORDS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "wand", "wor"}


def is_constant(net):
    return net is not None and net[0].isdigit()


class Netlist:
    def __init__(self, path):
        text = path.read_text()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
        self.tokens = [t[1:] if t[0] == "\\" else t for t in VERILOG_TOKEN.findall(text)]
        self.position = 0
        self.module = None
        self.ports = {}
        self.port_order = []
        self.instances = {}
        self.aliases = {}
        self.complex_assigns = 0
        self.parse()

    def next(self):
        if self.position >= len(self.tokens):
            raise CheckError("netlist: the file ends inside a statement")
        token = self.tokens[self.position]
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def expect(self, token):
        found = self.next()
        if found != token:
            raise CheckError(f"netlist: expected '{token}', found '{found}'")

    def statement(self):
        tokens = []
        while True:
            token = self.next()
            if token == ";":
                return tokens
            tokens.append(token)

    def net(self, tokens):
        """Return a scalar net or constant name, or None for anything wider."""
        if len(tokens) == 1:
            return tokens[0]
        if len(tokens) == 4 and tokens[1] == "[" and tokens[3] == "]":
            return f"{tokens[0]}[{tokens[2]}]"
        return None

    def parse(self):
        modules = 0
        while self.peek() is not None:
            token = self.next()
            if token != "module":
                raise CheckError(f"netlist: expected 'module', found '{token}'")
            modules += 1
            if modules > 1:
                raise CheckError("netlist: more than one module, only a flat netlist is read")
            self.module = self.next()
            self.statement()
            self.parse_body()

    def parse_body(self):
        while True:
            token = self.next()
            if token == "endmodule":
                return
            if token in KEYWORDS:
                tokens = self.statement()
                width = None
                if tokens and tokens[0] == "[":
                    width = (int(tokens[1]), int(tokens[3]))
                    tokens = tokens[5:]
                if token in ("input", "output", "inout"):
                    for name in tokens:
                        if name != ",":
                            self.ports[name] = (token, width)
                            self.port_order.append(name)
                continue
            if token == "assign":
                tokens = self.statement()
                equal = tokens.index("=")
                target, source = self.net(tokens[:equal]), self.net(tokens[equal + 1:])
                if target is None or source is None:
                    self.complex_assigns += 1
                else:
                    self.aliases[target] = source
                continue
            self.parse_instance(token)

    def parse_instance(self, cell):
        name = self.next()
        if self.peek() == "#":
            raise CheckError(f"netlist: parameters on instance {name} are not read")
        self.expect("(")
        pins = {}
        while True:
            token = self.next()
            if token == ")":
                break
            if token == ",":
                continue
            if token != ".":
                raise CheckError(f"netlist: instance {name} has a connection by position")
            pin = self.next()
            self.expect("(")
            depth = 1
            tokens = []
            while True:
                token = self.next()
                if token == "(":
                    depth += 1
                elif token == ")":
                    depth -= 1
                    if depth == 0:
                        break
                tokens.append(token)
            pins[pin] = self.net(tokens) if tokens else ""
        self.expect(";")
        if name in self.instances:
            raise CheckError(f"netlist: instance {name} appears twice")
        self.instances[name] = (cell, pins)


# Liberty cells

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,\n]|[^\s{}();:,"]+')


def liberty_group(tokens, index):
    # A simple attribute may end at the line without a semicolon (area in the
    # kit's INVBUF views), so line ends are tokens until the attribute is read.
    node = {"attrs": {}, "groups": []}
    while index < len(tokens):
        name = tokens[index]
        if name == "\n":
            index += 1
            continue
        if name == "}":
            return node, index + 1
        index += 1
        if index < len(tokens) and tokens[index] == ":":
            end = index + 1
            while tokens[end] not in (";", "}", "\n"):
                end += 1
            node["attrs"][name] = " ".join(t.strip('"') for t in tokens[index + 1:end])
            index = end + 1 if tokens[end] != "}" else end
        elif index < len(tokens) and tokens[index] == "(":
            end = index + 1
            while tokens[end] != ")":
                end += 1
            args = [t.strip('"') for t in tokens[index + 1:end] if t not in (",", "\n")]
            index = end + 1
            while index < len(tokens) and tokens[index] == "\n":
                index += 1
            if index < len(tokens) and tokens[index] == "{":
                child, index = liberty_group(tokens, index + 1)
                node["groups"].append((name, args, child))
            elif index < len(tokens) and tokens[index] == ";":
                index += 1
    return node, index


class Cell:
    def __init__(self, name, node):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.state = None
        self.next_state = None
        for kind, args, child in node["groups"]:
            if kind == "pin":
                direction = child["attrs"].get("direction")
                if direction == "input":
                    self.inputs.append(args[0])
                elif direction == "output":
                    self.outputs[args[0]] = child["attrs"].get("function")
            elif kind == "ff":
                self.state = args
                self.next_state = child["attrs"].get("next_state")

    def buffer_kind(self):
        """Return 'buffer' or 'inverter' for a one-input cell, else None."""
        if len(self.inputs) != 1 or len(self.outputs) != 1 or self.state:
            return None
        function = next(iter(self.outputs.values()))
        if function is None:
            return None
        pin = self.inputs[0]
        values = (evaluate(function, {pin: False}), evaluate(function, {pin: True}))
        return {(False, True): "buffer", (True, False): "inverter"}.get(values)

    def scan_inversion(self, output):
        """Return True when the output pin gives the inverse of the scan input in shift."""
        function = self.outputs.get(output)
        if not self.state or self.next_state is None or function is None:
            raise CheckError(f"{self.name} pin {output} is not a flop output in the Liberty view")
        others = [pin for pin in self.inputs if pin not in (SCAN_DATA_PIN, SCAN_ENABLE_PIN)]
        results = set()
        for scan_bit in (False, True):
            for combination in range(1 << len(others)):
                inputs = {pin: bool(combination >> bit & 1) for bit, pin in enumerate(others)}
                inputs.update({SCAN_DATA_PIN: scan_bit, SCAN_ENABLE_PIN: True})
                state = evaluate(self.next_state, inputs)
                values = {self.state[0]: state}
                if len(self.state) > 1:
                    values[self.state[1]] = not state
                results.add((scan_bit, evaluate(function, values)))
        if results == {(False, False), (True, True)}:
            return False
        if results == {(False, True), (True, False)}:
            return True
        raise CheckError(f"{self.name} pin {output} does not follow {SCAN_DATA_PIN} in shift")


FUNCTION_TOKEN = re.compile(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]")


def evaluate(function, values):
    tokens = FUNCTION_TOKEN.findall(function)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def factor():
        nonlocal position
        token = peek()
        position += 1
        if token == "!":
            value = not factor()
        elif token == "(":
            value = disjunction()
            if peek() != ")":
                raise CheckError(f"unbalanced Liberty function '{function}'")
            position += 1
        elif token in ("0", "1"):
            value = token == "1"
        elif token is not None and (token[0].isalpha() or token[0] == "_"):
            if token not in values:
                raise CheckError(f"Liberty function '{function}' needs {token}")
            value = values[token]
        else:
            raise CheckError(f"cannot read Liberty function '{function}'")
        while peek() == "'":
            position += 1
            value = not value
        return value

    def exclusive():
        nonlocal position
        value = factor()
        while peek() == "^":
            position += 1
            value = value != factor()
        return value

    def conjunction():
        nonlocal position
        value = exclusive()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                position += 1
            value = exclusive() and value
        return value

    def disjunction():
        nonlocal position
        value = conjunction()
        while peek() in ("+", "|"):
            position += 1
            value = conjunction() or value
        return value

    result = disjunction()
    if position != len(tokens):
        raise CheckError(f"cannot read Liberty function '{function}'")
    return result


CELL_HEADER = re.compile(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{")
BRACE = re.compile(r"[{}]")


def liberty_files(directory, names):
    """Map each cell to the typical-corner Liberty file that holds it."""
    flavours = {"_L": "LVT", "_R": "RVT", "_SL": "SLVT"}
    wanted = {}
    for name in names:
        for suffix, flavour in flavours.items():
            if name.endswith("_ASAP7_75t" + suffix):
                wanted.setdefault(flavour, set()).add(name)
    found = {}
    cells = {}
    for flavour, group in sorted(wanted.items()):
        for path in sorted(directory.glob(f"asap7sc7p5t_*_{flavour}_TT_nldm_*.lib*")):
            if "FAKE" in path.name or group <= set(cells):
                continue
            opener = gzip.open if path.suffix == ".gz" else open
            with opener(path, "rt") as handle:
                text = handle.read()
            for match in CELL_HEADER.finditer(text):
                name = match.group(1)
                if name not in group or name in cells:
                    continue
                depth = 0
                for brace in BRACE.finditer(text, match.end() - 1):
                    depth += 1 if brace.group() == "{" else -1
                    if depth == 0:
                        break
                body = text[match.end():brace.start()]
                body = re.sub(r"/\*.*?\*/", " ", body, flags=re.S).replace("\\\n", " ")
                node, _ = liberty_group(LIBERTY_TOKEN.findall(body), 0)
                cells[name] = Cell(name, node)
                found.setdefault(path, []).append(name)
    return cells, found


# Chain structure

def trace(netlist, cells, drivers, net, chain_flops):
    """Follow a net back through buffers and inverters to a scan flop or a port."""
    inverters = 0
    buffers = 0
    seen = set()
    while True:
        while net in netlist.aliases and net not in seen:
            seen.add(net)
            net = netlist.aliases[net]
        if net in seen:
            return {"error": f"loop through {net}"}
        seen.add(net)
        if net is None or net == "":
            return {"error": "unconnected"}
        if is_constant(net):
            return {"error": f"tied to {net}"}
        if net in drivers["ports"]:
            return {"port": net, "inverters": inverters, "buffers": buffers}
        driver = drivers["pins"].get(net)
        if driver is None:
            return {"error": f"net {net} has no driver"}
        instance, pin = driver
        cell_name, pins = netlist.instances[instance]
        if instance in chain_flops:
            return {"flop": instance, "pin": pin, "inverters": inverters, "buffers": buffers}
        cell = cells.get(cell_name)
        kind = cell.buffer_kind() if cell else None
        if kind is None:
            return {"error": f"driven by {cell_name} {instance}"}
        if kind == "inverter":
            inverters += 1
        else:
            buffers += 1
        net = pins.get(cell.inputs[0])


def check_structure(netlist, cells, chains):
    """Trace every link of every chain and count the inversions along it."""
    problems = []
    drivers = {"pins": {}, "ports": set()}
    for name, (direction, width) in netlist.ports.items():
        if direction == "input":
            if width is None:
                drivers["ports"].add(name)
            else:
                low, high = sorted(width)
                drivers["ports"].update(f"{name}[{bit}]" for bit in range(low, high + 1))
    for instance, (cell_name, pins) in netlist.instances.items():
        cell = cells.get(cell_name)
        if cell is None:
            continue
        for pin in cell.outputs:
            net = pins.get(pin)
            if net and not is_constant(net):
                drivers["pins"][net] = (instance, pin)

    # Match the chain file against the scan flops of the netlist
    chain_flops = {}
    for chain, entry in chains.items():
        for flop in entry["flops"]:
            if flop in chain_flops:
                problems.append(f"{flop} is in chains {chain_flops[flop]} and {chain}")
            chain_flops[flop] = chain
            if flop not in netlist.instances:
                problems.append(f"chain {chain}: {flop} is not in the netlist")
    scan_flops = [name for name, (cell_name, pins) in netlist.instances.items()
                  if cell_name in cells and cells[cell_name].state and SCAN_DATA_PIN in pins]
    outside = [name for name in scan_flops if name not in chain_flops]
    for name in outside[:REPORTED_MISMATCHES]:
        problems.append(f"scan flop {name} is in no chain")
    if len(outside) > REPORTED_MISMATCHES:
        problems.append(f"{len(outside) - REPORTED_MISMATCHES} more scan flops are in no chain")
    if problems:
        return problems, {}

    # Trace each link from its sink back to its source
    results = {}
    for chain, entry in sorted(chains.items()):
        flops = entry["flops"]
        sources = [f"{SCAN_IN}[{chain}]"] + flops
        sinks = [(flop, netlist.instances[flop][1].get(SCAN_DATA_PIN)) for flop in flops]
        sinks.append((f"{SCAN_OUT}[{chain}]", f"{SCAN_OUT}[{chain}]"))
        outputs = {}
        broken = []
        link_inverters = 0
        buffers = 0
        for position, ((sink, net), source) in enumerate(zip(sinks, sources)):
            found = trace(netlist, cells, drivers, net, chain_flops)
            reached = found.get("port") or found.get("flop")
            if reached != source:
                reason = found.get("error") or f"reaches {reached}"
                broken.append(f"link {position} into {sink}: expected {source}, {reason}")
                continue
            link_inverters += found["inverters"]
            buffers += found["buffers"]
            if "flop" in found:
                outputs[source] = found["pin"]

        # Count the flops that invert between scan input and the output used
        flop_inverters = 0
        inversions = {}
        for flop in flops:
            cell = cells[netlist.instances[flop][0]]
            pin = outputs.get(flop)
            if pin is None:
                if len(cell.outputs) != 1:
                    raise CheckError(f"{flop}: cannot tell which output continues the chain")
                pin = next(iter(cell.outputs))
            if (cell.name, pin) not in inversions:
                inversions[cell.name, pin] = cell.scan_inversion(pin)
            flop_inverters += inversions[cell.name, pin]
        results[chain] = {
            "length": len(flops), "clock": entry["clock"], "broken": broken,
            "inversions": flop_inverters + link_inverters, "link_inverters": link_inverters,
            "buffers": buffers,
        }
    return problems, results


# Fault for the self-test

def swap_scan_inputs(netlist_path, chains, chain, output):
    """Write a copy of the netlist with the scan inputs of two flops of one chain swapped."""
    if chain not in chains:
        raise CheckError(f"chain {chain} is not in the chain file")
    flops = chains[chain]["flops"]
    if len(flops) < 3:
        raise CheckError(f"chain {chain} is too short to break")
    first, second = flops[len(flops) // 3], flops[2 * len(flops) // 3]
    text = netlist_path.read_text()
    spans = []
    for flop in (first, second):
        escaped = flop if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", flop) else "\\" + flop
        match = re.search(r"(?<=\s)" + re.escape(escaped) + r"\s+\(", text)
        if not match:
            raise CheckError(f"{flop} is not in {netlist_path}")
        end = text.index(";", match.end())
        pin = re.compile(r"\.\s*" + SCAN_DATA_PIN + r"\s*\(\s*((?:\\\S+\s)|[^)\s]+)\s*\)").search(text, match.end(), end)
        if not pin:
            raise CheckError(f"{flop} has no {SCAN_DATA_PIN} connection")
        spans.append((pin.start(1), pin.end(1)))
    (first_start, first_end), (second_start, second_end) = sorted(spans)
    text = (text[:first_start] + text[second_start:second_end] + text[first_end:second_start]
            + text[first_start:first_end] + text[second_end:])
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text(text)
    say(f"chain {chain}: scan inputs of {first} and {second} swapped in {output}")


# Simulation files

def shift_settings(sdc_path):
    clocks = {}
    held = {}
    for line in sdc_path.read_text().splitlines():
        line = line.split("#", 1)[0]
        clock = re.search(r"create_clock\b.*-period\s+([\d.]+).*\[get_ports\s+\{?([^\]}]+)\}?\]", line)
        if clock:
            clocks[clock.group(2).strip()] = float(clock.group(1))
        case = re.search(r"set_case_analysis\s+([01])\s+\[get_ports\s+\{?([^\]}]+)\}?\]", line)
        if case:
            for port in case.group(2).split():
                held[port] = int(case.group(1))
    if not clocks:
        raise CheckError(f"{sdc_path} creates no clock")
    if len(set(clocks.values())) != 1:
        raise CheckError(f"shift clocks differ in period ({clocks}), chains would shift at different rates")
    return clocks, held


def reset_levels(design_path):
    design = json.loads(design_path.read_text())
    resets = [design["reset"]] + (design.get("more_resets") or [])
    return {reset["port"]: 1 if reset["active"] == "low" else 0 for reset in resets if reset}


def write_testbench(path, netlist, clocks, held, cycles, period):
    connections = []
    for name in netlist.port_order:
        direction, width = netlist.ports[name]
        bits = 1 if width is None else abs(width[0] - width[1]) + 1
        if direction == "output":
            connections.append(f".{name}({name if name == SCAN_OUT else ''})")
        elif name in clocks or name == SCAN_IN:
            connections.append(f".{name}({name})")
        else:
            value = held.get(name, 0)
            connections.append(f".{name}({bits}'b{'1' * bits if value else '0'})")
    width = netlist.ports[SCAN_IN][1]
    bits = 1 if width is None else abs(width[0] - width[1]) + 1
    clock_list = sorted(clocks)
    rise = " ".join(f"{clock} = 1'b1;" for clock in clock_list)
    fall = " ".join(f"{clock} = 1'b0;" for clock in clock_list)
    quarter = period // 4
    lines = [
        "// Generated by scripts/scan_shift_sim.py",
        "",
        "module scan_shift_tb;",
        "",
        *(f"  reg {clock} = 1'b0;" for clock in clock_list),
        f"  reg [{bits - 1}:0] {SCAN_IN} = {bits}'b0;",
        f"  wire [{bits - 1}:0] {SCAN_OUT};",
        f"  reg [{bits - 1}:0] pattern [0:{cycles - 1}];",
        "  integer cycle;",
        "",
        f"  {netlist.module} dut (",
        "    " + ",\n    ".join(connections),
        "  );",
        "",
        "  // Drive a quarter period after each edge and sample a quarter period after the next",
        "  initial begin",
        '    $readmemb("pattern.txt", pattern);',
        f"    #{quarter};",
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        f"      {SCAN_IN} = pattern[cycle];",
        f"      #{period - quarter} {rise}",
        f"      #{period // 2} {fall}",
        f"      #{quarter} $display(\"SHIFT %0d %b\", cycle, {SCAN_OUT});",
        "    end",
        '    $display("SHIFT DONE");',
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    path.write_text("\n".join(lines))


def run(command, log, timeout, cwd=None):
    start = time.monotonic()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} timed out after {timeout} s, log in {log}")
        except FileNotFoundError:
            raise CheckError(f"{command[0]} is not on PATH")
    seconds = time.monotonic() - start
    if result.returncode != 0:
        tail = Path(log).read_text().splitlines()[-15:]
        for line in tail:
            print(f"  {line}")
        raise CheckError(f"{command[0]} exited with {result.returncode}, log in {log}")
    return seconds


# Main check

def check(args):
    for path in (args.netlist, args.chains, args.sdc, args.design):
        if not path.is_file():
            raise CheckError(f"{path} is missing")
    work = args.work or Path("build/scan") / args.netlist.stem
    work.mkdir(parents=True, exist_ok=True)
    timings = {}

    # Read the chains and the netlist
    started = time.monotonic()
    chains = read_chains(args.chains)
    say(f"{len(chains)} chains, {sum(len(c['flops']) for c in chains.values())} flops in {args.chains}")
    say(f"reading {args.netlist}")
    netlist = Netlist(args.netlist)
    used = sorted({cell for cell, _ in netlist.instances.values()})
    say(f"module {netlist.module}: {len(netlist.instances)} instances of {len(used)} cells")
    if netlist.complex_assigns:
        say(f"{netlist.complex_assigns} assigns of more than one bit are not traced")
    for port in (SCAN_IN, SCAN_OUT):
        if port not in netlist.ports:
            raise CheckError(f"the netlist has no port {port}")
    width = netlist.ports[SCAN_IN][1]
    ports = 1 if width is None else abs(width[0] - width[1]) + 1
    for chain in chains:
        if chain >= ports:
            raise CheckError(f"chain {chain} has no {SCAN_IN} bit")

    # Read the cells from Liberty, and the project's models for the rest
    models = {path.stem: path for path in sorted(args.models.glob("*.sv")) + sorted(args.models.glob("*.v"))}
    cells, found = liberty_files(args.liberty, used)
    modelled = [cell for cell in used if cell in models]
    from_liberty = [cell for cell in used if cell in cells and cell not in models]
    missing = [cell for cell in used if cell not in cells and cell not in models]
    empty = []
    for cell in missing:
        connected = [name for name, (master, pins) in netlist.instances.items() if master == cell and any(pins.values())]
        if connected:
            raise CheckError(f"no model for {cell} (instance {connected[0]})")
        empty.append(cell)
    say(f"{len(from_liberty)} cells from Liberty, {len(modelled)} from {args.models}, "
        f"{len(empty)} without pins ({', '.join(empty) or 'none'})")
    timings["read"] = time.monotonic() - started

    # Trace the chains through the netlist
    started = time.monotonic()
    problems, structure = check_structure(netlist, cells, chains)
    for problem in problems:
        say(f"chain file: {problem}")
    if problems:
        raise CheckError("the chain file does not match the netlist")
    for chain, result in sorted(structure.items()):
        for link in result["broken"][:REPORTED_MISMATCHES]:
            say(f"chain {chain}: broken {link}")
        if len(result["broken"]) > REPORTED_MISMATCHES:
            say(f"chain {chain}: {len(result['broken']) - REPORTED_MISMATCHES} more broken links")
        say(f"chain {chain} on {result['clock']}: {result['length']} flops, {result['inversions']} inversions "
            f"({result['link_inverters']} inverters and {result['buffers']} buffers between flops)")
    timings["trace"] = time.monotonic() - started

    # Build the cell models with Yosys
    started = time.monotonic()
    cell_models = work / "cells.v"
    script = []
    for path in found:
        names = [name for name in found[path] if name in from_liberty]
        if names:
            script.append(f"read_liberty -ignore_miss_func {path}")
    script.append("select " + " ".join(from_liberty))

    # Map the models to simple gates, which cuts Icarus's run time by half or more
    script.append("opt -full -purge")
    script.append("abc -g AND,NAND,OR,NOR,XOR,XNOR,ANDNOT,ORNOT,MUX")
    script.append("opt -purge")
    script.append(f"write_verilog -noattr -selected {cell_models}")
    (work / "cells.ys").write_text("\n".join(script) + "\n")
    say(f"writing {len(from_liberty)} cell models with Yosys")
    run(["yosys", "-q", "-s", str(work / "cells.ys")], work / "cells.log", args.timeout)
    written = set(re.findall(r"^module\s+(\S+?)\s*\(", cell_models.read_text(), re.M))
    lost = [cell for cell in from_liberty if cell not in written]
    if lost:
        raise CheckError(f"Yosys wrote no model for {', '.join(lost)}")
    stubs = work / "stubs.v"
    stubs.write_text("".join(f"module {cell}();\nendmodule\n" for cell in empty))
    timings["models"] = time.monotonic() - started

    # Write the pattern and the testbench
    clocks, held = shift_settings(args.sdc)
    held.update(reset_levels(args.design))
    for port in clocks:
        if port not in netlist.ports:
            raise CheckError(f"shift clock {port} is not a port")
    period = int(round(next(iter(clocks.values()))))
    longest = max(len(c["flops"]) for c in chains.values())
    cycles = 2 * longest + EXTRA_CYCLES
    generator = random.Random(args.seed)
    patterns = {chain: [generator.getrandbits(1) for _ in range(cycles)] for chain in sorted(chains)}
    with open(work / "pattern.txt", "w") as handle:
        for cycle in range(cycles):
            word = ["0"] * ports
            for chain, bits in patterns.items():
                word[ports - 1 - chain] = str(bits[cycle])
            handle.write("".join(word) + "\n")
    write_testbench(work / "scan_shift_tb.v", netlist, clocks, held, cycles, period)
    levels = ", ".join(f"{port} = {value}" for port, value in sorted(held.items()))
    say(f"shift: {', '.join(sorted(clocks))} at {period} ps, {levels}, other inputs 0, {cycles} cycles")

    # Compile and run
    sources = [work / "scan_shift_tb.v", cell_models, stubs] + [models[cell] for cell in modelled] + [args.netlist]
    started = time.monotonic()
    say("compiling with Icarus")
    timings["compile"] = run(["iverilog", "-g2012", "-o", str(work / "scan_shift.vvp"), "-s", "scan_shift_tb"]
                             + [str(path.resolve()) for path in sources], work / "compile.log", args.timeout)
    say(f"compiled in {timings['compile']:.1f} s, simulating")
    timings["simulate"] = run(["vvp", "-n", "scan_shift.vvp"], work / "sim.log", args.timeout, cwd=work)
    say(f"simulated in {timings['simulate']:.1f} s")

    # Read the samples
    samples = {}
    done = False
    for line in (work / "sim.log").read_text().splitlines():
        fields = line.split()
        if fields[:2] == ["SHIFT", "DONE"]:
            done = True
        elif len(fields) == 3 and fields[0] == "SHIFT":
            samples[int(fields[1])] = fields[2].lower()
    if not done or len(samples) != cycles:
        raise CheckError(f"the simulation gave {len(samples)} of {cycles} samples, log in {work / 'sim.log'}")

    # Compare each scan output with its scan input, delayed by the length
    # The sample after edge k holds the bit driven before edge k - length + 1.
    rows = []
    for chain in sorted(chains):
        result = structure[chain]
        length = result["length"]
        invert = result["inversions"] % 2
        compared = 0
        wrong = []
        for cycle in range(length - 1, cycles):
            driven = patterns[chain][cycle - length + 1]
            expected = str(driven ^ invert)
            got = samples[cycle][ports - 1 - chain]
            compared += 1
            if got != expected:
                wrong.append((cycle, expected, got))
        for cycle, expected, got in wrong[:REPORTED_MISMATCHES]:
            say(f"chain {chain}: sample {cycle} expected {expected}, got {got}")
        rows.append((chain, result, compared, len(wrong)))

    # Summarize
    say("")
    say(f"{'chain':>5}  {'clock':<9} {'length':>6} {'inversions':>10} {'broken':>6} {'compared':>8} {'mismatches':>10}")
    for chain, result, compared, mismatches in rows:
        say(f"{chain:>5}  {result['clock']:<9} {result['length']:>6} {result['inversions']:>10} "
            f"{len(result['broken']):>6} {compared:>8} {mismatches:>10}")
    failed = []
    for chain, result, compared, mismatches in rows:
        if mismatches or result["broken"]:
            failed.append(chain)
            say(f"chain {chain} FAIL, {mismatches} of {compared} bits differ, {len(result['broken'])} broken links")
    timings["total"] = sum(timings.values())
    say("times: " + ", ".join(f"{step} {seconds:.1f} s" for step, seconds in timings.items()))
    compared = sum(row[2] for row in rows)
    mismatches = sum(row[3] for row in rows)
    flops = sum(row[1]["length"] for row in rows)
    if failed:
        print(f"SCAN FAIL: {len(failed)} of {len(rows)} chains ({', '.join(map(str, failed))}), "
              f"{mismatches} of {compared} bits differ", flush=True)
        return 1
    print(f"SCAN PASS: {len(rows)} chains, {flops} flops, {compared} bits compared, no mismatch", flush=True)
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path)
    parser.add_argument("chains", type=Path)
    parser.add_argument("--sdc", type=Path, default=Path("constraints/mfe_shift.sdc"))
    parser.add_argument("--design", type=Path, default=Path("design.json"))
    parser.add_argument("--models", type=Path, default=Path("models"))
    parser.add_argument("--liberty", type=Path,
                        default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM")
    parser.add_argument("--work", type=Path)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--swap-scan-inputs", type=int, metavar="CHAIN",
                        help="write a copy of the netlist with one chain broken to --out, and stop")
    parser.add_argument("--out", type=Path)
    args = parser.parse_args()

    try:
        if args.swap_scan_inputs is not None:
            if args.out is None:
                raise CheckError("--swap-scan-inputs needs --out")
            for path in (args.netlist, args.chains):
                if not path.is_file():
                    raise CheckError(f"{path} is missing")
            swap_scan_inputs(args.netlist, read_chains(args.chains), args.swap_scan_inputs, args.out)
            return 0
        return check(args)
    except CheckError as error:
        say(str(error))
        print(f"SCAN FAIL: {error}", flush=True)
        return 1


if __name__ == "__main__":
    sys.exit(main())
