#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=#]")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
PASS_THROUGH = re.compile(r"^(BUF|HB|INV)\w*_ASAP7_75t_")
INVERTER = re.compile(r"^INV\w*_ASAP7_75t_")
AND_GATE = re.compile(r"^AND2\w*_ASAP7_75t_")
SCAN_FLOP = re.compile(r"^SDFH\w*_ASAP7_75t_")
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL)\w*_ASAP7_75t_")
SYNCHRONIZER_FLOPS = 2


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.aliases = {}

    def bits(self, name):
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    def find(self, net):
        root = net
        while self.aliases.get(root, root) != root:
            root = self.aliases[root]
        while self.aliases.get(net, net) != root:
            self.aliases[net], net = root, self.aliases[net]
        return root

    def join(self, first, second):
        if first.startswith("const") or second.startswith("const"):
            return
        first, second = self.find(first), self.find(second)
        if first != second:
            self.aliases[first] = second


def constant_bits(token):
    width, value = token.split("'")
    base = value[0].lower() if value[0].lower() in "bhdo" else value[1].lower()
    digits = value[value.lower().index(base) + 1:].replace("_", "").lower()
    if base == "d":
        bits = bin(int(digits))[2:]
    else:
        size = {"b": 1, "o": 3, "h": 4}[base]
        bits = "".join(digit * size if digit in "xz" else bin(int(digit, 16))[2:].zfill(size) for digit in digits)
    width = int(width) if width else len(bits)
    bits = bits.rjust(width, "0")[-width:]
    return [f"const{bit}" for bit in bits]


class Parser:
    def __init__(self, text):
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.tokens = TOKEN.findall(text)
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise NetlistError(f"expected {expected or 'a token'}, found {token} at token {self.position}")
        self.position += 1
        return token

    def skip_statement(self):
        while self.take() != ";":
            pass

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.take() == "module":
                module = self.module()
                found[module.name] = module
        return found

    def range(self):
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def module(self):
        module = Module(self.take())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                token = self.take()
                if token != ",":
                    module.ports.append(token)
            self.take(")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.declaration(module, token)
            elif token == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"{module.name}: assign of {len(right)} bits to {len(left)}")
                for first, second in zip(left, right):
                    module.join(first, second)
            elif re.match(r"[A-Za-z_\\]", token):
                self.instance(module, token)
            else:
                raise NetlistError(f"{module.name}: unexpected {token}")

    def declaration(self, module, kind):
        bounds = self.range() if self.peek() == "[" else None
        while True:
            name = self.take()
            if bounds:
                module.ranges[name] = bounds
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
            if self.take() == ";":
                return

    def instance(self, module, cell):
        if self.peek() == "#":
            self.take("#")
            self.balanced()
        name = self.take()
        pins = {}
        self.take("(")
        while self.peek() != ")":
            if self.take() == ",":
                continue
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression(module) if self.peek() != ")" else []
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name.lstrip("\\"), pins))

    def balanced(self):
        depth = 0
        while True:
            token = self.take()
            depth += token == "("
            depth -= token == ")"
            if depth == 0:
                return

    def expression(self, module):
        token = self.take()
        if token == "{":
            bits = []
            if re.fullmatch(r"\d+", self.peek() or "") and self.tokens[self.position + 1] == "{":
                count = int(self.take())
                inner = self.expression(module)
                self.take("}")
                return inner * count
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if "'" in token:
            return constant_bits(token)
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{token}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{token}[{high}]"]
        return module.bits(token)


class Design:
    def __init__(self, modules):
        self.modules = modules
        self.loads = {}
        self.chains = {}

    def port_bits(self, module, name):
        return module.bits(name)

    def module_loads(self, module):
        if module.name in self.loads:
            return self.loads[module.name]
        loads = defaultdict(list)
        for cell, name, pins in module.instances:
            child = self.modules.get(cell)
            for pin, bits in pins.items():
                if child is not None:
                    if child.directions.get(pin) != "input":
                        continue
                    for net, pin_bit in zip(bits, child.bits(pin)):
                        loads[module.find(net)].append((cell, name, pin_bit, pins))
                elif pin not in OUTPUT_PINS and len(bits) == 1:
                    loads[module.find(bits[0])].append((cell, name, pin, pins))
        self.loads[module.name] = loads
        return loads

    def enable_nets(self, module):
        # The scan enable and every net that a buffer tree drives from it.
        loads = self.module_loads(module)
        found = set()
        pending = [module.find("scan_en")]
        while pending:
            net = pending.pop()
            if net in found:
                continue
            found.add(net)
            for cell, name, pin, pins in loads.get(net, []):
                if re.match(r"^(BUF|HB)\w*_ASAP7_75t_", cell):
                    pending.append(module.find(pins["Y"][0]))
        return found

    def scan_out_index(self, module, net):
        for port in ("scan_out",):
            for index, bit in enumerate(reversed(module.bits(port))):
                if module.find(bit) == net and module.directions.get(port) == "output":
                    return index
        return None

    def next_stop(self, module, net, enable):
        # Walks buffers, inverters and the gate on the scan output from a net,
        # to the next scan input, the next partition or the scan output port.
        loads = self.module_loads(module)
        stops = []
        seen = set()
        pending = [(net, 0)]
        while pending:
            net, parity = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            index = self.scan_out_index(module, net)
            if index is not None:
                stops.append(("port", index, parity, None))
            for cell, name, pin, pins in loads.get(net, []):
                if SCAN_FLOP.match(cell) and pin == "SI":
                    stops.append(("flop", name, parity, pins))
                elif cell in self.modules and re.fullmatch(r"scan_in\[\d+\]", pin):
                    stops.append(("child", name, parity, (cell, int(pin[8:-1]), pins)))
                elif PASS_THROUGH.match(cell) and pin == "A":
                    pending.append((module.find(pins["Y"][0]), parity ^ bool(INVERTER.match(cell))))
                elif AND_GATE.match(cell) and pin in ("A", "B"):
                    other = pins["B" if pin == "A" else "A"]
                    if other and module.find(other[0]) in enable:
                        pending.append((module.find(pins["Y"][0]), parity))
        return stops

    def chain(self, module_name, index):
        # Flops of chain index of a module, in shift order, its inversions and
        # its exit index, with names relative to the module.
        key = (module_name, index)
        if key in self.chains:
            return self.chains[key]
        module = self.modules[module_name]
        if "scan_in" not in module.directions:
            raise NetlistError(f"{module_name} has no scan_in port")
        bits = list(reversed(module.bits("scan_in")))
        if index >= len(bits):
            raise NetlistError(f"{module_name} has no scan_in[{index}]")
        enable = self.enable_nets(module)
        net = module.find(bits[index])
        flops = []
        inversions = 0
        seen = set()
        while True:
            stops = self.next_stop(module, net, enable)
            if len(stops) != 1:
                where = flops[-1] if flops else f"scan_in[{index}]"
                if not stops:
                    raise NetlistError(f"{module_name} chain {index} ends after {where} ({len(flops)} flops)")
                raise NetlistError(f"{module_name} chain {index} forks after {where}: "
                                   + ", ".join(str(stop[1]) for stop in stops[:4]))
            kind, name, parity, detail = stops[0]
            inversions += parity
            if kind == "port":
                self.chains[key] = (flops, inversions, name)
                return self.chains[key]
            if kind == "flop":
                if name in seen:
                    raise NetlistError(f"{module_name} chain {index} loops at {name}")
                seen.add(name)
                flops.append(name)
                inversions += 1
                net = module.find(detail["QN"][0])
            else:
                cell, child_index, pins = detail
                inner, inner_inversions, exit_index = self.chain(cell, child_index)
                if exit_index != child_index:
                    raise NetlistError(f"{cell} chain {child_index} leaves on scan_out[{exit_index}]")
                flops += [f"{name}/{flop}" for flop in inner]
                inversions += inner_inversions
                outputs = list(reversed(pins.get("scan_out", [])))
                if child_index >= len(outputs):
                    raise NetlistError(f"{name} scan_out[{child_index}] is not connected")
                net = module.find(outputs[child_index])

    def flops(self, module_name, prefix=""):
        scan, plain = [], []
        for cell, name, pins in self.modules[module_name].instances:
            if SCAN_FLOP.match(cell):
                scan.append(prefix + name)
            elif PLAIN_FLOP.match(cell):
                plain.append(prefix + name)
            elif cell in self.modules:
                inner_scan, inner_plain = self.flops(cell, f"{prefix}{name}/")
                scan += inner_scan
                plain += inner_plain
        return scan, plain


def wrapper(module, width):
    # The level's ports tied for shift: every clock on the shift clock, the
    # scan enable and test mode high, resets inactive, other inputs low.
    lines = ["module scan_shift_dut (",
             "  input  logic clk,",
             "  input  logic scan_enable,",
             f"  input  logic [{width - 1}:0] scan_in,",
             f"  output logic [{width - 1}:0] scan_out",
             ");", "", f"  {module.name} dut ("]
    connections = []
    for port in module.ports:
        direction = module.directions.get(port)
        if port in ("clk", "core_clk", "fabric_clk"):
            value = "clk"
        elif port == "scan_en":
            value = "scan_enable"
        elif port == "test_mode":
            value = "1'b1"
        elif port in ("scan_in", "scan_out"):
            value = port
        elif port.endswith("_rst_n"):
            value = "1'b1"
        elif direction == "input":
            value = "'0"
        else:
            value = ""
        connections.append(f"    .{port}({value})")
    lines.append(",\n".join(connections))
    lines += ["  );", "", "endmodule", ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Traces the scan chains of a netlist.")
    parser.add_argument("top", help="module of the level")
    parser.add_argument("netlists", nargs="+", help="the level's netlist, then those of its partitions")
    parser.add_argument("--table", help="chain table for the bench: index, flops, inverting")
    parser.add_argument("--wrapper", help="scan_shift_dut module for the bench")
    arguments = parser.parse_args()

    modules = {}
    try:
        for path in arguments.netlists:
            with open(path) as netlist:
                modules.update(Parser(netlist.read()).modules())
        if arguments.top not in modules:
            raise NetlistError(f"no module {arguments.top} in {' '.join(arguments.netlists)}")
        design = Design(modules)
        top = modules[arguments.top]
        width = len(top.bits("scan_in")) if "scan_in" in top.directions else 0
        if width == 0 or len(top.bits("scan_out")) != width:
            raise NetlistError(f"{arguments.top} needs scan_in and scan_out of one width")

        rows = []
        failures = 0
        on_chains = []
        for index in range(width):
            try:
                flops, inversions, exit_index = design.chain(arguments.top, index)
            except NetlistError as error:
                print(f"chain {index}: FAIL ({error})")
                failures += 1
                continue
            ok = exit_index == index and flops
            failures += not ok
            on_chains += flops
            rows.append((index, len(flops), inversions % 2))
            print(f"chain {index}: {len(flops)} flops, {inversions} inversions, scan_in[{index}] to scan_out[{exit_index}]"
                  f"{', ' + flops[0] + ' to ' + flops[-1] if flops else ''}  {'pass' if ok else 'FAIL'}")

        scan, plain = design.flops(arguments.top)
        missing = sorted(set(scan) - set(on_chains))
        twice = len(on_chains) - len(set(on_chains))
        allowed = [name for name in plain if "reset_synchronizer" in name]
        others = [name for name in plain if name not in allowed]
        ok = not missing and not twice and not others and len(allowed) <= SYNCHRONIZER_FLOPS
        failures += not ok
        print(f"scan flops {len(scan)}, on chains {len(on_chains)}, left off {len(missing)}, on two chains {twice}, "
              f"plain flops {len(plain)} (reset synchronizer {len(allowed)} of {SYNCHRONIZER_FLOPS} allowed)"
              f"{', such as ' + ' '.join((missing + others)[:3]) if missing or others else ''}  {'pass' if ok else 'FAIL'}")
    except (OSError, NetlistError, ValueError, KeyError, IndexError) as error:
        print(f"scan_chains: FAIL ({type(error).__name__}: {error})")
        return 1

    if arguments.table:
        with open(arguments.table, "w") as table:
            table.writelines(f"{index} {length} {inverting}\n" for index, length, inverting in rows)
    if arguments.wrapper:
        with open(arguments.wrapper, "w") as output:
            output.write(wrapper(top, width))
    print(f"scan_chains {arguments.top}: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
