# ==============================================================================
# scan_shift_chains.py
# Scan chains traced through a gate-level netlist
# ==============================================================================

import argparse
import json
import re
import sys

CHAINS = 8
CHAIN_CLOCKS = ["clk_core"] * 7 + ["hclk"]
SCAN_ENABLE = "scan_en"

# Cells that pass a scan or clock signal through unchanged or inverted
BUFFER_MASTER = re.compile(r"^sg13g2_(buf|clkbuf|dlygate4sd[123])_\d+$")
INVERTER_MASTER = re.compile(r"^sg13g2_(inv|clkinv)_\d+$")
CLOCK_GATE_MASTER = re.compile(r"^sg13g2_(s?lgcp)_\d+$")
TIE_MASTER = re.compile(r"^sg13g2_tie(lo|hi)$")

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<based>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=\#])
  | (?P<space>\s+)
  | (?P<other>.)
""", re.VERBOSE)


class ParseError(Exception):
    pass


# ==============================================================================
# Verilog reader
# ==============================================================================

def tokenize(text, source, strict=True):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "space":
            continue
        if kind == "other" and strict:
            raise ParseError(f"{source}: unexpected character {match.group()!r}")
        tokens.append((kind, match.group()))
    return tokens


class Reader:
    def __init__(self, tokens, source):
        self.tokens = tokens
        self.position = 0
        self.source = source

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else ("end", "")

    def take(self, expected=None):
        token = self.peek()
        if token[0] == "end":
            raise ParseError(f"{self.source}: unexpected end of file")
        if expected is not None and token[1] != expected:
            raise ParseError(f"{self.source}: expected {expected!r}, found {token[1]!r} "
                             f"at token {self.position}")
        self.position += 1
        return token

    def identifier(self):
        kind, text = self.take()
        if kind in ("escaped", "name"):
            return text
        raise ParseError(f"{self.source}: expected a name, found {text!r} at token {self.position}")

    def number(self):
        kind, text = self.take()
        if kind != "number":
            raise ParseError(f"{self.source}: expected a number, found {text!r}")
        return int(text)

    def optional_range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return msb, lsb

    def skip_to(self, symbol):
        while self.take()[1] != symbol:
            pass


def bits_of(name, width_range):
    if width_range is None:
        return [name]
    msb, lsb = width_range
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def read_cell_ports(paths):
    """Port directions of every module in the cell model files"""
    ports = {}
    for path in paths:
        with open(path) as handle:
            reader = Reader(tokenize(handle.read(), path, strict=False), path)
        while reader.peek()[0] != "end":
            if reader.take()[1] != "module":
                continue
            module = reader.identifier()
            directions = {}
            while reader.peek()[1] != "endmodule":
                text = reader.take()[1]
                if text not in ("input", "output", "inout"):
                    continue
                while reader.peek()[1] in ("wire", "logic", "reg"):
                    reader.take()
                width_range = reader.optional_range()
                while True:
                    name = reader.identifier()
                    for bit in bits_of(name, width_range):
                        directions[bit] = text
                    if reader.peek()[1] != ",":
                        break
                    if reader.peek(1)[1] in ("input", "output", "inout"):
                        break
                    reader.take(",")
            reader.take("endmodule")
            ports[module] = directions
    return ports


class Netlist:
    def __init__(self):
        self.name = None
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.assigns = []

    def net_bits(self, reader):
        """Bits of one connection expression, most significant first"""
        if reader.peek()[1] == "{":
            reader.take("{")
            bits = []
            while True:
                bits.extend(self.net_bits(reader))
                if reader.take()[1] == "}":
                    return bits
        kind, text = reader.peek()
        if kind == "based":
            reader.take()
            return [f"const:{text}"]
        name = reader.identifier()
        if reader.peek()[1] == "[":
            reader.take("[")
            msb = reader.number()
            if reader.peek()[1] == ":":
                reader.take(":")
                lsb = reader.number()
                reader.take("]")
                return bits_of(name, (msb, lsb))
            reader.take("]")
            return [f"{name}[{msb}]"]
        return bits_of(name, self.widths.get(name))


def read_netlist(path):
    with open(path) as handle:
        reader = Reader(tokenize(handle.read(), path), path)
    netlist = Netlist()
    reader.take("module")
    netlist.name = reader.identifier()
    reader.skip_to(";")

    while True:
        kind, text = reader.peek()
        if text == "endmodule":
            reader.take()
            break
        if text in ("input", "output", "inout", "wire"):
            reader.take()
            width_range = reader.optional_range()
            while True:
                name = reader.identifier()
                netlist.widths[name] = width_range
                if text != "wire":
                    for bit in bits_of(name, width_range):
                        netlist.ports[bit] = text
                if reader.take()[1] == ";":
                    break
            continue
        if text == "assign":
            reader.take()
            left = netlist.net_bits(reader)
            reader.take("=")
            right = netlist.net_bits(reader)
            reader.take(";")
            if len(left) != len(right):
                raise ParseError(f"{path}: assign of unequal widths to {left[0]}")
            netlist.assigns.extend(zip(left, right))
            continue
        if kind not in ("name", "escaped"):
            raise ParseError(f"{path}: unexpected {text!r} in module {netlist.name}")

        master = reader.identifier()
        if reader.peek()[1] == "#":
            raise ParseError(f"{path}: parameterized instance of {master}")
        instance = reader.identifier()
        reader.take("(")
        connections = {}
        while reader.peek()[1] != ")":
            reader.take(".")
            pin = reader.identifier()
            reader.take("(")
            bits = [] if reader.peek()[1] == ")" else netlist.net_bits(reader)
            reader.take(")")
            connections[pin] = bits
            if reader.peek()[1] == ",":
                reader.take(",")
        reader.take(")")
        reader.take(";")
        if instance in netlist.instances:
            raise ParseError(f"{path}: instance {instance} declared twice")
        netlist.instances[instance] = (master, connections)

    if reader.peek()[0] != "end":
        raise ParseError(f"{path}: more than one module after {netlist.name}")
    return netlist


# ==============================================================================
# Connectivity
# ==============================================================================

class Graph:
    def __init__(self, netlist, cell_ports):
        self.netlist = netlist
        self.loads = {}
        self.drivers = {}
        self.missing = sorted({master for master, _ in netlist.instances.values()
                               if master not in cell_ports})
        self.unknown_pins = []

        for instance, (master, connections) in netlist.instances.items():
            directions = cell_ports.get(master, {})
            for pin, bits in connections.items():
                pin_bits = [pin] if len(bits) == 1 else \
                    [f"{pin}[{len(bits) - 1 - index}]" for index in range(len(bits))]
                for pin_bit, net in zip(pin_bits, bits):
                    direction = directions.get(pin_bit, directions.get(pin))
                    if direction is None:
                        if master in cell_ports:
                            self.unknown_pins.append(f"{instance}.{pin_bit}")
                        continue
                    if direction == "output":
                        self.drivers.setdefault(net, []).append((instance, pin_bit))
                    else:
                        self.loads.setdefault(net, []).append((instance, pin_bit))

        for left, right in netlist.assigns:
            self.loads.setdefault(right, []).append(("assign", left))
            self.drivers.setdefault(left, []).append(("assign", right))

    def master(self, instance):
        return self.netlist.instances[instance][0]

    def pin_net(self, instance, pin):
        bits = self.netlist.instances[instance][1].get(pin)
        return bits[0] if bits else None

    def sinks(self, net, inverted):
        """Scan-in pins and output ports reached from a net through buffers"""
        found = []
        pending = [(net, inverted)]
        seen = set()
        while pending:
            net, inverted = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if self.netlist.ports.get(net) == "output" and net.startswith("scan_out["):
                found.append(("port", net, inverted))
            for instance, pin in self.loads.get(net, []):
                if instance == "assign":
                    pending.append((pin, inverted))
                    continue
                master = self.master(instance)
                if pin == "SCD":
                    found.append(("flop", instance, inverted))
                elif BUFFER_MASTER.match(master) and pin == "A":
                    pending.append((self.pin_net(instance, "X"), inverted))
                elif INVERTER_MASTER.match(master) and pin == "A":
                    pending.append((self.pin_net(instance, "Y"), not inverted))
        return found

    def clock_tied(self, flop):
        """Whether a flop's clock pin is held by a tie cell"""
        drivers = self.drivers.get(self.pin_net(flop, "CLK"), [])
        return len(drivers) == 1 and drivers[0][0] != "assign" and \
            TIE_MASTER.match(self.master(drivers[0][0])) is not None

    def source_port(self, net, through_gates):
        """The input port that drives a net through buffers and, if asked, clock gates"""
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            if self.netlist.ports.get(net) == "input":
                return re.sub(r"\[\d+\]$", "", net)
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return None
            instance, pin = drivers[0]
            if instance == "assign":
                net = pin
                continue
            master = self.master(instance)
            if BUFFER_MASTER.match(master) or INVERTER_MASTER.match(master):
                net = self.pin_net(instance, "A")
            elif through_gates and CLOCK_GATE_MASTER.match(master) and pin == "GCLK":
                net = self.pin_net(instance, "CLK")
            else:
                return None
        return None


# ==============================================================================
# Trace
# ==============================================================================

def read_flow_report(path):
    lengths = {}
    pattern = re.compile(r"^chain (\d+) (\S+) (\d+) flops$")
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line:
                continue
            match = pattern.match(line)
            if match is None:
                raise ParseError(f"{path}: unparsed line {line!r}")
            lengths[int(match.group(1))] = (match.group(2), int(match.group(3)))
    return lengths


def trace_chain(graph, chain, claimed):
    """Flops from scan_in to scan_out, inversion, and the break if any"""
    flops = []
    inverted = False
    net = f"scan_in[{chain}]"
    if graph.netlist.ports.get(net) != "input":
        return flops, inverted, f"has no input port {net}"

    while True:
        sinks = graph.sinks(net, inverted)
        flop_sinks = [sink for sink in sinks if sink[0] == "flop"]
        port_sinks = [sink for sink in sinks if sink[0] == "port"]
        place = f"after {flops[-1]}" if flops else f"at {net}"

        if len(flop_sinks) + len(port_sinks) > 1:
            names = ", ".join(sink[1] for sink in flop_sinks + port_sinks)
            return flops, inverted, f"forks {place} to {names}"
        if not flop_sinks and not port_sinks:
            return flops, inverted, f"ends {place} without reaching scan_out[{chain}]"
        if port_sinks:
            _, port, inverted = port_sinks[0]
            if port != f"scan_out[{chain}]":
                return flops, inverted, f"reaches {port} in place of scan_out[{chain}]"
            return flops, inverted, None

        _, flop, inverted = flop_sinks[0]
        if flop in claimed:
            return flops, inverted, f"meets {flop} a second time (chain {claimed[flop]})"
        claimed[flop] = chain
        flops.append(flop)
        net = graph.pin_net(flop, "Q")
        if net is None:
            net = graph.pin_net(flop, "Q_N")
            inverted = not inverted
        if net is None:
            return flops, inverted, f"ends at {flop}, whose outputs are open"


def trace(arguments):
    netlist = read_netlist(arguments.netlist)
    cell_ports = read_cell_ports(arguments.cells)
    graph = Graph(netlist, cell_ports)
    result = {"netlist": arguments.netlist, "errors": [], "chains": []}
    errors = result["errors"]

    if graph.missing:
        errors.append("no cell model for " + ", ".join(graph.missing))
    if graph.unknown_pins:
        errors.append(f"{len(graph.unknown_pins)} pins absent from their cell model, "
                      f"first {graph.unknown_pins[0]}")

    report = None
    if arguments.report:
        report = read_flow_report(arguments.report)
        if sorted(report) != list(range(CHAINS)):
            errors.append(f"flow report lists chains {sorted(report)}, not 0 to {CHAINS - 1}")

    scan_flops = sorted(instance for instance, (master, connections) in netlist.instances.items()
                        if "SCD" in cell_ports.get(master, {}))
    claimed = {}
    for chain in range(CHAINS):
        flops, inverted, broken = trace_chain(graph, chain, claimed)
        chain_errors = [broken] if broken else []
        clock = CHAIN_CLOCKS[chain]

        wrong_clock = [flop for flop in flops
                       if graph.source_port(graph.pin_net(flop, "CLK"), True) != clock]
        if wrong_clock:
            chain_errors.append(f"{len(wrong_clock)} flops not clocked from {clock}, "
                                f"first {wrong_clock[0]}")
        wrong_enable = [flop for flop in flops
                        if graph.source_port(graph.pin_net(flop, "SCE"), False) != SCAN_ENABLE]
        if wrong_enable:
            chain_errors.append(f"{len(wrong_enable)} flops with SCE not on {SCAN_ENABLE}, "
                                f"first {wrong_enable[0]}")

        traced = broken is None
        length = len(flops) if traced else 0
        source = "netlist" if traced else "none"
        if report is not None and chain in report:
            report_clock, report_length = report[chain]
            if report_clock != clock:
                chain_errors.append(f"flow report puts it on {report_clock}")
            if traced and report_length != length:
                chain_errors.append(f"flow report gives {report_length} flops, netlist {length}")
            if not traced:
                length = report_length
                source = "report"
        if traced and length == 0:
            chain_errors.append("has no flops")

        result["chains"].append({
            "chain": chain,
            "clock": clock,
            "length": length,
            "length_from": source,
            "inverted": inverted,
            "errors": chain_errors,
            "flops": flops,
        })

    # Spare flops have their clock pin on a tie cell and stay off the chains
    held = [flop for flop in scan_flops if flop not in claimed and graph.clock_tied(flop)]
    unchained = [flop for flop in scan_flops if flop not in claimed and flop not in held]
    if unchained:
        errors.append(f"{len(unchained)} scan flops in no chain, first {unchained[0]}")
    plain = sorted(instance for instance, (master, _) in netlist.instances.items()
                   if re.match(r"^sg13g2_df", master))
    if plain:
        errors.append(f"{len(plain)} flops without scan, first {plain[0]}")
    result["scan_flops"] = len(scan_flops)
    result["held_spares"] = len(held)

    with open(arguments.output, "w") as handle:
        json.dump(result, handle, indent=1)

    print(f"netlist {arguments.netlist}: {len(netlist.instances)} instances, "
          f"{len(scan_flops)} scan flops, {len(held)} of them spares with a tied clock")
    for error in errors:
        print(f"TRACE ERROR {error}")
    for chain in result["chains"]:
        for error in chain["errors"]:
            print(f"TRACE ERROR chain {chain['chain']} {error}")
        print(f"chain {chain['chain']} {chain['clock']:<8} {chain['length']:>5} flops "
              f"(from {chain['length_from']}){' inverted' if chain['inverted'] else ''}")

    for chain in result["chains"]:
        print(f"+length{chain['chain']}={chain['length']} "
              f"+invert{chain['chain']}={int(chain['inverted'])}", file=arguments.plusargs)
    return 0


# ==============================================================================
# Summary
# ==============================================================================

def summary(arguments):
    with open(arguments.trace) as handle:
        result = json.load(handle)

    shifted = {}
    finished = False
    unparsed = []
    pattern = re.compile(r"^SHIFT chain (\d+) length (\d+) compared (\d+) mismatches (\d+) (PASS|FAIL) ")
    with open(arguments.log) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                shifted[int(match.group(1))] = match
            elif line.startswith("SHIFT DONE"):
                finished = True
            elif line.startswith("SHIFT"):
                unparsed.append(line.strip())

    failed = bool(result["errors"]) or not finished or bool(unparsed)
    if not finished:
        print("error: simulation did not finish")
    for line in unparsed:
        print(f"error: simulation reports {line!r}")
    for error in result["errors"]:
        print(f"error: {error}")

    for chain in result["chains"]:
        index = chain["chain"]
        notes = list(chain["errors"])
        match = shifted.get(index)
        if match is None:
            notes.append("not simulated")
        else:
            if int(match.group(2)) != chain["length"]:
                notes.append(f"simulated at length {match.group(2)}")
            if match.group(5) != "PASS":
                notes.append(f"shift {match.group(4)} of {match.group(3)} bits wrong")
        if chain["length"] == 0:
            notes.append("length 0")
        verdict = "FAIL" if notes else "PASS"
        failed = failed or bool(notes)
        compared = match.group(3) if match else "0"
        line = f"chain {index}  {chain['clock']:<8}  length {chain['length']:>5}  " \
               f"bits checked {compared:>5}  {verdict}"
        if notes:
            line += "  (" + "; ".join(notes) + ")"
        print(line)

    print("SCAN FAIL" if failed else "SCAN PASS")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    trace_parser = commands.add_parser("trace")
    trace_parser.add_argument("netlist")
    trace_parser.add_argument("--cells", nargs="+", required=True)
    trace_parser.add_argument("--report")
    trace_parser.add_argument("--output", required=True)
    trace_parser.add_argument("--plusargs", type=argparse.FileType("w"), required=True)

    summary_parser = commands.add_parser("summary")
    summary_parser.add_argument("trace")
    summary_parser.add_argument("log")

    arguments = parser.parse_args()
    try:
        if arguments.command == "trace":
            return trace(arguments)
        return summary(arguments)
    except (ParseError, OSError, ValueError, KeyError) as error:
        print(f"ERROR {error}")
        if arguments.command == "summary":
            print("SCAN FAIL")
        return 2


if __name__ == "__main__":
    sys.exit(main())
