#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

CHAIN_COUNT = 24
SHIFT_PERIOD_NS = 10.0
STATE_COMPARE_CYCLES = 48
REPORT_LIMIT = 20
TIMEOUT_STATUS = 124

# The bench starts each clock at its own phase. Chains never cross domains,
# so the phases only keep the domains from shifting in lock step.
CLOCK_PHASES_NS = {"core_clk": 0.0, "rx_clk_a": 1.3, "rx_clk_b": 2.7, "cfg_clk": 4.1}

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")
SYNC_FIRST = re.compile(r"(^|\.)first\$_DFF\w*$")
SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")


class CheckError(Exception):
    pass


# NETLIST

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<symbol>[()\[\]{},;.:=])
  | (?P<other>.)
""", re.X | re.S)


class Tokens:
    def __init__(self, path, text):
        self.path = path
        self.text = text
        self.items = []
        for match in TOKEN.finditer(text):
            kind = match.lastgroup
            if kind in ("space", "comment"):
                continue
            if kind == "other":
                self.fail(match.start(), f"unexpected character {match.group()!r}")
            self.items.append((kind, match.group(), match.start()))
        self.index = 0

    def fail(self, position, message):
        line = self.text.count("\n", 0, position) + 1
        raise CheckError(f"{self.path}:{line}: unparsed netlist text, {message}")

    def peek(self):
        if self.index >= len(self.items):
            return ("end", "", len(self.text))
        return self.items[self.index]

    def take(self, expected=None):
        item = self.peek()
        if item[0] == "end":
            self.fail(item[2], "unexpected end of file")
        if expected is not None and item[1] != expected:
            self.fail(item[2], f"expected {expected!r}, found {item[1]!r}")
        self.index += 1
        return item

    def identifier(self):
        kind, value, position = self.take()
        if kind == "name":
            return value
        if kind == "escaped":
            return value[1:] if SIMPLE_NAME.fullmatch(value[1:]) else value
        self.fail(position, f"expected a name, found {value!r}")


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self):
        self.module = None
        self.inputs = {}
        self.outputs = {}
        self.instances = {}
        self.aliases = {}

    def net(self, name):
        while name in self.aliases:
            name = self.aliases[name]
        return name


def read_range(tokens):
    tokens.take("[")
    high = int(tokens.take()[1])
    tokens.take(":")
    low = int(tokens.take()[1])
    tokens.take("]")
    return (high, low)


def read_expression(tokens):
    kind, value, position = tokens.peek()
    if value == "{":
        tokens.take()
        parts = []
        while True:
            parts.extend(read_expression(tokens))
            if tokens.peek()[1] == ",":
                tokens.take()
                continue
            tokens.take("}")
            return parts
    if kind == "number":
        tokens.take()
        return [None]
    if kind in ("name", "escaped"):
        tokens.take()
        if kind == "name" and tokens.peek()[1] == "[":
            tokens.take()
            bit = tokens.take()
            if bit[0] != "number":
                tokens.fail(bit[2], "expected a bit index")
            tokens.take("]")
            return [f"{value}[{bit[1]}]"]
        return [value]
    if value == ")":
        return []
    tokens.fail(position, f"expected a connection, found {value!r}")


def parse_netlist(path):
    if not os.path.isfile(path):
        raise CheckError(f"netlist {path} is missing")
    with open(path) as handle:
        tokens = Tokens(path, handle.read())
    netlist = Netlist()

    tokens.take("module")
    netlist.module = tokens.identifier()
    tokens.take("(")
    while tokens.peek()[1] != ")":
        tokens.identifier()
        if tokens.peek()[1] == ",":
            tokens.take()
    tokens.take(")")
    tokens.take(";")

    while True:
        kind, value, position = tokens.peek()
        if value == "endmodule":
            tokens.take()
            break
        if value in ("input", "output", "wire"):
            tokens.take()
            width = read_range(tokens) if tokens.peek()[1] == "[" else None
            while True:
                name = tokens.identifier()
                if value != "wire":
                    ports = netlist.inputs if value == "input" else netlist.outputs
                    ports[name] = width
                if tokens.peek()[1] != ",":
                    break
                tokens.take()
            tokens.take(";")
        elif value == "assign":
            tokens.take()
            left = read_expression(tokens)
            tokens.take("=")
            right = read_expression(tokens)
            tokens.take(";")
            if len(left) != 1 or len(right) != 1 or None in left:
                tokens.fail(position, "only single-bit assignments are expected")
            if right[0] is not None:
                netlist.aliases[left[0]] = right[0]
        elif kind in ("name", "escaped"):
            master = tokens.identifier()
            name = tokens.identifier()
            tokens.take("(")
            pins = {}
            while tokens.peek()[1] != ")":
                tokens.take(".")
                pin = tokens.identifier()
                tokens.take("(")
                pins[pin] = read_expression(tokens)
                tokens.take(")")
                if tokens.peek()[1] == ",":
                    tokens.take()
            tokens.take(")")
            tokens.take(";")
            if plain(name) in netlist.instances:
                tokens.fail(position, f"instance {plain(name)} is declared twice")
            netlist.instances[plain(name)] = (master, name, pins)
        else:
            tokens.fail(position, f"unexpected {value!r}")
    if tokens.peek()[0] != "end":
        tokens.fail(tokens.peek()[2], "text after endmodule")
    return netlist


def read_directions(paths):
    directions = {}
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError(f"LEF {path} is missing")
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                    directions.setdefault(macro, {})
                elif len(words) >= 2 and words[0] == "PIN" and macro:
                    pin = re.sub(r"\[\d+\]$", "", words[1])
                elif len(words) >= 2 and words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
    return directions


class Connectivity:
    def __init__(self, netlist, directions):
        self.netlist = netlist
        self.driver = {}
        self.loads = {}
        for name in netlist.inputs:
            for bit in port_bits(name, netlist.inputs[name]):
                self.driver[bit] = ("port", bit)
        for name, (master, _, pins) in netlist.instances.items():
            if master not in directions:
                raise CheckError(f"cell {master} of {name} is in no LEF")
            for pin, nets in pins.items():
                direction = directions[master].get(pin)
                if direction is None:
                    raise CheckError(f"cell {master} has no pin {pin} ({name})")
                for net in nets:
                    if net is None:
                        continue
                    net = netlist.net(net)
                    if direction == "OUTPUT":
                        if net in self.driver:
                            raise CheckError(f"net {net} has two drivers")
                        self.driver[net] = (name, pin)
                    else:
                        self.loads.setdefault(net, []).append((name, pin))
        self.port_of = {}
        for name in netlist.outputs:
            for bit in port_bits(name, netlist.outputs[name]):
                self.port_of.setdefault(netlist.net(bit), []).append(bit)

    def pin_net(self, instance, pin):
        nets = self.netlist.instances[instance][2].get(pin, [])
        if len(nets) != 1 or nets[0] is None:
            return None
        return self.netlist.net(nets[0])

    def master(self, instance):
        return self.netlist.instances[instance][0]

    # Scan inputs and scan_out ports reached from a net through buffers and
    # inverters, each with the number of inversions on the way.
    def forward(self, net):
        stops = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, parity = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for port in self.port_of.get(net, []):
                if port.startswith("scan_out["):
                    stops.append(("port", port, parity))
            for instance, pin in self.loads.get(net, []):
                master = self.master(instance)
                if SCAN_FLOP.match(master) and pin == "SI":
                    stops.append(("flop", instance, parity))
                elif BUFFER.match(master) or INVERTER.match(master):
                    output = self.pin_net(instance, "Y")
                    if output is not None:
                        pending.append((output, parity ^ (1 if INVERTER.match(master) else 0)))
        return stops

    # Driver that a net comes from through buffers and inverters.
    def backward(self, net):
        parity = 0
        for _ in range(64):
            source = self.driver.get(net)
            if source is None:
                return (None, parity)
            if source[0] == "port":
                return (source, parity)
            instance, pin = source
            master = self.master(instance)
            if BUFFER.match(master) or INVERTER.match(master):
                parity ^= 1 if INVERTER.match(master) else 0
                net = self.pin_net(instance, "A")
                if net is None:
                    return (None, parity)
                continue
            return (source, parity)
        return (None, parity)

    # Clock port behind a clock pin, through the tree's buffers, inverters
    # and clock gates.
    def clock_port(self, instance):
        net = self.pin_net(instance, "CLK")
        for _ in range(64):
            if net is None:
                return None
            source = self.driver.get(net)
            if source is None:
                return None
            if source[0] == "port":
                return source[1]
            driver, pin = source
            master = self.master(driver)
            if CLOCK_GATE.match(master):
                net = self.pin_net(driver, "CLK")
            elif BUFFER.match(master) or INVERTER.match(master):
                net = self.pin_net(driver, "A")
            else:
                return None
        return None


def port_bits(name, width):
    if width is None:
        return [name]
    first, last = sorted(width)
    return [f"{name}[{bit}]" for bit in range(first, last + 1)]


# RECORDED ORDER AND DOMAINS

def read_order(path):
    if not os.path.isfile(path):
        raise CheckError(f"chain order {path} is missing")
    chains = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 2 or not words[0].isdigit():
                raise CheckError(f"{path}:{number}: unparsed line {line.rstrip()!r}")
            chains.setdefault(int(words[0]), []).append(words[1])
    return chains


def read_chain_clocks(path):
    if not os.path.isfile(path):
        raise CheckError(f"chain table {path} is missing")
    with open(path) as handle:
        text = handle.read()
    table = re.search(r"set\s+scan_chain_clocks\s*\{(.*?)\n\}", text, re.S)
    if not table:
        raise CheckError(f"{path}: no scan_chain_clocks table")
    clocks = {}
    for line in table.group(1).splitlines():
        if not line.strip():
            continue
        match = re.fullmatch(r"\s*(\w+)\s+\{(\d+)\s+(\d+)\}\s*", line)
        if not match:
            raise CheckError(f"{path}: unparsed table line {line.strip()!r}")
        for chain in range(int(match.group(2)), int(match.group(3)) + 1):
            if chain in clocks:
                raise CheckError(f"{path}: chain {chain} is listed twice")
            clocks[chain] = match.group(1)
    if sorted(clocks) != list(range(CHAIN_COUNT)):
        raise CheckError(f"{path}: the table does not list chains 0 to {CHAIN_COUNT - 1} once each")
    return clocks


# STATIC CHECKS

def trace_chain(connectivity, chain):
    flops = []
    inversions = []
    seen = set()
    stops = connectivity.forward(connectivity.netlist.net(f"scan_in[{chain}]"))
    while len(stops) == 1 and stops[0][0] == "flop":
        _, flop, parity = stops[0]
        if flop in seen:
            return flops, inversions, None, f"loops back to {flop}"
        seen.add(flop)
        flops.append(flop)
        inversions.append(parity)
        output = connectivity.pin_net(flop, "QN")
        stops = connectivity.forward(output) if output else []
    if len(stops) == 1 and stops[0][1] == f"scan_out[{chain}]":
        return flops, inversions, stops[0][2], None
    if not stops:
        return flops, inversions, None, "ends with no scan input or scan_out after it"
    names = ", ".join(stop[1] for stop in stops[:4])
    return flops, inversions, None, f"reaches {len(stops)} stops ({names})"


def static_checks(connectivity, order, clocks, failures):
    netlist = connectivity.netlist
    for chain in sorted(set(order) - set(range(CHAIN_COUNT))):
        failures.append(f"chain {chain} of the recorded order has no scan port")
    chains = {}
    for chain in range(CHAIN_COUNT):
        recorded = order.get(chain, [])
        if not recorded:
            failures.append(f"chain {chain}: no flops in the recorded order")
        flops, inversions, out_parity, fault = trace_chain(connectivity, chain)
        if fault:
            failures.append(f"chain {chain}: broken in the netlist after {len(flops)} flops, {fault}")
        elif flops != recorded:
            place = next((k for k, (a, b) in enumerate(zip(flops, recorded)) if a != b),
                         min(len(flops), len(recorded)))
            failures.append(f"chain {chain}: netlist order differs from the recorded order at "
                            f"position {place + 1} ({len(flops)} traced, {len(recorded)} recorded)")

        # parity of each recorded flop's scan input, read backward from its SI
        present = [flop in netlist.instances and bool(SCAN_FLOP.match(connectivity.master(flop)))
                   for flop in recorded]
        missing = [flop for flop, here in zip(recorded, present) if not here]
        for flop in missing[:REPORT_LIMIT]:
            failures.append(f"chain {chain}: recorded flop {flop} is no scan flop of the netlist")
        si_parity = []
        for flop in recorded:
            net = connectivity.pin_net(flop, "SI") if flop in netlist.instances else None
            si_parity.append(connectivity.backward(net)[1] if net else 0)
        out_net = netlist.net(f"scan_out[{chain}]")
        recorded_out_parity = connectivity.backward(out_net)[1]

        # domain of every flop on the chain
        domain = clocks[chain]
        wrong = []
        for flop in recorded:
            if flop in netlist.instances:
                port = connectivity.clock_port(flop)
                if port != domain:
                    wrong.append((flop, port))
        for flop, port in wrong[:REPORT_LIMIT]:
            failures.append(f"chain {chain}: flop {flop} is clocked from {port or 'no port'}, "
                            f"the chain belongs to {domain}")

        # synchronizer first stages
        ends = [flops[-1]] if flops else []
        ends += [recorded[-1]] if recorded else []
        for end in ends:
            if SYNC_FIRST.search(end):
                failures.append(f"chain {chain}: ends on synchronizer first stage {end}")
        for position, flop in enumerate(recorded):
            if SYNC_FIRST.search(flop):
                second = re.sub(r"first(\$_DFF\w*)$", r"second\1", flop)
                after = recorded[position + 1] if position + 1 < len(recorded) else None
                if after != second:
                    failures.append(f"chain {chain}: synchronizer first stage {flop} is followed "
                                    f"by {after or 'scan_out'}, not by its own second stage")

        chains[chain] = {
            "domain": domain,
            "recorded": recorded,
            "present": present,
            "si_parity": si_parity,
            "recorded_out_parity": recorded_out_parity,
            "traced_length": len(flops) if not fault else None,
            "traced_parity": chain_parity(inversions, out_parity) if not fault else None,
        }

    on_chains = {flop for chain in chains.values() for flop in chain["recorded"]}
    scan_flops = {name for name, item in netlist.instances.items() if SCAN_FLOP.match(item[0])}
    off_chain = sorted(scan_flops - on_chains)
    for flop in off_chain[:REPORT_LIMIT]:
        failures.append(f"scan flop {flop} is on no recorded chain")
    if len(off_chain) > REPORT_LIMIT:
        failures.append(f"{len(off_chain)} scan flops are on no recorded chain")
    return chains, len(scan_flops)


# Inversion from scan_in to scan_out. Each stage captures its scan input
# and drives QN, so every flop adds one inversion to those of the buffers.
def chain_parity(inversions, out_parity):
    parity = out_parity
    for value in inversions:
        parity ^= value ^ 1
    return parity


# BENCH

def bench_text(netlist, chains, shift_cycles):
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    half = SHIFT_PERIOD_NS / 2

    lines.append("  // CLOCKS")
    for clock, phase in CLOCK_PHASES_NS.items():
        lines.append(f"  logic {clock} = 1'b0;")
    for clock, phase in CLOCK_PHASES_NS.items():
        lines.append(f"  initial begin #({phase}); forever #({half}) {clock} = ~{clock}; end")
    lines.append("")

    lines.append("  // DESIGN")
    lines.append(f"  logic [{CHAIN_COUNT - 1}:0] scan_in = '0;")
    lines.append(f"  wire [{CHAIN_COUNT - 1}:0] scan_out;")
    connections = []
    for name, width in netlist.inputs.items():
        if name in CLOCK_PHASES_NS or name == "scan_in":
            connections.append(f".{name}({name})")
        elif name == "scan_en":
            connections.append(".scan_en(1'b1)")
        else:
            connections.append(f".{name}('0)")
    for name in netlist.outputs:
        connections.append(f".{name}({name})" if name == "scan_out" else f".{name}()")
    lines.append(f"  {netlist.module} dut (")
    lines.append(",\n".join(f"    {item}" for item in connections))
    lines.append("  );")
    lines.append("")

    lines.append("  // CHAINS")
    lines.append(f"  localparam int SHIFT_CYCLES = {shift_cycles};")
    lines.append(f"  int done = 0;")
    for chain, item in chains.items():
        lines.extend(chain_block(chain, item, shift_cycles))

    lines.append("  // END OF RUN")
    limit = (shift_cycles + 20) * SHIFT_PERIOD_NS
    lines.append(f"  initial begin")
    lines.append(f"    fork")
    lines.append(f"      wait (done == {CHAIN_COUNT});")
    lines.append(f"      #({limit}) $display(\"SCAN TIMEOUT at %0t\", $time);")
    lines.append(f"    join_any")
    lines.append(f"    $display(\"SCAN END %0d chains\", done);")
    lines.append(f"    $finish;")
    lines.append(f"  end")
    lines.append("")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def chain_block(chain, item, shift_cycles):
    recorded = item["recorded"]
    length = len(recorded)
    traced = item["traced_length"] if item["traced_length"] is not None else length
    model_length = max(length, traced, 1)
    clock = item["domain"]

    # state polarity of each flop on the recorded order
    capture = 0
    mask = 0
    for position, flop in enumerate(recorded):
        capture = item["si_parity"][position] if position == 0 else \
            capture ^ 1 ^ item["si_parity"][position]
        mask |= (capture ^ 1) << position
    out_parity = item["traced_parity"]
    if out_parity is None:
        out_parity = (capture ^ 1 ^ item["recorded_out_parity"]) if length else 0
    item["bench_out_parity"] = out_parity
    item["bench_out_length"] = traced

    references = []
    for flop, here in reversed(list(zip(recorded, item["present"]))):
        references.append(f"dut.\\{flop} .QN" if here else "1'bx")
    seed = (0x9E3779B9 * (chain + 1)) & 0xFFFFFFFF or 1
    c = chain
    lines = [
        f"  // chain {c}, {clock}",
        f"  logic [{model_length - 1}:0] model_{c} = 'x;",
        f"  logic [31:0] random_{c} = 32'h{seed:08x};",
        f"  int cycle_{c} = 0, out_checks_{c} = 0, out_errors_{c} = 0;",
        f"  int state_checks_{c} = 0, state_errors_{c} = 0;",
    ]
    if length:
        lines.append(f"  wire [{length - 1}:0] state_{c} = {{")
        lines.append(",\n".join(f"    {reference}" for reference in references))
        lines.append("  };")
        lines.append(f"  localparam logic [{length - 1}:0] MASK_{c} = {length}'h{mask:x};")
    lines += [
        f"  always @(negedge {clock}) begin",
        f"    if (cycle_{c} >= {traced} && cycle_{c} <= SHIFT_CYCLES) begin",
        f"      out_checks_{c}++;",
        f"      if (scan_out[{c}] !== (model_{c}[{traced - 1 if traced else 0}] ^ 1'b{out_parity})) begin",
        f"        out_errors_{c}++;",
        f"        if (out_errors_{c} <= {REPORT_LIMIT})",
        f"          $display(\"SCAN OUT {c} %0d %b %b\", cycle_{c}, scan_out[{c}], "
        f"model_{c}[{traced - 1 if traced else 0}] ^ 1'b{out_parity});",
        f"      end",
        f"    end",
    ]
    if length:
        lines += [
            f"    if (cycle_{c} >= {length} && cycle_{c} <= SHIFT_CYCLES) begin",
            f"      state_checks_{c}++;",
            f"      if (state_{c} !== (model_{c}[{length - 1}:0] ^ MASK_{c})) begin",
            f"        for (int k = 0; k < {length}; k++)",
            f"          if (state_{c}[k] !== (model_{c}[k] ^ MASK_{c}[k])) begin",
            f"            state_errors_{c}++;",
            f"            if (state_errors_{c} <= {REPORT_LIMIT})",
            f"              $display(\"SCAN STATE {c} %0d %0d %b %b\", cycle_{c}, k, state_{c}[k], "
            f"model_{c}[k] ^ MASK_{c}[k]);",
            f"          end",
            f"      end",
            f"    end",
        ]
    lines += [
        f"    if (cycle_{c} < SHIFT_CYCLES) begin",
        f"      random_{c} = random_{c} ^ (random_{c} << 13);",
        f"      random_{c} = random_{c} ^ (random_{c} >> 17);",
        f"      random_{c} = random_{c} ^ (random_{c} << 5);",
        f"      scan_in[{c}] <= random_{c}[0];",
        f"      model_{c} <= {{model_{c}[{model_length - 2}:0], random_{c}[0]}};" if model_length > 1 else
        f"      model_{c} <= random_{c}[0];",
        f"    end",
        f"    if (cycle_{c} == SHIFT_CYCLES) begin",
        f"      $display(\"SCAN CHAIN {c} %0d %0d %0d %0d\", out_checks_{c}, out_errors_{c}, "
        f"state_checks_{c}, state_errors_{c});",
        f"      done++;",
        f"    end",
        f"    cycle_{c}++;",
        f"  end",
        "",
    ]
    return lines


def prepare(args):
    failures = []
    for path in (args.netlist, args.order, args.chain_table):
        if not os.path.isfile(path):
            raise CheckError(f"input {path} is missing")
    clocks = read_chain_clocks(args.chain_table)
    order = read_order(args.order)
    netlist = parse_netlist(args.netlist)
    for port in ("scan_en", "scan_in", "scan_out"):
        if port not in netlist.inputs and port not in netlist.outputs:
            raise CheckError(f"netlist has no port {port}")
    connectivity = Connectivity(netlist, read_directions(args.lef))
    chains, flop_count = static_checks(connectivity, order, clocks, failures)

    longest = max(max(len(item["recorded"]), item["traced_length"] or 0) for item in chains.values())
    shift_cycles = longest + STATE_COMPARE_CYCLES
    os.makedirs(os.path.dirname(os.path.abspath(args.bench)), exist_ok=True)
    with open(args.bench, "w") as handle:
        handle.write(bench_text(netlist, chains, shift_cycles))

    expect = {
        "shift_cycles": shift_cycles,
        "flop_count": flop_count,
        "static_failures": failures,
        "chains": {str(chain): {
            "domain": item["domain"],
            "flops": item["recorded"],
            "out_length": item["bench_out_length"],
            "out_parity": item["bench_out_parity"],
        } for chain, item in chains.items()},
    }
    with open(args.expect, "w") as handle:
        json.dump(expect, handle)
    print(f"Scan shift: {flop_count} scan flops, {shift_cycles} shift cycles, {len(failures)} faults "
          f"in the traced chains, bench {args.bench}")
    return 0


# VERDICT

def verdict(args):
    if not os.path.isfile(args.expect):
        raise CheckError(f"expectation file {args.expect} is missing")
    with open(args.expect) as handle:
        expect = json.load(handle)
    if not os.path.isfile(args.log):
        raise CheckError(f"simulation log {args.log} is missing")
    tool_lines = []
    if args.tool_lines:
        with open(args.tool_lines) as handle:
            tool_lines = [re.compile(line.rstrip("\n")) for line in handle if line.strip()]

    failures = list(expect["static_failures"])
    chains = expect["chains"]
    summaries = {}
    ended = False
    with open(args.log, errors="replace") as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            words = line.split()
            if words[:2] == ["SCAN", "CHAIN"] and len(words) == 7 and all(w.isdigit() for w in words[2:]):
                summaries[words[2]] = [int(word) for word in words[3:]]
            elif words[:2] == ["SCAN", "OUT"] and len(words) == 6 and words[2] in chains:
                failures.append(f"chain {words[2]}: scan_out[{words[2]}] is {words[4]} after "
                                f"{words[3]} shifts, expected {words[5]}")
            elif words[:2] == ["SCAN", "STATE"] and len(words) == 7 and words[2] in chains:
                flops = chains[words[2]]["flops"]
                position = int(words[4])
                name = flops[position] if position < len(flops) else "?"
                failures.append(f"chain {words[2]}: flop {position + 1} ({name}) holds {words[5]} "
                                f"after {words[3]} shifts, the recorded order puts {words[6]} there")
            elif words[:2] == ["SCAN", "END"] and len(words) == 4:
                ended = True
            elif words[:2] == ["SCAN", "TIMEOUT"]:
                failures.append(f"simulation timed out: {line}")
            elif any(pattern.search(line) for pattern in tool_lines):
                continue
            else:
                failures.append(f"{args.log}:{number}: unparsed line {line!r}")

    if args.status == TIMEOUT_STATUS:
        failures.append("the simulation was stopped at its time limit")
    elif args.status != 0:
        failures.append(f"simulator exit status {args.status}")
    if not ended:
        failures.append("the bench did not reach its end")
    for chain, item in sorted(chains.items(), key=lambda pair: int(pair[0])):
        summary = summaries.get(chain)
        if summary is None:
            failures.append(f"chain {chain}: no result from the bench")
            continue
        out_checks, out_errors, state_checks, state_errors = summary
        want_out = expect["shift_cycles"] - item["out_length"] + 1
        want_state = expect["shift_cycles"] - len(item["flops"]) + 1 if item["flops"] else 0
        if out_checks != want_out or state_checks != want_state:
            failures.append(f"chain {chain}: {out_checks} scan_out and {state_checks} state "
                            f"comparisons, expected {want_out} and {want_state}")
        if out_errors or state_errors:
            failures.append(f"chain {chain}: {out_errors} scan_out and {state_errors} state mismatches")

    if failures:
        for failure in failures[:200]:
            print(f"SCAN FAIL {failure}")
        if len(failures) > 200:
            print(f"SCAN FAIL {len(failures) - 200} more faults")
        return 1

    print(f"{'chain':>5}  {'clock':9} {'flops':>5}  {'parity':>6}  {'out checks':>10}  {'state checks':>12}")
    total = 0
    for chain, item in sorted(chains.items(), key=lambda pair: int(pair[0])):
        summary = summaries[chain]
        total += len(item["flops"])
        print(f"{int(chain):5d}  {item['domain']:9} {len(item['flops']):5d}  "
              f"{'odd' if item['out_parity'] else 'even':>6}  {summary[0]:10d}  {summary[2]:12d}")
    if total != expect["flop_count"]:
        print(f"SCAN FAIL chains hold {total} flops, the netlist has {expect['flop_count']} scan flops")
        return 1
    print(f"SCAN PASS {len(chains)} chains, {total} flops, {expect['shift_cycles']} shift cycles")
    return 0


# FAULTS FOR THE SELFTEST
# Each case line names a fault by chain and position in the recorded order,
# so it holds for any rebuild of the netlist.

def pin_match(text, instance, pin):
    pattern = re.compile(r"\\" + re.escape(instance) + r"\s+\((?:[^;]*?)\." + pin + r"\(([^()]*)\)", re.S)
    match = pattern.search(text)
    if not match:
        raise CheckError(f"no {pin} connection of {instance} in the netlist")
    return match


def pin_net_text(text, instance, pin):
    return pin_match(text, instance, pin).group(1)


def pin_edit(text, instance, pin, net):
    match = pin_match(text, instance, pin)
    return text[:match.start(1)] + net + text[match.end(1):]


def corrupt(args):
    order = read_order(args.order)
    with open(args.netlist) as handle:
        text = handle.read()
    with open(args.case) as handle:
        cases = [line.split() for line in handle if line.strip() and not line.startswith("#")]
    for case in cases:
        if case[0] == "swap" and len(case) == 4:
            flops = order[int(case[1])]
            first, second = int(case[2]) - 1, int(case[3]) - 1
            if not 0 < first < second < len(flops) - 1 or second - first < 2:
                raise CheckError(f"swap positions {case[2]} and {case[3]} do not fit chain {case[1]}")
            # The two flops trade places, so the chain keeps its length.
            a, b = flops[first], flops[second]
            after_a, after_b = flops[first + 1], flops[second + 1]
            inputs = [pin_net_text(text, flop, "SI") for flop in (a, b, after_a, after_b)]
            for flop, net in zip((a, b, after_a, after_b), (inputs[1], inputs[0], inputs[3], inputs[2])):
                text = pin_edit(text, flop, "SI", net)
            print(f"Fault: chain {case[1]} flops {case[2]} ({a}) and {case[3]} ({b}) swapped")
        elif case[0] == "break" and len(case) == 3:
            flop = order[int(case[1])][int(case[2]) - 1]
            text = pin_edit(text, flop, "SI", pin_net_text(text, flop, "QN"))
            print(f"Fault: chain {case[1]} broken at flop {case[2]} ({flop}), which now shifts its own output")
        elif case[0] == "clock" and len(case) == 4:
            flop = order[int(case[1])][int(case[2]) - 1]
            other = order[int(case[3])][0]
            text = pin_edit(text, flop, "CLK", pin_net_text(text, other, "CLK"))
            print(f"Fault: chain {case[1]} flop {case[2]} ({flop}) takes the clock of chain {case[3]}")
        else:
            raise CheckError(f"{args.case}: unparsed case {' '.join(case)!r}")
    with open(args.output, "w") as handle:
        handle.write(text)
    return 0


# The faulty netlist must fail on the simulated shift itself, not only on
# the traced order, for every fault that the case file names.
def expect_faults(args):
    order = read_order(args.order)
    with open(args.case) as handle:
        cases = [line.split() for line in handle if line.strip() and not line.startswith("#")]
    with open(args.log, errors="replace") as handle:
        log = handle.read()
    missed = []
    for case in cases:
        chain = case[1]
        if case[0] == "swap":
            names = [order[int(chain)][int(position) - 1] for position in case[2:4]]
            wanted = [rf"^SCAN FAIL chain {chain}: netlist order differs",
                      rf"^SCAN FAIL chain {chain}: flop ({case[2]}|{case[3]}) \(({re.escape(names[0])}|"
                      rf"{re.escape(names[1])})\) holds"]
        elif case[0] == "break":
            wanted = [rf"^SCAN FAIL chain {chain}: broken in the netlist",
                      rf"^SCAN FAIL chain {chain}: scan_out\[{chain}\] is"]
        elif case[0] == "clock":
            name = re.escape(order[int(chain)][int(case[2]) - 1])
            wanted = [rf"^SCAN FAIL chain {chain}: flop {name} is clocked from",
                      rf"^SCAN FAIL chain {chain}: scan_out\[{chain}\] is"]
        else:
            raise CheckError(f"{args.case}: unparsed case {' '.join(case)!r}")
        for pattern in wanted:
            if not re.search(pattern, log, re.M):
                missed.append(f"{' '.join(case)}: no line matching {pattern!r}")
    for item in missed:
        print(f"SCAN FAIL selftest {item}")
    if missed:
        return 1
    print(f"Scan shift selftest: all {len(cases)} faults found by the simulation and by the trace")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("prepare")
    command.add_argument("--netlist", required=True)
    command.add_argument("--order", required=True)
    command.add_argument("--chain-table", required=True)
    command.add_argument("--lef", nargs="+", required=True)
    command.add_argument("--bench", required=True)
    command.add_argument("--expect", required=True)

    command = commands.add_parser("verdict")
    command.add_argument("--expect", required=True)
    command.add_argument("--log", required=True)
    command.add_argument("--status", type=int, required=True)
    command.add_argument("--tool-lines")

    command = commands.add_parser("corrupt")
    command.add_argument("--netlist", required=True)
    command.add_argument("--order", required=True)
    command.add_argument("--case", required=True)
    command.add_argument("--output", required=True)

    command = commands.add_parser("expect-faults")
    command.add_argument("--case", required=True)
    command.add_argument("--order", required=True)
    command.add_argument("--log", required=True)

    args = parser.parse_args()
    handlers = {"prepare": prepare, "verdict": verdict, "corrupt": corrupt, "expect-faults": expect_faults}
    try:
        return handlers[args.command](args)
    except CheckError as error:
        print(f"SCAN FAIL {error}")
        return 1
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"SCAN FAIL {type(error).__name__}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
