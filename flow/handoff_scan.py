#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

TOP = "fpe"
CHAIN_CLOCKS = ["core_clk"] * 16 + ["stream_clk"] * 2
SCAN_ENABLE = "scan_en"
TEST_MODE = "scan_mode"
RESETS = ["core_rst_n", "stream_rst_n"]

STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")
SCAN_FLOP = re.compile(r"^SDF([HL])x")
OTHER_STORAGE = re.compile(r"^(DFF|ASYNC_DFF|DHL|DLL)")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
PLAIN_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")
TOKEN = re.compile(r"""\s*(?:
    (?P<comment>//[^\n]*|/\*.*?\*/)
  | \\(?P<escaped>\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<constant>\d*'[bBhH][0-9a-fA-FxXzZ_]+)
  | (?P<number>\d+)
  | (?P<symbol>[()\[\]{},;.:=])
  | (?P<other>\S))""", re.X | re.S)
TRACE_LIMIT = 200


class Failure(Exception):
    pass


def display(net):
    return net[1:] if net.startswith("\\") else net


def line_of(text, position):
    return text.count("\n", 0, position) + 1


# netlist reading
class Netlist:
    def __init__(self, path, top):
        self.path = path
        self.text = path.read_text(errors="replace")
        self.top = top
        self.ports = {}
        self.vectors = {}
        self.instances = {}
        self.aliases = {}
        self.tokens = []
        self.index = 0
        self.tokenize()
        self.parse()
        self.connect()

    def tokenize(self):
        text = self.text
        position = 0
        end = len(text.rstrip())
        while position < end:
            match = TOKEN.match(text, position)
            kind = match.lastgroup
            if kind == "other":
                self.fail_at(match.start(kind), f"unexpected character {match.group(kind)!r}")
            if kind != "comment":
                value = match.group(kind)
                if kind == "escaped":
                    kind, value = ("name", value) if PLAIN_NAME.match(value) else ("name", "\\" + value)
                self.tokens.append((kind, value, match.start(kind)))
            position = match.end()
        self.tokens.append(("end", "", len(text)))

    def fail_at(self, position, message):
        raise Failure(f"{self.path.name} line {line_of(self.text, position)}: {message}")

    def peek(self):
        return self.tokens[self.index]

    def take(self, kind=None, value=None):
        token = self.tokens[self.index]
        if (kind and token[0] != kind) or (value is not None and token[1] != value):
            wanted = repr(value) if value is not None else kind
            self.fail_at(token[2], f"expected {wanted}, found {token[1] or 'the end'!r}")
        self.index += 1
        return token

    def accept(self, value):
        if self.peek()[0] == "symbol" and self.peek()[1] == value:
            self.index += 1
            return True
        return False

    def parse(self):
        found = False
        while self.peek()[0] != "end":
            self.take("name", "module")
            name = self.take("name")
            if name[1] != self.top:
                self.fail_at(name[2], f"module {display(name[1])} besides {self.top}, the netlist is not flat")
            if found:
                self.fail_at(name[2], f"module {self.top} defined twice")
            found = True
            self.module()
        if not found:
            raise Failure(f"{self.path.name}: no module {self.top}")

    def module(self):
        self.take("symbol", "(")
        if not self.accept(")"):
            while True:
                self.take("name")
                if self.accept(")"):
                    break
                self.take("symbol", ",")
        self.take("symbol", ";")

        while True:
            kind, word, position = self.peek()
            if kind != "name":
                self.fail_at(position, f"cannot parse the statement at {word!r}")
            if word == "endmodule":
                self.index += 1
                return
            if word in ("input", "output", "inout", "wire"):
                self.index += 1
                self.declaration(word)
            elif word == "assign":
                self.index += 1
                self.assignment()
            elif word in ("module", "reg", "tri", "supply0", "supply1", "parameter", "defparam", "always"):
                self.fail_at(position, f"cannot parse the statement at {word!r}")
            else:
                self.instance()

    def declaration(self, kind):
        bounds = self.range()
        while True:
            name = self.take("name")[1]
            if bounds:
                self.vectors[name] = bounds
            if kind != "wire":
                for bit in self.expand_name(name):
                    self.ports[bit] = kind
            if self.accept(";"):
                return
            self.take("symbol", ",")

    def range(self):
        if not self.accept("["):
            return None
        high = int(self.take("number")[1])
        self.take("symbol", ":")
        low = int(self.take("number")[1])
        self.take("symbol", "]")
        return high, low

    def expand_name(self, name):
        if name not in self.vectors:
            return [name]
        high, low = self.vectors[name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

    def expression(self):
        kind, value, position = self.peek()
        if kind == "symbol" and value == "{":
            self.index += 1
            bits = []
            while True:
                bits += self.expression()
                if self.accept("}"):
                    return bits
                self.take("symbol", ",")
        if kind == "constant":
            self.index += 1
            return constant_bits(value) or self.fail_at(position, f"cannot read the constant {value}")
        if kind != "name":
            self.fail_at(position, f"expected a net, found {value!r}")
        self.index += 1
        if not self.accept("["):
            return self.expand_name(value)
        high = int(self.take("number")[1])
        low = high
        if self.accept(":"):
            low = int(self.take("number")[1])
        self.take("symbol", "]")
        step = -1 if high >= low else 1
        return [f"{value}[{bit}]" for bit in range(high, low + step, step)]

    def assignment(self):
        position = self.peek()[2]
        left = self.expression()
        self.take("symbol", "=")
        right = self.expression()
        self.take("symbol", ";")
        if len(left) != len(right):
            self.fail_at(position, f"assign of {len(right)} bits to {len(left)}")
        for target, source in zip(left, right):
            self.join(target, source)

    def instance(self):
        master = self.take("name")[1]
        name, position = self.take("name")[1:]
        name = display(name)
        if name in self.instances:
            self.fail_at(position, f"instance {name} defined twice")
        pins = {}
        self.take("symbol", "(")
        if not self.accept(")"):
            while True:
                self.take("symbol", ".")
                pin = self.take("name")[1]
                self.take("symbol", "(")
                bits = [] if self.accept(")") else self.expression()
                if bits:
                    self.take("symbol", ")")
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for offset, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
                if self.accept(")"):
                    break
                self.take("symbol", ",")
        self.take("symbol", ";")
        self.instances[name] = (master, pins)

    # assign statements merge nets
    def find(self, net):
        root = net
        while self.aliases.get(root, root) != root:
            root = self.aliases[root]
        while net != root:
            net, self.aliases[net] = self.aliases[net], root
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            keep, drop = sorted((first, second), key=lambda net: (not net.startswith("1'b"), net))
            self.aliases[drop] = keep

    def connect(self):
        self.loads = {}
        self.drivers = {}
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                net = self.find(net)
                pins[pin] = net
                if STANDARD_CELL.search(master) and pin in OUTPUT_PINS:
                    self.drivers.setdefault(net, []).append((name, pin))
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for port, direction in self.ports.items():
            if direction == "input":
                self.drivers.setdefault(self.find(port), []).append((None, port))

    def driver(self, net):
        net = self.find(net)
        if net.startswith("1'b"):
            return ("constant", net[3:])
        drivers = self.drivers.get(net, [])
        if len(drivers) > 1:
            raise Failure(f"net {display(net)} has {len(drivers)} drivers")
        if not drivers:
            macros = [name for name, pin in self.loads.get(net, [])
                      if not STANDARD_CELL.search(self.instances[name][0])]
            return ("macro", macros[0]) if macros else ("undriven", display(net))
        name, pin = drivers[0]
        if name is None:
            return ("port", pin)
        return ("cell", name, pin)

    def pin_net(self, name, pin):
        return self.instances[name][1].get(pin)


def constant_bits(text):
    width, value = text.split("'")
    base, digits = value[0].lower(), value[1:].replace("_", "").lower()
    if base == "b":
        bits = digits
    elif "x" in digits or "z" in digits:
        return None
    else:
        bits = bin(int(digits, 16))[2:]
    width = int(width) if width else len(bits)
    bits = bits.rjust(width, "0")[-width:]
    return [f"1'b{bit}" for bit in bits]


# back to the source through buffers, inverters and, for clocks, clock gates
def trace(netlist, net, through_gates=False):
    inversions = 0
    for _ in range(TRACE_LIMIT):
        if net is None:
            return ("open",), inversions
        source = netlist.driver(net)
        if source[0] != "cell":
            return source, inversions
        name, pin = source[1], source[2]
        master = netlist.instances[name][0]
        if BUFFER.match(master) and pin == "Y":
            net = netlist.pin_net(name, "A")
        elif INVERTER.match(master) and pin == "Y":
            net = netlist.pin_net(name, "A")
            inversions += 1
        elif through_gates and CLOCK_GATE.match(master) and pin == "GCLK":
            net = netlist.pin_net(name, "CLK")
        else:
            return source, inversions
    raise Failure(f"net {display(net)} is still not traced after {TRACE_LIMIT} cells")


def describe(netlist, source):
    kind = source[0]
    if kind == "cell":
        return f"pin {source[2]} of {source[1]} ({netlist.instances[source[1]][0]})"
    if kind == "port":
        return f"port {source[1]}"
    if kind == "constant":
        return f"constant {source[1]}"
    if kind == "macro":
        return f"nothing but macro pins ({source[1]})"
    if kind == "open":
        return "nothing (pin not connected)"
    return f"nothing (net {source[1]} has no driver)"


def tcl_words(line):
    words = []
    position = 0
    while True:
        while position < len(line) and line[position].isspace():
            position += 1
        if position == len(line):
            return words
        if line[position] == "{":
            depth = 0
            for end in range(position, len(line)):
                if line[end] == "{" and (end == 0 or line[end - 1] != "\\"):
                    depth += 1
                elif line[end] == "}" and line[end - 1] != "\\":
                    depth -= 1
                    if depth == 0:
                        break
            if depth != 0 or (end + 1 < len(line) and not line[end + 1].isspace()):
                raise ValueError(line)
            words.append(line[position + 1:end])
            position = end + 1
        elif line[position] == '"':
            end = line.find('"', position + 1)
            if end < 0:
                raise ValueError(line)
            words.append(line[position + 1:end])
            position = end + 1
        else:
            end = position
            while end < len(line) and not line[end].isspace():
                end += 1
            words.append(re.sub(r"\\(.)", r"\1", line[position:end]))
            position = end


def plain(name):
    return name.replace("\\", "")


def read_table(path):
    chains = {}
    off = set()
    lines = path.read_text(errors="replace").splitlines()
    if not lines or lines[0].split() != ["chain", "length", "first", "last"]:
        raise Failure(f"{path.name} line 1: not a chain table header")
    section = "chains"
    for number, line in enumerate(lines[1:], 2):
        if not line.strip():
            continue
        if line.strip() == "off the chains:":
            section = "off"
            continue
        try:
            words = tcl_words(line)
        except ValueError:
            raise Failure(f"{path.name} line {number}: cannot parse {line!r}")
        if section == "chains" and len(words) == 4 and words[0].isdigit() and words[1].isdigit():
            chains[int(words[0])] = (int(words[1]), plain(words[2]), plain(words[3]))
        elif section == "off" and len(words) == 2:
            off.add(plain(words[0]))
        else:
            raise Failure(f"{path.name} line {number}: cannot parse {line!r}")
    return chains, off


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--output", type=Path, required=True)
    parser.add_argument("--table", type=Path)
    parser.add_argument("--off", default=r"^u_rst_(core|stream)\.",
                        help="pattern of the flops that may stay off the chains")
    args = parser.parse_args()

    failures = []

    def fail(message):
        failures.append(message)

    args.output.unlink(missing_ok=True)
    if not args.netlist.is_file():
        raise Failure(f"netlist {args.netlist} not found")
    if args.table and not args.table.is_file():
        raise Failure(f"chain table {args.table} not found")
    netlist = Netlist(args.netlist, TOP)

    # ports
    chain_count = len(CHAIN_CLOCKS)
    for port in [SCAN_ENABLE, TEST_MODE] + RESETS + sorted(set(CHAIN_CLOCKS)):
        if netlist.ports.get(port) != "input":
            fail(f"input port {port} missing")
    for name, direction in (("scan_in", "input"), ("scan_out", "output")):
        width = sum(1 for port in netlist.ports if port.startswith(name + "["))
        if width != chain_count or any(netlist.ports.get(f"{name}[{index}]") != direction
                                       for index in range(chain_count)):
            fail(f"{direction} port {name} has {width} bits, not {chain_count}")
    if failures:
        return failures

    # storage cells
    scan_flops = sorted(name for name, (master, _) in netlist.instances.items() if SCAN_FLOP.match(master))
    others = sorted(name for name, (master, _) in netlist.instances.items() if OTHER_STORAGE.match(master))
    if not scan_flops:
        raise Failure(f"no scan flop in {args.netlist.name}")

    clock_cache = {}

    def clock_of(name):
        master, pins = netlist.instances[name]
        net = pins.get("CLK")
        if net not in clock_cache:
            clock_cache[net] = trace(netlist, net, through_gates=True)
        source, inversions = clock_cache[net]
        if source[0] != "port" or source[1] not in CHAIN_CLOCKS:
            return None, None
        falling = bool(re.match(r"^(SDF|DFF|DHL|DLL)L", master)) != bool(inversions % 2)
        return source[1], "fall" if falling else "rise"

    # links, each from the source of an SI or a scan_out back to a flop or scan_in
    next_of = {}
    link_inversions = {}
    left_off = {}
    previous_of = {}
    for name in scan_flops:
        source, inversions = trace(netlist, netlist.pin_net(name, "SI"))
        if source[0] == "port" and source[1].startswith("scan_in["):
            previous = source[1]
        elif source[0] == "cell" and source[2] == "QN" and SCAN_FLOP.match(netlist.instances[source[1]][0]):
            previous = source[1]
        else:
            left_off[name] = describe(netlist, source)
            continue
        if previous in next_of:
            fail(f"{display(previous)} drives the scan inputs of {next_of[previous]} and {name}")
            continue
        next_of[previous] = name
        previous_of[name] = previous
        link_inversions[name] = inversions

        enable, enable_inversions = trace(netlist, netlist.pin_net(name, "SE"))
        if enable != ("port", SCAN_ENABLE) or enable_inversions % 2:
            fail(f"SE of {name} is driven by {describe(netlist, enable)}, not by {SCAN_ENABLE}")

    last = {}
    for index in range(chain_count):
        port = f"scan_out[{index}]"
        source, inversions = trace(netlist, port)
        if source[0] == "cell" and source[2] == "QN" and SCAN_FLOP.match(netlist.instances[source[1]][0]):
            if source[1] in last.values():
                fail(f"{source[1]} drives two scan outputs")
            last[index] = (source[1], inversions)
        else:
            fail(f"{port} is driven by {describe(netlist, source)}, not by a scan flop")

    # chains, walked from scan_in
    chains = []
    on_chain = {}
    ends = {name: index for index, (name, _) in last.items()}
    for index in range(chain_count):
        flops = []
        position = next_of.get(f"scan_in[{index}]")
        inversions = link_inversions.get(position, 0)
        if position is None:
            fail(f"scan_in[{index}] reaches no scan flop")
        while position is not None:
            if position in on_chain:
                fail(f"{position} is on chain {on_chain[position]} and on chain {index}")
                break
            on_chain[position] = index
            flops.append((position, inversions))
            inversions += 1
            if position in ends:
                if ends[position] != index:
                    fail(f"chain {index} runs into scan_out[{ends[position]}] at {position}")
                elif position in next_of:
                    fail(f"{position} drives scan_out[{index}] and the scan input of {next_of[position]}")
                inversions += last[index][1]
                break
            following = next_of.get(position)
            if following is None:
                fail(f"chain {index} stops at {position}, whose QN reaches no scan input or scan output")
            else:
                inversions += link_inversions[following]
            position = following
        chains.append((flops, inversions))

    # flops off the chains
    allowed = re.compile(args.off)
    stray = [name for name in scan_flops if name not in on_chain and not allowed.search(name)]
    off_chains = [name for name in scan_flops if name not in on_chain] + others
    for name in others:
        if not allowed.search(name):
            fail(f"{name} ({netlist.instances[name][0]}) has no scan input and is not a listed exception")

    # one clock and one edge a chain
    chain_clocks = []
    for index, (flops, _) in enumerate(chains):
        clocks = {}
        for name, _ in flops:
            clock = clock_of(name)
            if clock[0] is None:
                source, _ = clock_cache[netlist.instances[name][1].get("CLK")]
                fail(f"clock of {name} is driven by {describe(netlist, source)}, not by a clock port")
            clocks.setdefault(clock, name)
        if len(clocks) > 1:
            found = ", ".join(f"{clock} {edge} at {name}" for (clock, edge), name in sorted(clocks.items(), key=str))
            fail(f"chain {index} mixes clocks: {found}")
        clock, edge = next(iter(clocks)) if len(clocks) == 1 else (None, None)
        if flops and clock and clock != CHAIN_CLOCKS[index]:
            fail(f"chain {index} runs on {clock}, not on {CHAIN_CLOCKS[index]}")
        chain_clocks.append((clock, edge))

    # the stitcher's table
    if args.table:
        table, table_off = read_table(args.table)
        if sorted(table) != list(range(chain_count)):
            fail(f"{args.table.name} lists chains {sorted(table)}")
        for index, (flops, _) in enumerate(chains):
            if index not in table or not flops:
                continue
            length, first, final = table[index]
            if length != len(flops):
                fail(f"chain {index} holds {len(flops)} flops, the table {length}")
            if first != flops[0][0]:
                fail(f"chain {index} begins at {flops[0][0]}, the table at {first}")
            if final != flops[-1][0]:
                fail(f"chain {index} ends at {flops[-1][0]}, the table at {final}")
        extra = sorted(set(off_chains) - table_off)
        if extra:
            fail(f"flops off the chains but not in the table's list: {len(extra)}, first {extra[0]}")
        missing = sorted(table_off - set(off_chains))
        if missing:
            fail(f"flops in the table's list but not off the chains: {len(missing)}, first {missing[0]}")

    # Stray flops come last, those at a break first, because one break leaves
    # the rest of its chain off and would bury the cause.
    stray.sort(key=lambda name: (name not in left_off, name))
    if stray:
        fail(f"scan flops off the chains and not listed as exceptions: {len(stray)}")
    for name in stray[:5]:
        reason = left_off.get(name, f"{previous_of.get(name)}, which no chain reaches")
        fail(f"scan flop {name} is off the chains, its SI is driven by {reason}")
    if failures:
        return failures

    # the view
    lines = [
        "# generated by flow/handoff_scan.py from the final netlist",
        f"# design {TOP}",
        "# hold port value role",
        f"# hold {SCAN_ENABLE} 1 scan_enable",
        f"# hold {TEST_MODE} 1 test_mode",
    ]
    lines += [f"# hold {reset} 1 reset" for reset in RESETS]
    lines += [
        "# in: inversions from scan_in to the flop's SI",
        "# out: inversions from the value the flop captures to scan_out, its own QN included",
        "# chain index clock edge scan_in scan_out length inversions",
    ]
    for index, (flops, inversions) in enumerate(chains):
        clock, edge = chain_clocks[index]
        lines.append(f"# chain {index} {clock} {edge} scan_in[{index}] scan_out[{index}] {len(flops)} {inversions % 2}")
    lines.append("# off instance cell clock")
    for name in sorted(off_chains):
        clock = clock_of(name)[0] or "none"
        lines.append(f"# off {name} {netlist.instances[name][0]} {clock}")
    lines.append("# chain position instance cell in out")
    for index, (flops, inversions) in enumerate(chains):
        for position, (name, before) in enumerate(flops):
            master = netlist.instances[name][0]
            lines.append(f"{index} {position} {name} {master} {before % 2} {(inversions - before) % 2}")
    args.output.parent.mkdir(parents=True, exist_ok=True)
    partial = args.output.with_name(args.output.name + ".new")
    partial.write_text("\n".join(lines) + "\n")
    partial.replace(args.output)

    lengths = " ".join(str(len(flops)) for flops, _ in chains)
    print(f"scan chains: {chain_count} chains, {len(on_chain)} flops, lengths {lengths}")
    print(f"scan chains: {len(off_chains)} flops off the chains, written to {args.output}")
    return []


if __name__ == "__main__":
    try:
        failures = main()
    except Failure as error:
        failures = [str(error)]
    for message in failures[:20]:
        print(f"FAIL {message}")
    if len(failures) > 20:
        print(f"FAIL and {len(failures) - 20} more")
    sys.exit(1 if failures else 0)
