#!/usr/bin/env python3
# ==============================================================================
#  trace_chains.py    scan chains traced from a gate-level netlist
# ==============================================================================

import argparse
import re
import sys

CHAIN_COUNT    = 8
RING_CHAIN     = 7
CHAIN_CLOCKS   = ["core_clk"] * RING_CHAIN + ["ring_clk"]
BALANCE_PCT    = 5.0

PASS_THROUGH   = {"sg13g2_buf_": ("A", False), "sg13g2_dlygate": ("A", False), "sg13g2_inv_": ("A", True)}
CLOCK_GATES    = ("sg13g2_slgcp_", "sg13g2_lgcp_")
SPARE_PREFIX   = "spare_"

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|/\*.*?\*/|//[^\n]*|\S", re.S)
DECLARATION = re.compile(r"\b(input|output|inout)\b((?:\s*(?:wire|reg|logic|\[[^\]]*\]))*)\s*"
                         r"([A-Za-z_][\w$]*(?:\s*,\s*(?!input\b|output\b|inout\b)[A-Za-z_][\w$]*)*)")


class NetlistError(Exception):
    pass


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


# ------------------------------------------------------------------------------
#  Cell pins
# ------------------------------------------------------------------------------

def read_cell_pins(paths):
    pins = {}
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            directions = pins.setdefault(match.group(1), {})
            for declaration in DECLARATION.finditer(match.group(2)):
                for name in declaration.group(3).split(","):
                    directions[name.strip()] = declaration.group(1)
    return pins


# ------------------------------------------------------------------------------
#  Netlist
# ------------------------------------------------------------------------------

class Netlist:

    def __init__(self, path, cell_pins):
        self.cell_pins = cell_pins
        self.ports = {}
        self.instances = {}
        self.drivers = {}
        self.loads = {}
        with open(path) as handle:
            tokens = [token for token in TOKEN.findall(handle.read()) if not token.startswith(("//", "/*"))]
        self.tokens = tokens
        self.position = 0
        self.parse(cell_pins)

    def next(self):
        if self.position >= len(self.tokens):
            raise NetlistError("unexpected end of netlist")
        token = self.tokens[self.position]
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else ""

    def expect(self, wanted):
        token = self.next()
        if token != wanted:
            raise NetlistError(f"expected '{wanted}', found '{token}' near token {self.position}")

    def name(self):
        token = self.next()
        return token[1:] if token.startswith("\\") else token

    def range(self):
        self.expect("[")
        high = int(self.next())
        self.expect(":")
        low = int(self.next())
        self.expect("]")
        return high, low

    # One net, a bit of a vector or a constant, or a concatenation of them
    def expression(self):
        if self.peek() == "{":
            self.next()
            nets = []
            while True:
                nets += self.expression()
                token = self.next()
                if token == "}":
                    return nets
                if token != ",":
                    raise NetlistError(f"unexpected '{token}' in a concatenation")
        token = self.peek()
        if re.match(r"\d", token):
            self.next()
            return [None]
        net = self.name()
        if self.peek() == "[":
            self.next()
            index = self.next()
            if self.peek() == ":":
                raise NetlistError(f"part select of {net} is not handled")
            self.expect("]")
            net = f"{net}[{index}]"
        return [net]

    def parse(self, cell_pins):
        self.expect("module")
        self.top = self.name()
        self.expect("(")
        while self.next() != ")":
            pass
        self.expect(";")

        while True:
            keyword = self.next()
            if keyword == "endmodule":
                break
            if keyword in ("input", "output", "inout", "wire"):
                width = self.range() if self.peek() == "[" else None
                names = [self.name()]
                while self.peek() == ",":
                    self.next()
                    names.append(self.name())
                self.expect(";")
                if keyword == "wire":
                    continue
                for name in names:
                    bits = [name] if width is None else [f"{name}[{bit}]" for bit in range(width[1], width[0] + 1)]
                    for bit in bits:
                        self.ports[bit] = keyword
                        if keyword == "input":
                            self.drivers[bit] = ("port", bit)
                continue
            if keyword == "assign":
                target = self.expression()
                self.expect("=")
                source = self.expression()
                self.expect(";")
                if len(target) != 1 or len(source) != 1:
                    raise NetlistError("only single-bit assignments are handled")
                if source[0] is not None:
                    self.drivers[target[0]] = ("assign", source[0])
                continue

            master = keyword[1:] if keyword.startswith("\\") else keyword
            instance = self.name()
            if master not in cell_pins:
                raise NetlistError(f"no model for cell {master} ({instance})")
            directions = cell_pins[master]
            connections = {}
            self.expect("(")
            while self.peek() != ")":
                self.expect(".")
                pin = self.next()
                self.expect("(")
                nets = self.expression() if self.peek() != ")" else []
                self.expect(")")
                if self.peek() == ",":
                    self.next()
                if pin not in directions:
                    raise NetlistError(f"cell {master} has no pin {pin} ({instance})")
                connections[pin] = nets
                for net in nets:
                    if net is None:
                        continue
                    if directions[pin] == "output":
                        if net in self.drivers:
                            raise NetlistError(f"net {net} has two drivers")
                        self.drivers[net] = (instance, pin)
                    else:
                        self.loads.setdefault(net, []).append((instance, pin))
            self.expect(")")
            self.expect(";")
            self.instances[instance] = (master, connections)

    def pin_net(self, instance, pin):
        nets = self.instances[instance][1].get(pin, [])
        return nets[0] if len(nets) == 1 else None


# ------------------------------------------------------------------------------
#  Tracing
# ------------------------------------------------------------------------------

def pass_through(master):
    for prefix, entry in PASS_THROUGH.items():
        if master.startswith(prefix):
            return entry
    return None


# Walks back from a scan output to its scan input, through buffers, inverters
# and scan flops entered at Q and left at SCD.
def trace_chain(netlist, index):
    output = f"scan_out[{index}]"
    if netlist.ports.get(output) != "output":
        raise NetlistError(f"port {output} not found")
    net = output
    flops = []
    inverted = False
    seen = set()
    while True:
        if net is None:
            where = flops[0] if flops else output
            raise NetlistError(f"chain {index} is tied to a constant ahead of {where}")
        if net in seen:
            raise NetlistError(f"chain {index} loops at net {net}")
        seen.add(net)
        driver = netlist.drivers.get(net)
        if driver is None:
            raise NetlistError(f"chain {index}: net {net} has no driver")
        source, pin = driver
        if source == "port":
            if pin != f"scan_in[{index}]":
                raise NetlistError(f"chain {index} starts at port {pin}")
            break
        if source == "assign":
            net = pin
            continue
        master = netlist.instances[source][0]
        through = pass_through(master)
        if through:
            net = netlist.pin_net(source, through[0])
            inverted ^= through[1]
        elif pin == "Q" and "SCD" in netlist.cell_pins[master]:
            flops.insert(0, source)
            net = netlist.pin_net(source, "SCD")
        else:
            raise NetlistError(f"chain {index}: net {net} is driven by {source}/{pin} ({master})")
    return flops, inverted


def clock_root(netlist, instance):
    net = netlist.pin_net(instance, "CLK")
    for _ in range(64):
        driver = netlist.drivers.get(net) if net else None
        if driver is None:
            return None
        source, pin = driver
        if source == "port":
            return pin
        if source == "assign":
            net = pin
            continue
        master = netlist.instances[source][0]
        through = pass_through(master)
        if through:
            net = netlist.pin_net(source, through[0])
        elif master.startswith(CLOCK_GATES):
            net = netlist.pin_net(source, "CLK")
        else:
            return None
    return None


# ------------------------------------------------------------------------------
#  Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--cells", action="append", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--include", required=True)
    arguments = parser.parse_args()

    try:
        netlist = Netlist(arguments.netlist, read_cell_pins(arguments.cells))
        chains = [trace_chain(netlist, index) for index in range(CHAIN_COUNT)]
    except (NetlistError, OSError, ValueError) as error:
        fail(f"trace  {error}")

    errors = []
    on_chain = {}
    for index, (flops, _) in enumerate(chains):
        for flop in flops:
            if flop in on_chain:
                errors.append(f"{flop} is on chains {on_chain[flop]} and {index}")
            on_chain[flop] = index
        for flop in flops:
            root = clock_root(netlist, flop)
            if root != CHAIN_CLOCKS[index]:
                errors.append(f"chain {index} holds {flop}, clocked from {root or 'no port'}")

    scan_flops = [name for name, (master, _) in netlist.instances.items() if "SCD" in netlist.cell_pins[master]]
    plain_flops = [name for name, (master, _) in netlist.instances.items()
                   if "CLK" in netlist.cell_pins[master] and "SCD" not in netlist.cell_pins[master]
                   and not master.startswith(CLOCK_GATES)]
    # Spare flops stay off the chains until a change takes one into use
    spare_flops = [name for name in scan_flops if name.startswith(SPARE_PREFIX)]
    for flop in scan_flops:
        if flop.startswith(SPARE_PREFIX):
            if flop in on_chain:
                errors.append(f"spare flop {flop} is on chain {on_chain[flop]}")
        elif flop not in on_chain:
            errors.append(f"{flop} is on no chain")
    for flop in plain_flops:
        errors.append(f"{flop} ({netlist.instances[flop][0]}) is not a scan flop")

    lengths = [len(flops) for flops, _ in chains]
    core_lengths = lengths[:RING_CHAIN]
    spread = 100.0 * (max(core_lengths) - min(core_lengths)) / max(core_lengths)

    with open(arguments.report, "w") as handle:
        handle.write(f"{'chain':<6} {'clock':<9} {'length':>7} {'inverted':>8}  {'first':<48} last\n")
        for index, (flops, inverted) in enumerate(chains):
            first = flops[0] if flops else "-"
            last = flops[-1] if flops else "-"
            handle.write(f"{index:<6} {CHAIN_CLOCKS[index]:<9} {len(flops):>7} {str(inverted).lower():>8}  "
                         f"{first:<48} {last}\n")
        handle.write(f"scan flops {len(scan_flops)}, on chains {sum(lengths)}, spare flops off the chains "
                     f"{len(spare_flops)}\n")
        handle.write(f"core chain spread {spread:.2f}%\n")
    with open(arguments.include, "w") as handle:
        handle.write("// chains traced from " + arguments.netlist + "\n")
        handle.write("localparam int CHAIN_LENGTH [8] = '{" + ", ".join(map(str, lengths)) + "};\n")
        handle.write("localparam bit CHAIN_INVERTED [8] = '{"
                     + ", ".join("1'b1" if inverted else "1'b0" for _, inverted in chains) + "};\n")

    with open(arguments.report) as handle:
        sys.stdout.write(handle.read())
    if any(length == 0 for length in lengths):
        errors.append("a chain holds no flop")
    if spread > BALANCE_PCT:
        errors.append(f"core chains differ by {spread:.2f}%, over {BALANCE_PCT}%")
    for error in errors[:20]:
        print(f"FAIL  trace  {error}")
    if errors:
        print(f"FAIL  trace  {len(errors)} errors in {arguments.netlist}")
        sys.exit(1)
    print(f"PASS  trace  8 chains, {sum(lengths)} flops, core chain spread {spread:.2f}%, "
          f"{len(spare_flops)} spare flops off the chains")


if __name__ == "__main__":
    main()
