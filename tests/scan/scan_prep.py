#!/usr/bin/env python3
"""Scan chain tracing and cell models for the scan shift simulation."""

import argparse
import gzip
import re
import sys
from collections import defaultdict


def log(message):
    print(f"scan: {message}", flush=True)


# Read structural Verilog as written by OpenROAD

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|([()\[\]{},;.:=])")


def tokenize(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    for match in TOKEN.finditer(text):
        escaped, name, constant, number, symbol = match.groups()
        if escaped is not None:
            yield ("id", escaped)
        elif name is not None:
            yield ("id", name)
        elif constant is not None:
            yield ("const", constant)
        elif number is not None:
            yield ("num", number)
        else:
            yield ("sym", symbol)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.assigns = []


class Parser:
    def __init__(self, tokens):
        self.tokens = list(tokens)
        self.position = 0

    def peek(self, ahead=0):
        index = self.position + ahead
        return self.tokens[index] if index < len(self.tokens) else ("eof", "")

    def take(self, value=None):
        token = self.peek()
        if value is not None and token[1] != value:
            raise SyntaxError(f"expected '{value}' but found '{token[1]}'")
        self.position += 1
        return token

    def range(self):
        self.take("[")
        msb = int(self.take()[1])
        self.take(":")
        lsb = int(self.take()[1])
        self.take("]")
        return msb, lsb

    def net(self):
        kind, value = self.take()
        if kind == "const":
            return "const:" + value
        if kind != "id":
            raise SyntaxError(f"expected a net but found '{value}'")
        if self.peek()[1] == "[" and self.peek(2)[1] == "]":
            self.take("[")
            bit = self.take()[1]
            self.take("]")
            return f"{value}[{bit}]"
        return value

    def expression(self):
        if self.peek()[1] == "{":
            self.take("{")
            nets = [self.net()]
            while self.peek()[1] == ",":
                self.take(",")
                nets.append(self.net())
            self.take("}")
            return nets
        if self.peek()[1] == ")":
            return None
        return self.net()

    def modules(self):
        result = {}
        while self.peek()[0] != "eof":
            self.take("module")
            module = Module(self.take()[1])
            while self.take()[1] != ";":
                pass
            while self.peek()[1] != "endmodule":
                self.statement(module)
            self.take("endmodule")
            result[module.name] = module
        return result

    def statement(self, module):
        word = self.take()[1]
        if word in ("input", "output", "inout", "wire"):
            width = None
            if self.peek()[1] == "[":
                width = self.range()
            names = [self.take()[1]]
            while self.peek()[1] == ",":
                self.take(",")
                names.append(self.take()[1])
            self.take(";")
            for name in names:
                if word != "wire":
                    module.ports[name] = word
                    module.widths[name] = width
            return
        if word == "assign":
            left = self.net()
            self.take("=")
            right = self.net()
            self.take(";")
            module.assigns.append((left, right))
            return
        master = word
        name = self.take()[1]
        connections = {}
        self.take("(")
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            connections[pin] = self.expression()
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((master, name, connections))


def read_netlists(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            modules.update(Parser(tokenize(handle.read())).modules())
    return modules


# Read the functions of the kit's cells from Liberty

def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        with open_text(path) as handle:
            cell = None
            group = None
            depth = 0
            cell_depth = 0
            group_depth = 0
            for line in handle:
                line = line.strip()
                opened = line.count("{")
                closed = line.count("}")
                header = re.match(r"(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{", line)
                if header and cell is None and header.group(1) == "cell" and header.group(2) in wanted:
                    cell = {"name": header.group(2), "pins": {}, "ff": None, "latch": None, "icg": False}
                    cells[cell["name"]] = cell
                    cell_depth = depth + 1
                elif header and cell is not None and depth == cell_depth:
                    kind, argument = header.group(1), header.group(2)
                    if kind == "pin":
                        group = cell["pins"].setdefault(argument, {})
                    elif kind in ("ff", "latch"):
                        group = {"vars": [v.strip() for v in argument.split(",")]}
                        cell[kind] = group
                    else:
                        group = None
                    group_depth = depth + 1
                elif cell is not None and depth == cell_depth:
                    if line.startswith("clock_gating_integrated_cell"):
                        cell["icg"] = True
                elif cell is not None and group is not None and depth == group_depth:
                    attribute = re.match(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", line)
                    if attribute:
                        group[attribute.group(1)] = attribute.group(2).strip()
                depth += opened - closed
                if cell is not None and depth < cell_depth:
                    cell = None
                    group = None
                elif group is not None and depth < group_depth:
                    group = None
    return cells


def verilog_expression(function):
    """Turn a Liberty function into a Verilog expression."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", function)
    if "".join(tokens) != re.sub(r"\s+", "", function):
        raise ValueError(f"cannot read function '{function}'")
    out = []
    previous = None
    for token in tokens:
        operand_start = re.match(r"[A-Za-z_01(!]", token)
        if previous is not None and operand_start and re.match(r"[A-Za-z0-9_)']", previous):
            out.append("&")
        if token == "'":
            raise ValueError(f"postfix negation in '{function}'")
        out.append({"!": "~", "*": "&", "+": "|", "0": "1'b0", "1": "1'b1"}.get(token, token))
        previous = token
    return " ".join(out)


def cell_model(cell):
    name = cell["name"]
    pins = {pin: data for pin, data in cell["pins"].items() if data.get("direction") in ("input", "output")}
    lines = [f"module {name} ({', '.join(pins)});"]
    for pin, data in pins.items():
        lines.append(f"  {data['direction']} {pin};")

    if cell["icg"]:
        clock = [p for p, d in pins.items() if d.get("clock_gate_clock_pin") == "true"]
        enables = [p for p, d in pins.items()
                   if d.get("clock_gate_enable_pin") == "true" or d.get("clock_gate_test_pin") == "true"]
        gated = [p for p, d in pins.items() if d.get("clock_gate_out_pin") == "true"]
        if len(clock) != 1 or len(gated) != 1 or not enables:
            raise ValueError(f"{name}: clock gate pins not found")
        lines.append("  reg enable_latch;")
        lines.append(f"  always @* if (!{clock[0]}) enable_latch = {' | '.join(enables)};")
        lines.append(f"  assign {gated[0]} = {clock[0]} & enable_latch;")
        lines.append("endmodule")
        return "\n".join(lines)

    state = cell["ff"] or cell["latch"]
    if state:
        true_var, false_var = state["vars"]
        lines.append(f"  reg {true_var}, {false_var};")
        clear = state.get("clear")
        preset = state.get("preset")
        if clear:
            lines.append(f"  wire clear_active = {verilog_expression(clear)};")
        if preset:
            lines.append(f"  wire preset_active = {verilog_expression(preset)};")
        if cell["ff"]:
            clocked = state["clocked_on"].strip()
            edge = "negedge" if clocked.startswith("!") else "posedge"
            clock = clocked.lstrip("!").strip()
            events = [f"{edge} {clock}"]
            if clear:
                events.append("posedge clear_active")
            if preset:
                events.append("posedge preset_active")
            lines.append(f"  always @({' or '.join(events)})")
            prefix = "    "
        else:
            lines.append("  always @*")
            prefix = "    "
        branches = []
        if clear:
            branches.append(("clear_active", "1'b0"))
        if preset:
            branches.append(("preset_active", "1'b1"))
        keyword = "if"
        for condition, value in branches:
            lines.append(f"{prefix}{keyword} ({condition}) begin {true_var} <= {value}; "
                         f"{false_var} <= ~{value}; end")
            keyword = "else if"
        if cell["ff"]:
            next_state = verilog_expression(state["next_state"])
            body = f"begin {true_var} <= {next_state}; {false_var} <= ~({next_state}); end"
            lines.append(f"{prefix}{'else ' if branches else ''}{body}")
        else:
            enable = verilog_expression(state["enable"])
            data = verilog_expression(state["data_in"])
            lines.append(f"{prefix}{'else ' if branches else ''}if ({enable}) begin {true_var} <= {data}; "
                         f"{false_var} <= ~({data}); end")

    for pin, data in pins.items():
        if data["direction"] == "output":
            function = data.get("function") or data.get("state_function")
            if function:
                lines.append(f"  assign {pin} = {verilog_expression(function)};")
    lines.append("endmodule")
    return "\n".join(lines)


# Trace the chains

class Level:
    """One module with its nets resolved: driver pins, load pins and port names."""

    def __init__(self, module, directions, widths):
        self.module = module
        self.widths = widths
        parent = {}

        def find(net):
            while parent.get(net, net) != net:
                net = parent[net]
            return net

        for left, right in module.assigns:
            parent[find(left)] = find(right)
        self.find = find
        self.loads = defaultdict(list)
        self.drivers = {}
        self.port_of = defaultdict(list)
        for master, name, connections in module.instances:
            for pin, expression in connections.items():
                for bit, net in self.expand(master, pin, expression):
                    if net is None or net.startswith("const:"):
                        continue
                    direction = directions(master, pin)
                    if direction == "input":
                        self.loads[find(net)].append((master, name, pin, bit))
                    elif direction == "output":
                        self.drivers[find(net)] = (master, name, pin, bit)
        for port, direction in module.ports.items():
            width = module.widths[port]
            bits = [None] if width is None else range(min(width), max(width) + 1)
            for bit in bits:
                net = port if bit is None else f"{port}[{bit}]"
                self.port_of[find(net)].append((port, bit, direction))
        self.nets_of_instance = {}
        for master, name, connections in module.instances:
            self.nets_of_instance[name] = (master, connections)

    def bits(self, master, pin):
        width = self.widths(master, pin)
        if width is None:
            return None
        step = -1 if width[0] >= width[1] else 1
        return list(range(width[0], width[1] + step, step))

    def expand(self, master, pin, expression):
        if expression is None:
            return []
        bits = self.bits(master, pin)
        if isinstance(expression, list):
            if bits is None or len(bits) != len(expression):
                bits = list(range(len(expression) - 1, -1, -1))
            return list(zip(bits, expression))
        if bits is not None and "[" not in expression and not expression.startswith("const:"):
            return [(bit, f"{expression}[{bit}]") for bit in bits]
        return [(None, expression)]

    def pin_net(self, instance, pin, bit):
        master, connections = self.nets_of_instance[instance]
        for expanded_bit, net in self.expand(master, pin, connections.get(pin)):
            if expanded_bit == bit or bit is None or expanded_bit is None:
                return None if net.startswith("const:") else self.find(net)
        return None


class Tracer:
    def __init__(self, modules, cells, top):
        self.modules = modules
        self.cells = cells
        self.top = top
        self.levels = {}
        self.passing = {}
        for name, cell in cells.items():
            inputs = [p for p, d in cell["pins"].items() if d.get("direction") == "input"]
            outputs = [p for p, d in cell["pins"].items() if d.get("direction") == "output"]
            if len(inputs) == 1 and len(outputs) == 1 and not cell["ff"] and not cell["latch"]:
                function = re.sub(r"[\s()]", "", cell["pins"][outputs[0]].get("function", ""))
                if function == inputs[0]:
                    self.passing[name] = (inputs[0], outputs[0], 0)
                elif function == "!" + inputs[0]:
                    self.passing[name] = (inputs[0], outputs[0], 1)

    def direction(self, master, pin):
        if master in self.cells:
            return self.cells[master]["pins"].get(pin, {}).get("direction")
        if master in self.modules:
            return self.modules[master].ports.get(pin)
        return None

    def width(self, master, pin):
        if master in self.modules:
            return self.modules[master].widths.get(pin)
        return None

    def level(self, name):
        if name not in self.levels:
            self.levels[name] = Level(self.modules[name], self.direction, self.width)
        return self.levels[name]

    def is_scan_flop(self, master):
        cell = self.cells.get(master)
        return cell is not None and cell["ff"] is not None and "SI" in cell["pins"] and "SE" in cell["pins"]

    def successors(self, stack, net):
        """Follow a net through buffers, inverters and hierarchy to scan inputs and scan_out ports."""
        found = []
        pending = [(tuple(stack), net, 0)]
        seen = set()
        while pending:
            stack, net, parity = pending.pop()
            if (stack, net) in seen or net is None:
                continue
            seen.add((stack, net))
            module_name = stack[-1][0] if stack else self.top
            level = self.level(module_name)
            for master, name, pin, bit in level.loads[net]:
                if self.is_scan_flop(master) and pin == "SI":
                    found.append(("flop", stack, name, parity))
                elif master in self.passing and pin == self.passing[master][0]:
                    output = level.pin_net(name, self.passing[master][1], None)
                    pending.append((stack, output, parity ^ self.passing[master][2]))
                elif master in self.modules:
                    child = self.level(master)
                    port = pin if bit is None else f"{pin}[{bit}]"
                    pending.append((stack + ((master, name),), child.find(port), parity))
            for port, bit, direction in level.port_of[net]:
                if direction != "output":
                    continue
                if not stack:
                    if port == "scan_out":
                        found.append(("out", stack, bit, parity))
                    continue
                parent_name = stack[-2][0] if len(stack) > 1 else self.top
                parent = self.level(parent_name)
                pending.append((stack[:-1], parent.pin_net(stack[-1][1], port, bit), parity))
        return found

    def driver(self, stack, net):
        """Find the cell that drives a net, up and down through the hierarchy, or the top port."""
        seen = set()
        while net is not None and (stack, net) not in seen:
            seen.add((stack, net))
            level = self.level(stack[-1][0] if stack else self.top)
            if net in level.drivers:
                master, name, pin, bit = level.drivers[net]
                if master not in self.modules:
                    return stack, master, name, pin
                stack = stack + ((master, name),)
                net = self.level(master).find(pin if bit is None else f"{pin}[{bit}]")
                continue
            inputs = [(port, bit) for port, bit, direction in level.port_of[net] if direction == "input"]
            if not inputs:
                return None
            if not stack:
                return stack, None, inputs[0][0], None
            parent = self.level(stack[-2][0] if len(stack) > 1 else self.top)
            net = parent.pin_net(stack[-1][1], *inputs[0])
            stack = stack[:-1]
        return None

    def clock_of(self, stack, instance):
        """Follow a flop's clock back through buffers, inverters and clock gates to a top port."""
        level = self.level(stack[-1][0] if stack else self.top)
        master = level.nets_of_instance[instance][0]
        net = level.pin_net(instance, self.cells[master]["ff"]["clocked_on"].strip(), None)
        for _ in range(200):
            found = self.driver(stack, net)
            if found is None:
                return None
            stack, master, name, pin = found
            if master is None:
                return name
            cell = self.cells.get(master, {})
            if master in self.passing:
                through = self.passing[master][0]
            elif cell.get("icg"):
                through = next(p for p, d in cell["pins"].items() if d.get("clock_gate_clock_pin") == "true")
            else:
                return None
            net = self.level(stack[-1][0] if stack else self.top).pin_net(name, through, None)
        return None

    def data_source_clock(self, stack, instance):
        """Name the clock of the flop that drives a flop's D pin through buffers and inverters alone."""
        level = self.level(stack[-1][0] if stack else self.top)
        net = level.pin_net(instance, "D", None)
        for _ in range(200):
            found = self.driver(stack, net)
            if found is None or found[1] is None:
                return None
            stack, master, name, pin = found
            if master in self.passing:
                net = self.level(stack[-1][0] if stack else self.top).pin_net(name, self.passing[master][0], None)
                continue
            if self.cells.get(master, {}).get("ff") is not None:
                return self.clock_of(stack, name)
            return None
        return None

    def trace(self, chain):
        top = self.level(self.top)
        net = top.find(f"scan_in[{chain}]")
        stack = ()
        flops = []
        self.places = []
        parity = 0
        visited = set()
        while True:
            found = self.successors(stack, net)
            if len(found) != 1:
                where = f"scan_in[{chain}]" if not flops else f"the flop {flops[-1]}"
                reached = ", ".join(f"{kind} {target}" for kind, _, target, _ in found) or "nothing"
                raise RuntimeError(f"chain {chain}: {where} reaches {reached}, where exactly one next stage must be")
            kind, stack, target, step_parity = found[0]
            parity ^= step_parity
            if kind == "out":
                if target != chain:
                    raise RuntimeError(f"chain {chain} ends at scan_out[{target}]")
                return flops, parity
            path = "/".join([entry[1] for entry in stack] + [target])
            if path in visited:
                raise RuntimeError(f"chain {chain} loops at {path}")
            visited.add(path)
            flops.append(path)
            self.places.append((stack, target))
            module_name = stack[-1][0] if stack else self.top
            level = self.level(module_name)
            net = level.pin_net(target, "QN" if "QN" in self.cells[level.nets_of_instance[target][0]]["pins"]
                                else "Q", None)
            parity ^= 1 if "QN" in self.cells[level.nets_of_instance[target][0]]["pins"] else 0

    def scan_flops(self, module_name=None, prefix=""):
        module = self.modules[module_name or self.top]
        result = []
        for master, name, connections in module.instances:
            if self.is_scan_flop(master):
                result.append(prefix + name)
            elif master in self.modules:
                result.extend(self.scan_flops(master, prefix + name + "/"))
        return result


def wrapper(module):
    lines = ["module scan_dut (core_clk, reg_clk, scan_en, scan_mode, scan_in, scan_out);"]
    width = module.widths["scan_in"]
    bits = max(width) - min(width) + 1
    lines += ["  input core_clk;", "  input reg_clk;", "  input scan_en;", "  input scan_mode;",
              f"  input [{bits - 1}:0] scan_in;", f"  output [{bits - 1}:0] scan_out;"]
    connections = []
    for port, direction in module.ports.items():
        if port in ("core_clk", "reg_clk", "scan_en", "scan_mode", "scan_in", "scan_out"):
            value = port
        elif direction != "input":
            value = ""
        elif port.endswith("_rst_n"):
            value = "1'b1"
        else:
            value = "'0"
        connections.append(f"    .{port}({value})")
    lines.append(f"  {module.name} dut (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--models", required=True, help="cell models to write")
    parser.add_argument("--wrapper", required=True, help="wrapper of the top to write")
    parser.add_argument("--chains", required=True, help="chain lengths and inversions to write")
    parser.add_argument("--members", required=True, help="flops of each chain to write")
    parser.add_argument("--clock", action="append", default=[],
                        help="FIRST-LAST=PORT: the clock port that chains FIRST to LAST must have")
    args = parser.parse_args()

    modules = read_netlists(args.netlist)
    if args.top not in modules:
        sys.exit(f"scan: no module {args.top} in the netlists")
    used = {master for module in modules.values() for master, _, _ in module.instances}
    cell_names = {master for master in used if master not in modules}
    log(f"{len(modules)} modules and {sum(len(m.instances) for m in modules.values())} instances read")

    # Write a model of every kit cell that the netlists use
    cells = read_liberty(args.liberty, cell_names)
    # Cells without Liberty and without connections are physical only (taps, fillers)
    connected = {master for module in modules.values() for master, _, pins in module.instances if pins}
    physical = sorted(name for name in cell_names if name not in cells and name not in connected)
    missing = sorted(name for name in cell_names
                     if name not in cells and name not in physical and not name.startswith("fakeram"))
    if missing:
        sys.exit(f"scan: no Liberty cell for {', '.join(missing)}")
    with open(args.models, "w") as handle:
        handle.write("// Generated by tests/scan/scan_prep.py from the kit's Liberty\n\n")
        for name in sorted(cells):
            handle.write(cell_model(cells[name]) + "\n\n")
        for name in physical:
            handle.write(f"module {name} ();\nendmodule\n\n")
    log(f"{len(cells)} cell models written to {args.models}")

    with open(args.wrapper, "w") as handle:
        handle.write("// Generated by tests/scan/scan_prep.py\n\n" + wrapper(modules[args.top]) + "\n")

    # Read the clock that each chain must have
    wanted = {}
    for entry in args.clock:
        match = re.fullmatch(r"(\d+)-(\d+)=(\w+)", entry)
        if not match:
            sys.exit(f"scan: --clock {entry} is not FIRST-LAST=PORT")
        for chain in range(int(match.group(1)), int(match.group(2)) + 1):
            wanted[chain] = match.group(3)

    # Trace every chain, account for every scan flop, and find each flop's clock
    tracer = Tracer(modules, cells, args.top)
    width = modules[args.top].widths["scan_in"]
    chained = {}
    failed = False
    with open(args.chains, "w") as chains, open(args.members, "w") as members:
        for chain in range(min(width), max(width) + 1):
            try:
                flops, parity = tracer.trace(chain)
            except RuntimeError as error:
                log(f"FAIL {error}")
                failed = True
                chains.write(f"{0:08x}\n")
                continue
            clocks = {tracer.clock_of(stack, name) for stack, name in tracer.places}
            named = ", ".join(sorted(str(clock) for clock in clocks))
            log(f"chain {chain}: {len(flops)} flops, {'inverting' if parity else 'not inverting'}, clock {named}")
            if len(clocks) != 1 or None in clocks:
                log(f"FAIL chain {chain} mixes clocks or has a flop whose clock reaches no port: {named}")
                failed = True
            elif chain in wanted and clocks != {wanted[chain]}:
                log(f"FAIL chain {chain} is on {named}, where the specification puts {wanted[chain]}")
                failed = True
            for (stack, name), flop in zip(tracer.places, flops):
                source = tracer.data_source_clock(stack, name)
                if source is not None and source not in clocks:
                    log(f"FAIL {flop} on chain {chain} samples a flop of {source} directly, as a synchronizer does")
                    failed = True
            chains.write(f"{(len(flops) << 1) | parity:08x}\n")
            for position, flop in enumerate(flops):
                members.write(f"{chain} {position} {flop}\n")
                if flop in chained:
                    log(f"FAIL {flop} is on chains {chained[flop]} and {chain}")
                    failed = True
                chained[flop] = chain
    every = tracer.scan_flops()
    off = [flop for flop in every if flop not in chained]
    log(f"{len(chained)} of {len(every)} scan flops are on a chain")
    for flop in off[:10]:
        log(f"FAIL {flop} is on no chain")
    if off or failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
