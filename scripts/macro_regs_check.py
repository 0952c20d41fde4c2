#!/usr/bin/env python3
# SRAM macro input register check

import argparse
import collections
import re
import sys

DEFAULT_NETLIST = "build/flow/results/ihp-sg13g2/ptt_chip/base/1_2_yosys.v"
MACRO_TYPE = re.compile(r"^RM_IHPSG13_1P_\w+$")
CONTROL_PORTS = ("A_MEN", "A_WEN", "A_REN")
ADDRESS_PORTS = ("A_ADDR",)
DATA_PORTS = ("A_DIN",)

# Output pins of the kit's cells, the SRAM macros and Yosys's internal cells
# The bond pin of a pad is left out, since on an input pad it is driven by the port.
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "Z", "L_HI", "L_LO", "GCLK", "p2c", "A_DOUT"}

SG13_FLOP = re.compile(r"^sg13g2_s?df\w+$")
YOSYS_FLOP = re.compile(r"^\$_(?:DFF|DFFE|SDFF|SDFFE|SDFFCE|DFFSR|DFFSRE|ALDFF|ALDFFE)_([NP])\w*_$")
BUFFER = re.compile(r"^(?:sg13g2_(?:buf|dlygate|dlyb)\w*|\$_BUF_)$")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_\w+$")
TIE = re.compile(r"^sg13g2_tie(?:hi|lo)\w*$")
INVERTER = re.compile(r"^(?:sg13g2_inv_\w+|\$_NOT_)$")

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<string>"[^"]*")
  | (?P<based>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_$][\w$]*)
  | (?P<symbol>[(){}\[\]:;,.=#])
""", re.S | re.X)
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "wand", "wor"}
SKIPPED = {"parameter", "localparam", "defparam"}


class Failure(Exception):
    pass


def tokenize(text):
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise Failure(f"line {line}: cannot read {text[position:position + 40]!r}")
        kind = match.lastgroup
        value = match.group()
        if kind == "escaped":
            tokens.append(("name", value[1:], line))
        elif kind not in ("space", "comment", "attribute"):
            tokens.append((kind, value, line))
        line += value.count("\n")
        position = match.end()
    return tokens


class Module:
    def __init__(self, name):
        self.name = name
        self.ranges = {}
        self.inputs = set()
        self.cells = []
        self.assigns = []


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.index = 0

    def peek(self, offset=0):
        if self.index + offset >= len(self.tokens):
            return ("end", "", self.tokens[-1][2] if self.tokens else 0)
        return self.tokens[self.index + offset]

    def take(self, value=None):
        token = self.peek()
        if token[0] == "end":
            raise Failure("the netlist ends in the middle of a statement")
        if value is not None and token[1] != value:
            raise Failure(f"line {token[2]}: expected {value!r}, found {token[1]!r}")
        self.index += 1
        return token

    def skip_statement(self):
        while self.take()[1] != ";":
            pass

    def bit_range(self):
        self.take("[")
        msb = int(self.take()[1])
        self.take(":")
        lsb = int(self.take()[1])
        self.take("]")
        return msb, lsb

    def modules(self):
        found = []
        while self.peek()[0] != "end":
            token = self.take()
            if token[1] != "module":
                raise Failure(f"line {token[2]}: expected a module, found {token[1]!r}")
            found.append(self.module())
        return found

    def module(self):
        module = Module(self.take()[1])
        self.skip_statement()
        while True:
            token = self.peek()
            if token[0] == "end":
                raise Failure(f"module {module.name} has no endmodule")
            keyword = token[1] if token[0] == "name" else None
            if keyword == "endmodule":
                self.take()
                return module
            if keyword in DECLARATIONS:
                self.declaration(module)
            elif keyword == "assign":
                self.take()
                while True:
                    left = self.expression()
                    self.take("=")
                    right = self.expression()
                    module.assigns.append((left, right, token[2]))
                    if self.take()[1] == ";":
                        break
            elif keyword in SKIPPED:
                self.skip_statement()
            elif keyword in ("always", "initial", "always_ff", "always_comb", "function", "task", "generate"):
                raise Failure(f"line {token[2]}: behavioural code ({keyword}); "
                              "write the netlist with write_verilog -noexpr")
            elif token[0] == "name":
                module.cells.append(self.instance())
            else:
                raise Failure(f"line {token[2]}: cannot parse {token[1]!r} in module {module.name}")

    def declaration(self, module):
        kind = self.take()[1]
        if self.peek()[1] in ("wire", "reg", "signed"):
            self.take()
        if self.peek()[1] == "signed":
            self.take()
        width = self.bit_range() if self.peek()[1] == "[" else None
        while True:
            name = self.take()[1]
            if width is not None:
                module.ranges[name] = width
            if kind == "input":
                module.inputs.add(name)
            if self.peek()[1] == "=":
                self.take()
                self.expression()
            if self.take()[1] == ";":
                return

    def instance(self):
        cell_type = self.take()[1]
        if self.peek()[1] == "#":
            self.take()
            self.take("(")
            depth = 1
            while depth:
                depth += {"(": 1, ")": -1}.get(self.take()[1], 0)
        name, line = self.take()[1:]
        self.take("(")
        ports = {}
        while self.peek()[1] != ")":
            if self.take()[1] != ".":
                raise Failure(f"line {line}: {name} connects its ports by position")
            port = self.take()[1]
            self.take("(")
            ports[port] = [] if self.peek()[1] == ")" else self.expression()
            self.take(")")
            if self.peek()[1] == ",":
                self.take()
        self.take(")")
        self.take(";")
        return {"type": cell_type, "name": name, "ports": ports, "line": line}

    def expression(self):
        """Bits of a net expression, most significant first: (name, index) or ('', constant)."""
        token = self.take()
        if token[1] == "{":
            if self.peek()[0] == "number" and self.peek(1)[1] == "{":
                count = int(self.take()[1])
                self.take("{")
                bits = self.concatenation() * count
                self.take("}")
            else:
                bits = self.concatenation()
            self.take("}")
            return bits
        if token[0] == "based":
            match = re.match(r"^(\d*)\s*'[sS]?([bBoOdDhH])\s*(\S+)$", token[1])
            width = int(match[1]) if match[1] else 32
            digits = match[3].replace("_", "")
            base = match[2].lower()
            if base == "d":
                text = format(int(digits), "b") if digits.isdigit() else "x" * width
            else:
                bits_per_digit = {"b": 1, "o": 3, "h": 4}[base]
                text = "".join(
                    digit * bits_per_digit if digit.lower() in "xz?" else format(int(digit, 16), "b").zfill(bits_per_digit)
                    for digit in digits)
            text = text.rjust(width, text[0] if text[0] in "xz?" else "0")[-width:]
            return [("", bit) for bit in text]
        if token[0] == "number":
            return [("", bit) for bit in format(int(token[1]), "b").zfill(32)]
        if token[0] != "name":
            raise Failure(f"line {token[2]}: cannot parse {token[1]!r} in a net expression")
        name = token[1]
        if self.peek()[1] == "[":
            self.take()
            first = int(self.take()[1])
            last = first
            if self.peek()[1] == ":":
                self.take()
                last = int(self.take()[1])
            self.take("]")
            step = -1 if first >= last else 1
            return [(name, index) for index in range(first, last + step, step)]
        return [("whole", name)]

    def concatenation(self):
        bits = self.expression()
        while self.peek()[1] == ",":
            self.take()
            bits += self.expression()
        return bits


def expand(module, bits):
    """Resolve whole-net references by the declared ranges."""
    result = []
    for bit in bits:
        if bit[0] == "whole":
            name = bit[1]
            if name in module.ranges:
                msb, lsb = module.ranges[name]
                step = -1 if msb >= lsb else 1
                result += [(name, index) for index in range(msb, lsb + step, step)]
            else:
                result.append((name, None))
        else:
            result.append(bit)
    return result


def bit_name(bit):
    name, index = bit
    if name == "":
        return f"constant {index}"
    return name if index is None else f"{name} [{index}]"


def pin_bits(module, cell, port):
    """Map each bit of a port to its net: PORT or PORT[i], counted from the right."""
    bits = expand(module, cell["ports"].get(port, []))
    if len(bits) == 1:
        return [(port, bits[0])]
    return [(f"{port}[{len(bits) - 1 - position}]", bit) for position, bit in enumerate(bits)]


class Netlist:
    def __init__(self, module):
        self.module = module
        self.alias = {}
        self.constant = {}
        self.drivers = collections.defaultdict(list)
        self.cells = {cell["name"]: cell for cell in module.cells}

        # Join the nets of the assignments
        for left, right, line in module.assigns:
            left, right = expand(module, left), expand(module, right)
            if len(left) != len(right):
                right = [("", "0")] * (len(left) - len(right)) + right if len(right) < len(left) else right[-len(left):]
            for target, source in zip(left, right):
                if source[0] == "":
                    self.constant[self.find(target)] = source[1]
                else:
                    self.join(target, source)

        # Record the driver of every net
        for cell in module.cells:
            for port in cell["ports"]:
                if port not in OUTPUT_PINS:
                    continue
                for pin, bit in pin_bits(module, cell, port):
                    if bit[0] != "":
                        self.drivers[self.find(bit)].append((cell["name"], pin))
        for name in module.inputs:
            for bit in expand(module, [("whole", name)]):
                self.drivers[self.find(bit)].append(("port", name))

    def find(self, bit):
        root = bit
        while root in self.alias:
            root = self.alias[root]
        while bit != root:
            self.alias[bit], bit = root, self.alias[bit]
        return root

    def join(self, one, other):
        one, other = self.find(one), self.find(other)
        if one != other:
            self.alias[one] = other
            if one in self.constant:
                self.constant[other] = self.constant.pop(one)

    def trace(self, bit, clock=False):
        """Follow a net back through buffers and inverters, on a clock also through clock gates."""
        stages = []
        inversions = 0
        for _ in range(100):
            if bit[0] == "":
                return {"kind": "constant", "name": bit[1], "stages": stages, "net": bit}
            root = self.find(bit)
            if root in self.constant:
                return {"kind": "constant", "name": self.constant[root], "stages": stages, "net": root}
            drivers = self.drivers.get(root, [])
            if not drivers:
                raise Failure(f"net {bit_name(bit)} has no driver")
            if len(drivers) > 1:
                raise Failure(f"net {bit_name(bit)} has {len(drivers)} drivers")
            name, pin = drivers[0]
            if name == "port":
                return {"kind": "port", "name": pin, "pin": "", "stages": stages, "inversions": inversions,
                        "net": root}
            cell = self.cells[name]
            if TIE.match(cell["type"]):
                return {"kind": "constant", "name": "1" if pin == "L_HI" else "0", "stages": stages, "net": root}
            if pin == "Q_N":
                inversions += 1
            gate = clock and CLOCK_GATE.match(cell["type"])
            if BUFFER.match(cell["type"]) or INVERTER.match(cell["type"]) or gate:
                stages.append(f"{cell['type']} {name}")
                inversions += 1 if INVERTER.match(cell["type"]) else 0
                inputs = pin_bits(self.module, cell, "CLK" if gate else "A")
                if len(inputs) != 1:
                    raise Failure(f"{cell['type']} {name} has no input A")
                bit = inputs[0][1]
                continue
            return {"kind": "cell", "name": name, "pin": pin, "cell": cell, "stages": stages,
                    "inversions": inversions, "net": root}
        raise Failure(f"no driver found within 100 stages of {bit_name(bit)}")


def flop_edge(cell):
    """Clock pin and active edge of a flop cell, or None for a cell that is no flop."""
    if SG13_FLOP.match(cell["type"]):
        return "CLK", "rise"
    match = YOSYS_FLOP.match(cell["type"])
    if match:
        return "C", "rise" if match[1] == "P" else "fall"
    return None


def main():
    parser = argparse.ArgumentParser(description="Check that each SRAM macro has its own control registers")
    parser.add_argument("--netlist", default=DEFAULT_NETLIST)
    args = parser.parse_args()

    # Read the netlist
    print(f"macro_regs: reading {args.netlist}")
    try:
        with open(args.netlist) as handle:
            text = handle.read()
    except OSError as error:
        print(f"FAIL macro_regs: cannot read {args.netlist}: {error.strerror}")
        return 1
    try:
        modules = Parser(tokenize(text)).modules()
    except Failure as error:
        print(f"FAIL macro_regs: {args.netlist}: {error}")
        return 1
    defined = {module.name for module in modules}
    holders = [module for module in modules if any(MACRO_TYPE.match(cell["type"]) for cell in module.cells)]
    print(f"macro_regs: {len(modules)} modules, {sum(len(module.cells) for module in modules)} cells")
    if not holders:
        print(f"FAIL macro_regs: {args.netlist} holds no RM_IHPSG13_1P_* macros")
        return 1
    if len(holders) > 1:
        print(f"FAIL macro_regs: macros in {len(holders)} modules; the check reads a flat netlist")
        return 1
    module = holders[0]
    try:
        netlist = Netlist(module)
    except Failure as error:
        print(f"FAIL macro_regs: {error}")
        return 1
    macros = sorted(cell["name"] for cell in module.cells if MACRO_TYPE.match(cell["type"]))
    print(f"macro_regs: module {module.name}, {len(module.cells)} cells, {len(macros)} SRAM macros")

    # Trace every control, address and data pin to its driver
    ports = CONTROL_PORTS + ADDRESS_PORTS + DATA_PORTS
    findings = collections.defaultdict(list)
    loads = collections.defaultdict(set)
    drives = {}
    tied = collections.defaultdict(list)
    traced = 0
    bridged = []
    for macro in macros:
        cell = netlist.cells[macro]
        for port in ports:
            if not cell["ports"].get(port):
                findings["trace"].append(f"{macro}/{port} is not connected")
                continue
            for pin, bit in pin_bits(module, cell, port):
                try:
                    driver = netlist.trace(bit)
                except Failure as error:
                    findings["trace"].append(f"{macro}/{pin}: {error}")
                    continue
                traced += 1
                if driver["kind"] == "constant":
                    # Synthesis removes the flop of a constant address or data bit
                    if port in CONTROL_PORTS:
                        findings["a"].append(f"{macro}/{pin} is tied to {driver['name']}")
                    else:
                        tied[macro].append(pin)
                    continue
                drives[(macro, pin)] = driver
                if driver["stages"]:
                    bridged.append(f"{macro}/{pin} through {', '.join(driver['stages'])}")
                if driver["kind"] == "cell" and driver["cell"]["type"] in defined:
                    findings["trace"].append(f"{macro}/{pin} is driven by the submodule {driver['name']}; "
                                             "the check reads a flat netlist")
                    continue
                loads[driver["name"]].add(macro)

    # Require a flop on each pin (a)
    flops = {}
    for (macro, pin), driver in drives.items():
        if driver["kind"] == "port":
            findings["a"].append(f"{macro}/{pin} comes from the input port {driver['name']}")
            continue
        edge = flop_edge(driver["cell"])
        if edge is None:
            findings["a"].append(f"{macro}/{pin} is driven by {driver['cell']['type']} {driver['name']}")
            continue
        flops[driver["name"]] = edge

    def port_of(pin):
        return re.sub(r"\[\d+\]$", "", pin)

    control = {driver["name"] for (macro, pin), driver in drives.items()
               if port_of(pin) in CONTROL_PORTS and driver["name"] in flops}

    # Require one macro per control flop (b)
    # A control flop counts as shared also where it reaches another macro's address or data pin.
    shared = {name: sorted(loads[name]) for name in control if len(loads[name]) > 1}
    for name, loaded in sorted(shared.items()):
        findings["b"].append(f"{name} drives {len(loaded)} macros: {', '.join(loaded)}")

    # Require the control flop inside the macro's own wrapper (c)
    foreign = set()
    for (macro, pin), driver in sorted(drives.items()):
        wrapper = macro.rsplit(".", 1)[0]
        if driver["name"] in control and not driver["name"].startswith(wrapper + "."):
            foreign.add((macro, driver["name"]))
    for macro, name in sorted(foreign):
        findings["c"].append(f"{macro} is driven by {name}, outside {macro.rsplit('.', 1)[0]}")

    # Record the shared address and data flops
    side_by_side = {}
    for label, group in (("address", ADDRESS_PORTS), ("data", DATA_PORTS)):
        names = {driver["name"] for (macro, pin), driver in drives.items()
                 if port_of(pin) in group and driver["name"] in flops and driver["name"] not in control}
        side_by_side[label] = collections.Counter(tuple(sorted(loads[name])) for name in names if len(loads[name]) > 1)

    # Require the falling edge of the macro's clock (d)
    # The flop's clock and the macro's A_CLK are each followed back through buffers and
    # inverters; only where both reach the same net can the edges be compared.
    untold = collections.defaultdict(set)
    edges = {}
    for (macro, pin), driver in drives.items():
        if driver["name"] not in flops or driver["name"] in edges:
            continue
        clock_pin, edge = flops[driver["name"]]
        try:
            flop_clock = netlist.trace(pin_bits(module, driver["cell"], clock_pin)[0][1], clock=True)
            macro_clock = netlist.trace(pin_bits(module, netlist.cells[macro], "A_CLK")[0][1], clock=True)
        except (Failure, IndexError) as error:
            untold[f"clock not traced: {error}"].add(driver["name"])
            continue
        if flop_clock["net"] != macro_clock["net"]:
            untold[f"clock {bit_name(flop_clock['net'])} is not that of {macro}/A_CLK"].add(driver["name"])
            continue
        inverted = (flop_clock["inversions"] - macro_clock["inversions"]) % 2
        edges[driver["name"]] = "fall" if (edge == "fall") != bool(inverted) else "rise"
        if edges[driver["name"]] != "fall":
            findings["d"].append(f"{driver['name']} ({driver['cell']['type']}) launches on the rising edge "
                                 f"of {macro}/A_CLK")

    # Summarize each macro
    def count_pins(macro, group):
        return sum(len(pin_bits(module, netlist.cells[macro], port)) for port in group)

    own_count = 0
    for macro in macros:
        own = {driver["name"] for (name, pin), driver in drives.items()
               if name == macro and port_of(pin) in CONTROL_PORTS and driver["name"] in control
               and driver["name"] not in shared and (macro, driver["name"]) not in foreign}
        own_count += len(own)
        line = (f"{count_pins(macro, CONTROL_PORTS)} control pins on {len(own)} own registers, "
                f"{count_pins(macro, ADDRESS_PORTS)} address pins, {count_pins(macro, DATA_PORTS)} data pins")
        if tied[macro]:
            line += f", {len(tied[macro])} tied to a constant"
        print(f"macro_regs: {macro}: {line}")
    for line in bridged[:10]:
        print(f"macro_regs: buffered pin {line}")
    if len(bridged) > 10:
        print(f"macro_regs: {len(bridged) - 10} more buffered pins")

    # Report the shared address and data flops
    for label, groups in side_by_side.items():
        if not groups:
            continue
        print(f"INFO macro_regs: {sum(groups.values())} {label} registers shared between macros side by side, "
              "as synthesized")
        for loaded, count in sorted(groups.items()):
            print(f"  {count} drive {', '.join(loaded)}")

    # Report each rule
    def report(key, title, passed):
        if findings[key]:
            print(f"FAIL macro_regs: {title}: {len(findings[key])} findings, first {findings[key][0]}")
            for line in findings[key][1:12]:
                print(f"  {line}")
            if len(findings[key]) > 12:
                print(f"  and {len(findings[key]) - 12} more")
        else:
            print(f"PASS macro_regs: {title}: {passed}")

    pin_count = sum(count_pins(macro, ports) for macro in macros)
    tied_count = sum(len(pins) for pins in tied.values())
    report("trace", "pins traced", f"{traced} of {pin_count} pins of {len(macros)} macros, "
           f"{tied_count} address and data pins tied to a constant")
    report("a", "(a) flop drivers", f"{len(flops)} flops drive the {len(drives)} pins")
    report("b", "(b) shared control registers", "no flop drives control pins of two macros")
    report("c", "(c) own wrapper", f"the {len(control)} control flops lie in their macro's wrapper")
    if findings["d"] or not untold:
        report("d", "(d) falling edge", f"{len(edges)} flops launch on the falling edge of the macro clock")
    if untold:
        skipped = set().union(*untold.values())
        print(f"SKIP macro_regs: (d) falling edge: the netlist does not tell the edge of {len(skipped)} flops, "
              f"{len(edges) - len(findings['d'])} of the others launch on the falling edge")
        for reason, names in sorted(untold.items()):
            print(f"  {len(names)} flops, {reason}, first {min(names)}")

    failed = [key for key in ("trace", "a", "b", "c", "d") if findings[key]]
    if failed:
        print(f"macro_regs: FAIL ({sum(len(findings[key]) for key in failed)} findings)")
        return 1
    print(f"macro_regs: PASS {len(macros)} macros, {own_count} own control registers, "
          f"{sum(side_by_side['address'].values())} shared address registers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
