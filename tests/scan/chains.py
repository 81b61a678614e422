import argparse
import re
import sys

CHAINS = 16
SUPPLY_PINS = {"VPWR", "VGND", "VPB", "VNB", "KAPWR", "VPWRIN", "LOWLVPWR", "vccd1", "vssd1"}

token_pattern = re.compile(
    r"\s+|//[^\n]*|/\*.*?\*/"
    r"|(?P<escaped>\\\S+)"
    r"|(?P<constant>\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)"
    r"|(?P<number>\d+)"
    r"|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)"
    r"|(?P<symbol>[()\[\]{}.,;:=])",
    re.S,
)


class TraceError(Exception):
    pass


def tokenize(text):
    tokens = []
    position = 0
    for match in token_pattern.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        kind = match.lastgroup
        if kind is None:
            continue
        value = match.group(kind)
        if kind == "escaped":
            # an escaped name such as \u_a.b[3] is one net, never a bit of a bus
            if re.fullmatch(r"\\[A-Za-z_][A-Za-z0-9_$]*", value):
                value = value[1:]
            kind = "name"
        tokens.append((kind, value))
    if position != len(text):
        line = text.count("\n", 0, position) + 1
        raise TraceError(f"netlist line {line}: cannot read {text[position:position + 40]!r}")
    return tokens


def read_models(paths):
    directions = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for body in re.finditer(r"^\s*module\s+([A-Za-z_][\w$]*)(.*?)^\s*endmodule", text, re.S | re.M):
            pins = directions.setdefault(body.group(1), {})
            for declaration in re.finditer(
                    r"^\s*(input|output|inout)\s+(?:wire\s+|reg\s+)?(\[[^\]]*\]\s*)?([\w\s,]+?)\s*;",
                    body.group(2), re.M):
                for pin in declaration.group(3).split(","):
                    if pin.strip() not in SUPPLY_PINS:
                        pins[pin.strip()] = declaration.group(1)
    return directions


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            self.tokens = tokenize(handle.read())
        self.index = 0
        self.ports = {}
        self.instances = {}
        self.aliases = {}
        self.parse()

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else ("end", "")

    def take(self, expected=None):
        kind, value = self.peek()
        if kind == "end":
            raise TraceError("netlist ends early")
        if expected is not None and value != expected:
            raise TraceError(f"netlist: expected {expected!r}, found {value!r} near token {self.index}")
        self.index += 1
        return value

    def range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def net(self):
        kind, value = self.peek()
        if kind == "constant":
            self.take()
            return [value]
        if kind != "name":
            raise TraceError(f"netlist: expected a net, found {value!r} near token {self.index}")
        self.take()
        if self.peek()[1] == "[":
            self.take("[")
            bit = self.take()
            self.take("]")
            return [f"{value}[{bit}]"]
        return [value]

    def expression(self):
        if self.peek()[1] == "{":
            self.take("{")
            nets = self.net()
            while self.peek()[1] == ",":
                self.take(",")
                nets += self.net()
            self.take("}")
            return nets
        return self.net()

    def parse(self):
        self.take("module")
        self.take()
        self.take("(")
        while self.take() != ")":
            pass
        self.take(";")
        while True:
            keyword = self.take()
            if keyword == "endmodule":
                break
            if keyword in ("input", "output", "inout", "wire"):
                bits = self.range()
                names = [self.take()]
                while self.peek()[1] == ",":
                    self.take(",")
                    names.append(self.take())
                self.take(";")
                if keyword == "wire":
                    continue
                for name in names:
                    if bits is None:
                        self.ports[name] = keyword
                    else:
                        high, low = bits
                        for bit in range(min(high, low), max(high, low) + 1):
                            self.ports[f"{name}[{bit}]"] = keyword
            elif keyword == "assign":
                left = self.net()
                self.take("=")
                right = self.net()
                self.take(";")
                self.aliases.setdefault(left[0], []).append(right[0])
                self.aliases.setdefault(right[0], []).append(left[0])
            else:
                name = self.take()
                pins = {}
                self.take("(")
                while self.peek()[1] != ")":
                    self.take(".")
                    pin = self.take()
                    self.take("(")
                    pins[pin] = self.expression() if self.peek()[1] != ")" else []
                    self.take(")")
                    if self.peek()[1] == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                self.instances[name] = (keyword, pins)
        if self.peek()[0] != "end":
            raise TraceError("netlist holds more than one module")


class Design:
    def __init__(self, netlist, directions):
        self.netlist = netlist
        self.directions = directions
        self.group = {}
        for start in netlist.aliases:
            if start in self.group:
                continue
            members = [start]
            seen = {start}
            for member in members:
                for other in netlist.aliases.get(member, []):
                    if other not in seen:
                        seen.add(other)
                        members.append(other)
            for member in members:
                self.group[member] = start
        self.drivers = {}
        for name, (master, pins) in netlist.instances.items():
            model = directions.get(master)
            if model is None:
                raise TraceError(f"{name}: no simulation model for {master}")
            for pin, nets in pins.items():
                direction = model.get(pin)
                if direction is None:
                    raise TraceError(f"{name}: {master} has no pin {pin}")
                for bit, net in enumerate(reversed(nets) if len(nets) > 1 else nets):
                    pin_bit = f"{pin}[{bit}]" if len(nets) > 1 else pin
                    if direction == "output":
                        self.drivers.setdefault(self.canonical(net), []).append((name, pin_bit))
        self.port_of = {}
        for port in netlist.ports:
            self.port_of.setdefault(self.canonical(port), []).append(port)
        self.clock_cache = {}

    def canonical(self, net):
        return self.group.get(net, net)

    def master(self, name):
        return self.netlist.instances[name][0]

    def pin_net(self, name, pin):
        nets = self.netlist.instances[name][1].get(pin, [])
        if len(nets) != 1:
            raise TraceError(f"{name}/{pin} is not connected")
        return self.canonical(nets[0])

    def kind(self, name):
        master = self.master(name)
        model = self.directions[master]
        inputs = sorted(pin for pin, direction in model.items() if direction == "input")
        outputs = sorted(pin for pin, direction in model.items() if direction == "output")
        if "SCD" in model:
            return "scan"
        if "GCLK" in model:
            return "gate"
        if inputs == ["A"] and outputs == ["X"]:
            return "buffer"
        if inputs == ["A"] and outputs == ["Y"]:
            return "inverter"
        if inputs == ["A0", "A1", "S"] and outputs in (["X"], ["Y"]):
            return "mux"
        if "D" in model and ("GATE" in model or "GATE_N" in model):
            return "latch"
        if ("CLK" in model or "CLK_N" in model) and ("Q" in model or "Q_N" in model):
            return "flop"
        return "other"

    def driver(self, net):
        drivers = self.drivers.get(net, [])
        if len(drivers) > 1:
            raise TraceError(f"net {net} has {len(drivers)} drivers")
        if drivers:
            return drivers[0]
        inputs = [port for port in self.port_of.get(net, []) if self.netlist.ports[port] == "input"]
        if inputs:
            return (None, inputs[0])
        if re.fullmatch(r"\d+'[bBhHdD].*", net):
            raise TraceError(f"tied to constant {net}")
        raise TraceError(f"net {net} has no driver")

    def through_buffers(self, net):
        inverted = 0
        for _ in range(256):
            name, pin = self.driver(net)
            if name is None:
                return pin, inverted
            kind = self.kind(name)
            if kind not in ("buffer", "inverter"):
                raise TraceError(f"reaches {self.master(name)} {name} before a port")
            inverted ^= kind == "inverter"
            net = self.pin_net(name, "A")
        raise TraceError(f"net {net} reaches no port")

    # The clock tree of a clock pin, named by the functional clock of its root
    # mux, and whether the pin follows test_clk (0) or its inverse (1) in
    # shift mode, with test_mode and scan_en at 1.
    def clock_source(self, net):
        if net in self.clock_cache:
            return self.clock_cache[net]
        start = net
        inverted = 0
        tree = None
        for _ in range(256):
            name, pin = self.driver(net)
            if name is None:
                if pin != "test_clk":
                    raise TraceError(f"clock reaches port {pin}, not test_clk")
                self.clock_cache[start] = (tree or pin, inverted)
                return self.clock_cache[start]
            kind = self.kind(name)
            if kind in ("buffer", "inverter"):
                inverted ^= kind == "inverter"
                net = self.pin_net(name, "A")
            elif kind == "gate":
                net = self.pin_net(name, "CLK")
            elif kind == "mux" and tree is None:
                select, select_inverted = self.through_buffers(self.pin_net(name, "S"))
                if select != "test_mode":
                    raise TraceError(f"clock mux {name} is selected by {select}, not test_mode")
                tree, _ = self.through_buffers(self.pin_net(name, "A1" if select_inverted else "A0"))
                inverted ^= pin == "Y"
                net = self.pin_net(name, "A0" if select_inverted else "A1")
            else:
                raise TraceError(f"clock reaches {self.master(name)} {name}, not test_clk")
        raise TraceError(f"clock of net {start} has no end")

    def clock(self, name):
        pins = self.netlist.instances[name][1]
        for pin, inverting in (("CLK", 0), ("CLK_N", 1), ("GATE", 0), ("GATE_N", 1)):
            if pin in pins:
                tree, inverted = self.clock_source(self.pin_net(name, pin))
                return tree, inverted ^ inverting
        raise TraceError(f"{name} has no clock pin connected")

    def trace(self, chain):
        net = self.canonical(f"scan_out[{chain}]")
        if f"scan_out[{chain}]" not in self.netlist.ports:
            raise TraceError(f"no port scan_out[{chain}]")
        elements = []
        inverted = 0
        visited = set()
        while True:
            name, pin = self.driver(net)
            if name is None:
                if pin != f"scan_in[{chain}]":
                    raise TraceError(f"starts at port {pin}")
                break
            if name in visited:
                raise TraceError(f"loops at {name}")
            visited.add(name)
            kind = self.kind(name)
            if kind == "scan" and pin in ("Q", "Q_N"):
                inverted ^= pin == "Q_N"
                elements.append(("flop", name))
                net = self.pin_net(name, "SCD")
            elif kind == "latch":
                inverted ^= pin == "Q_N"
                elements.append(("latch", name))
                net = self.pin_net(name, "D")
            elif kind in ("buffer", "inverter"):
                inverted ^= kind == "inverter"
                elements.append((kind, name))
                net = self.pin_net(name, "A")
            else:
                raise TraceError(f"reaches {self.master(name)} {name}/{pin}, not a scan path cell")
        if inverted:
            raise TraceError("inverts the shifted data")
        elements.reverse()
        return elements

    # Shift delay in whole test_clk cycles between a bit driven just after a
    # rising edge and its arrival at scan_out, sampled just before a rising
    # edge. Times are in half cycles, a rising edge at even times. A flop
    # takes a bit at its next edge and a latch passes it once it is open.
    def shift_delay(self, elements):
        time = 0
        for kind, name in elements:
            if kind == "flop":
                phase = self.clock(name)[1]
                time += 1
                while time % 2 != phase:
                    time += 1
            elif kind == "latch":
                open_phase = self.clock(name)[1]
                if time % 2 != open_phase:
                    time += 1
        return time // 2

    # A chain may leave a clock tree only through a latch on the launching
    # tree that opens on the edge after the launch.
    def trees(self, elements):
        found = []
        launch = None
        latch = None
        for kind, name in elements:
            if kind == "latch":
                latch = name
            if kind != "flop":
                continue
            tree, phase = self.clock(name)
            if launch is not None and tree != launch[0]:
                if latch is None:
                    raise TraceError(f"{name} on {tree} follows {launch[0]} without a lockup latch")
                if self.clock(latch) != (launch[0], 1 - launch[1]):
                    raise TraceError(f"lockup latch {latch} does not open after the {launch[0]} edge")
            if not found or tree != found[-1]:
                found.append(tree)
            launch = (tree, phase)
            latch = None
        return found

    def sequential(self):
        return sorted(name for name in self.netlist.instances if self.kind(name) in ("scan", "flop"))


def bypass(netlist_path, broken_path, elements, chain):
    flops = [name for kind, name in elements if kind == "flop"]
    if len(flops) < 3:
        raise TraceError(f"chain {chain} is too short to break")
    skipped = flops[len(flops) // 2]
    following = flops[len(flops) // 2 + 1]
    with open(netlist_path) as handle:
        text = handle.read()
    source = scan_input(text, skipped)
    start, end = scan_input(text, following, span=True)
    with open(broken_path, "w") as handle:
        handle.write(text[:start] + source + text[end:])
    return skipped, following


def scan_input(text, name, span=False):
    written = re.escape(name + " " if name.startswith("\\") else name)
    match = re.search(r"\s" + written + r"\s*\([^;]*?\.SCD\(([^()]*)\)", text)
    if match is None:
        raise TraceError(f"cannot find the SCD pin of {name}")
    return match.span(1) if span else match.group(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--header", required=True)
    parser.add_argument("--order", required=True)
    parser.add_argument("--margin", type=int, default=256)
    parser.add_argument("--break-chain", type=int, choices=range(CHAINS))
    parser.add_argument("--broken")
    arguments = parser.parse_args()

    try:
        design = Design(Netlist(arguments.netlist), read_models(arguments.models))
    except TraceError as error:
        print(f"FAIL: {error}")
        return 1

    failed = 0
    chains = {}
    for chain in range(CHAINS):
        try:
            elements = design.trace(chain)
            delay = design.shift_delay(elements)
            trees = design.trees(elements)
        except TraceError as error:
            print(f"chain {chain:2d}: FAIL {error}")
            failed += 1
            continue
        chains[chain] = (elements, delay, trees)

    # every register must sit on exactly one chain
    on_chain = {}
    for chain, (elements, delay, trees) in chains.items():
        for kind, name in elements:
            if kind == "flop":
                on_chain.setdefault(name, []).append(chain)
    registers = design.sequential()
    off_chain = [name for name in registers if name not in on_chain]
    repeated = [name for name, found in on_chain.items() if len(found) > 1]
    if off_chain:
        print(f"FAIL: {len(off_chain)} of {len(registers)} registers are on no chain, first {off_chain[0]}")
        failed += 1
    if repeated:
        print(f"FAIL: {len(repeated)} registers are on two chains, first {repeated[0]}")
        failed += 1

    with open(arguments.order, "w") as handle:
        for chain, (elements, delay, trees) in sorted(chains.items()):
            for position, (kind, name) in enumerate(elements):
                handle.write(f"{chain} {position} {kind} {design.master(name)} {name}\n")

    for chain, (elements, delay, trees) in sorted(chains.items()):
        counts = {kind: sum(1 for element in elements if element[0] == kind)
                  for kind in ("flop", "latch", "buffer", "inverter")}
        print(f"chain {chain:2d}: flops {counts['flop']:5d}, lockup latches {counts['latch']}, "
              f"buffers {counts['buffer'] + counts['inverter']:3d}, shift {delay:5d} cycles, "
              f"trees {' then '.join(trees)}")
    print(f"registers: {len(registers)}, on chains: {len(on_chain)}")
    if failed:
        return 1

    if arguments.break_chain is not None:
        try:
            skipped, following = bypass(arguments.netlist, arguments.broken,
                                        chains[arguments.break_chain][0], arguments.break_chain)
        except TraceError as error:
            print(f"FAIL: {error}")
            return 1
        print(f"broken copy: chain {arguments.break_chain} skips {skipped}, whose successor {following} "
              f"now takes its SCD from the flop before")

    flops = [sum(1 for kind, name in chains[chain][0] if kind == "flop") for chain in range(CHAINS)]
    delays = [chains[chain][1] for chain in range(CHAINS)]
    with open(arguments.header, "w") as handle:
        handle.write(f"localparam int CHAIN_FLOPS [{CHAINS}] = '{{{', '.join(map(str, flops))}}};\n")
        handle.write(f"localparam int CHAIN_DELAY [{CHAINS}] = '{{{', '.join(map(str, delays))}}};\n")
        handle.write(f"localparam int SEGMENT = {max(delays) + arguments.margin};\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
