# ============================================================================
# scan_netlist.py  Structural netlist reader and scan chain trace
# ============================================================================

import re

CONNECTION = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s|[^()\\])*?)\s*\)", re.S)
TERM = re.compile(r"\\\S+(?:\s*\[\s*\d+\s*\])?|[A-Za-z_][\w$]*(?:\s*\[\s*\d+\s*(?::\s*\d+\s*)?\])?|\d+'[bB][01xXzZ_]+")
RANGE = re.compile(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]")

SCAN_FLOP  = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(L|R|SL)$")
ASYNC_FLOP = re.compile(r"^DFFASR\w+_ASAP7_75t_(L|R|SL)$")
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL)\w*_ASAP7_75t_(L|R|SL)$")
BUFFER     = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_(L|R|SL)$")
INVERTER   = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_(L|R|SL)$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_(L|R|SL)$")


class Instance:
    def __init__(self, cell, name, start, end):
        self.cell = cell
        self.name = name
        self.start = start
        self.end = end
        self.pins = {}


class Netlist:
    """One module of a flat structural netlist as written by OpenROAD."""

    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            self.text = handle.read()
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.aliases = []
        self.loads = {}
        self.parse()

    def bits(self, expression):
        """Net names of an expression, most significant first."""
        expression = expression.strip()
        if expression.startswith("{"):
            expression = expression[1:-1]
        names = []
        for term in TERM.findall(expression):
            term = re.sub(r"\s+(?=\[)", "", term.strip()) if not term.startswith("\\") else term.strip()
            if term[0].isdigit():
                width, digits = term.split("'")
                digits = digits[1:].replace("_", "")
                digits = digits.rjust(int(width), "0")[-int(width):]
                names += [f"1'b{digit}" for digit in digits]
                continue
            part = RANGE.search(term) if not term.startswith("\\") else None
            if part:
                base = term[:part.start()]
                high, low = int(part.group(1)), int(part.group(2))
                step = -1 if high >= low else 1
                names += [f"{base}[{index}]" for index in range(high, low + step, step)]
            elif term in self.widths:
                high, low = self.widths[term]
                step = -1 if high >= low else 1
                names += [f"{term}[{index}]" for index in range(high, low + step, step)]
            else:
                names.append(re.sub(r"\s+\[", "[", term))
        return names

    def parse(self):
        text = self.text
        body_start = text.index(";", text.index("module")) + 1
        body_end = text.rindex("endmodule")
        header = text[text.index("module"):body_start]
        self.name = header.split()[1].split("(")[0]

        position = body_start
        while position < body_end:
            end = text.find(";", position)
            if end < 0 or end > body_end:
                break
            statement = text[position:end].strip()
            start = position
            position = end + 1
            if not statement:
                continue
            word = statement.split(None, 1)[0]

            if word in ("input", "output", "inout", "wire"):
                rest = statement[len(word):]
                span = RANGE.search(rest)
                if span:
                    rest = rest[span.end():]
                for name in rest.split(","):
                    name = name.strip()
                    if not name:
                        continue
                    if span:
                        self.widths[name] = (int(span.group(1)), int(span.group(2)))
                    if word != "wire":
                        self.ports[name] = (word, self.widths.get(name))
                continue

            if word == "assign":
                target, source = statement[len(word):].split("=", 1)
                for target_bit, source_bit in zip(self.bits(target), self.bits(source)):
                    self.aliases.append((source_bit, target_bit))
                continue

            match = re.match(r"(\S+)\s+(\\\S+|[\w$]+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                raise ValueError(f"{self.path}: cannot read statement '{statement[:80]}'")
            instance = Instance(match.group(1), match.group(2).lstrip("\\"), start, end)
            for pin, expression in CONNECTION.findall(match.group(3)):
                nets = self.bits(expression) if expression else []
                if len(nets) == 1:
                    instance.pins[pin] = nets[0]
                else:
                    for index, net in enumerate(reversed(nets)):
                        instance.pins[f"{pin}[{index}]"] = net
            self.instances.append(instance)

        self.by_name = {instance.name: instance for instance in self.instances}
        for instance in self.instances:
            for pin, net in instance.pins.items():
                self.loads.setdefault(net, []).append((instance, pin))

    def port_bits(self, name):
        direction, width = self.ports[name]
        if width is None:
            return [name]
        high, low = width
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(low, high - step, -step)]


class Tracer:
    """Follows each chain from scan_in[k] through SI pins to scan_out[k]."""

    def __init__(self, netlist, macro_chains=None):
        self.netlist = netlist
        self.macro_chains = macro_chains or {}
        self.alias_of = {}
        for source, target in netlist.aliases:
            self.alias_of.setdefault(source, []).append(target)
        self.drivers = {}
        for instance in netlist.instances:
            for pin in ("Y", "GCLK"):
                if pin in instance.pins:
                    self.drivers[instance.pins[pin]] = instance
        self.alias_source = {target: source for source, target in netlist.aliases}
        self.clocks = {}
        self.scan_out_nets = {}
        for port, (direction, width) in netlist.ports.items():
            if direction == "output" and port == "scan_out":
                for index, bit in enumerate(netlist.port_bits(port)):
                    self.scan_out_nets[bit] = index

    def sinks(self, net):
        """Scan sinks reached from a net through buffers, inverters and assigns."""
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, inversions = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in self.scan_out_nets:
                found.append(("port", self.scan_out_nets[current], None, inversions))
            for target in self.alias_of.get(current, []):
                pending.append((target, inversions))
            for instance, pin in self.netlist.loads.get(current, []):
                cell = instance.cell
                if SCAN_FLOP.match(cell) and pin == "SI":
                    found.append(("flop", instance, None, inversions))
                elif cell in self.macro_chains and pin.startswith("scan_in["):
                    found.append(("macro", instance, int(pin[8:-1]), inversions))
                elif (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "A":
                    out = instance.pins.get("Y")
                    if out:
                        pending.append((out, inversions + (1 if INVERTER.match(cell) else 0)))
        return found

    def clock_of(self, net):
        """The input port that clocks a net, through buffers, inverters and clock gates."""
        path = []
        port = None
        for _ in range(64):
            if net in self.clocks:
                port = self.clocks[net]
                break
            path.append(net)
            if net in self.netlist.ports and self.netlist.ports[net][0] == "input":
                port = net
                break
            if net in self.alias_source:
                net = self.alias_source[net]
                continue
            driver = self.drivers.get(net)
            if driver is None:
                break
            net = driver.pins.get("CLK") if CLOCK_GATE.match(driver.cell) else driver.pins.get("A")
            if net is None:
                break
        for item in path:
            self.clocks[item] = port
        return port

    def trace(self, index):
        """Return (flops, length, inversions, end, problem) for chain index."""
        netlist = self.netlist
        net = netlist.port_bits("scan_in")[index]
        flops = []
        length = 0
        inversions = 0
        visited = set()
        while True:
            sinks = self.sinks(net)
            if len(sinks) == 0:
                return flops, length, inversions, None, f"stops after {length} flops at net {net}, which reaches no SI pin or scan output"
            if len(sinks) > 1:
                names = ", ".join(describe(sink) for sink in sinks[:4])
                return flops, length, inversions, None, f"forks after {length} flops at net {net} ({names})"
            kind, target, pin_index, extra = sinks[0]
            inversions += extra
            if kind == "port":
                return flops, length, inversions, target, None
            key = (target.name, pin_index)
            if key in visited:
                return flops, length, inversions, None, f"loops back to {target.name} after {length} flops"
            visited.add(key)
            if kind == "flop":
                flops.append(target)
                length += 1
                inversions += 1
                net = target.pins.get("QN") or target.pins.get("Q")
                if net is None:
                    return flops, length, inversions, None, f"stops at {target.name}, whose output is open"
            else:
                chain_length, chain_inversions = self.macro_chains[target.cell][pin_index]
                flops.append((target, pin_index))
                length += chain_length
                inversions += chain_inversions
                net = target.pins.get(f"scan_out[{pin_index}]")
                if net is None:
                    return flops, length, inversions, None, f"stops at {target.name} scan_out[{pin_index}], which is open"


def describe(sink):
    kind, target, pin_index, _ = sink
    if kind == "port":
        return f"scan_out[{target}]"
    if kind == "macro":
        return f"{target.name}/scan_in[{pin_index}]"
    return f"{target.name}/SI"
