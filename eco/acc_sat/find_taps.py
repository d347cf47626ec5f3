#!/usr/bin/env python3
# ============================================================================
# find_taps.py  Overflow nets of the scatter adds in a netlist
# ============================================================================
"""Finds, for each scatter lane and part, a net of the netlist that carries
the add's overflow, and writes them as a Tcl file for the ECO stage.

The saturating add has no named net, since synthesis folds the overflow into
the sum register's input logic. Each part's input cone is therefore
simulated from its registers with random states biased towards the limits.
The same states with the delta registers at zero give the operand, because
the sum of the operand and zero never saturates. A net qualifies when it
equals the overflow (or its complement) on every vector, and the search
first checks that the cone reproduces the saturated sum on every vector.
"""

import argparse
import gzip
import random
import re
import sys

LANES = 4
PART_BITS = 32
DELTA_BITS = 26
LIMIT_HIGH = (1 << (PART_BITS - 1)) - 1
LIMIT_LOW = -(1 << (PART_BITS - 1))

SUM_REGISTER = "u_scatter.g_lane[{lane}].u_lane.g_part[{part}].part_sum[{bit}]$_DFF_P_"
DELTA_REGISTER = "u_scatter.g_lane[{lane}].u_lane.g_part[{part}].delta[{bit}]$_DFF_P_"
DELTA_PREFIX = "u_scatter.g_lane[{lane}].u_lane.g_part[{part}].delta["


# ----------------------------------------------------------------------------
# Liberty functions
# ----------------------------------------------------------------------------

def read_functions(paths):
    """Output pin functions of every combinational cell, and the names of
    the sequential cells, whose outputs cut the cones."""
    functions = {}
    sequential = set()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell_match in re.finditer(r"\n\s*cell\s*\(\s*([A-Za-z0-9_]+)\s*\)\s*\{", text):
            name = cell_match.group(1)
            end = text.find("\n  cell (", cell_match.end())
            body = text[cell_match.end():end if end > 0 else len(text)]
            if re.search(r"\n\s*(ff|latch|clock_gating_integrated_cell|statetable)\b", body):
                sequential.add(name)
                continue
            pins = {}
            for pin_match in re.finditer(r"\n\s*pin\s*\(\s*([A-Za-z0-9_]+)\s*\)\s*\{", body):
                pin_body = body[pin_match.end():pin_match.end() + 400]
                function = re.match(r'\s*direction\s*:\s*output\s*;\s*function\s*:\s*"([^"]*)"', pin_body)
                if function:
                    pins[pin_match.group(1)] = function.group(1)
            if pins:
                functions[name] = pins
    return functions, sequential


def compile_function(expression):
    """A Liberty function as a Python expression over bit vectors."""
    python = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    if not re.fullmatch(r"[A-Za-z0-9_ ()~&|^]*", python):
        raise ValueError("unknown operator in function " + expression)
    return compile(python, expression, "eval")


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

def read_netlist(path):
    """Instances with their cell and pin connections, and each net's driver."""
    with open(path) as handle:
        text = handle.read()
    body = text[text.index(");", text.index("module ")) + 2:]
    instances = {}
    for match in re.finditer(r"^\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z0-9_]+)\s*\((.*?)\);", body, re.S | re.M):
        cell, name, connections = match.groups()
        if cell in ("input", "output", "wire", "assign", "endmodule"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.([A-Za-z0-9_]+)\(([^()]*)\)", connections)}
        instances[name.lstrip("\\")] = (cell, pins)
    return instances


# ----------------------------------------------------------------------------
# Cone simulation
# ----------------------------------------------------------------------------

class Cone:
    def __init__(self, instances, functions, sequential, roots):
        self.instances = instances
        self.functions = functions
        self.driver = {}
        for name, (cell, pins) in instances.items():
            outputs = functions.get(cell, {})
            for pin, net in pins.items():
                if pin in outputs or (cell in sequential and pin in ("QN", "Q")):
                    self.driver[net] = (name, pin)
        self.order = []
        self.cut = {}
        seen = set()
        stack = [(net, False) for net in roots]
        while stack:
            net, expanded = stack.pop()
            if expanded:
                self.order.append(net)
                continue
            if net in seen:
                continue
            seen.add(net)
            source = self.driver.get(net)
            if source is None:
                self.cut[net] = None
                continue
            cell, pins = instances[source[0]]
            if cell not in functions:
                self.cut[net] = source
                continue
            stack.append((net, True))
            for pin, input_net in pins.items():
                if pin not in functions[cell]:
                    stack.append((input_net, False))
        self.compiled = {}

    def evaluate(self, values, mask):
        values = dict(values)
        for net in self.order:
            name, pin = self.driver[net]
            cell, pins = self.instances[name]
            key = (cell, pin)
            if key not in self.compiled:
                self.compiled[key] = compile_function(self.functions[cell][pin])
            scope = {input_pin: values[input_net] for input_pin, input_net in pins.items()
                     if input_pin not in self.functions[cell]}
            values[net] = eval(self.compiled[key], {}, scope) & mask
        return values


def bit_index(name):
    indices = re.findall(r"\[(\d+)\]", name)
    return int(indices[-1]) if indices else None


def states_to_nets(cone, states, mask):
    """Net values from register states: a QN output carries the complement."""
    values = {}
    for net, source in cone.cut.items():
        if source is None:
            if net in ("1'b0", "1'h0"):
                values[net] = 0
            elif net in ("1'b1", "1'h1"):
                values[net] = mask
            else:
                values[net] = states.get(net, 0)
            continue
        name, pin = source
        state = states[name]
        values[net] = (~state & mask) if pin == "QN" else state
    return values


def vector_bits(value, width):
    return [(value >> position) & 1 for position in range(width)]


def find_part(instances, functions, sequential, lane, part, width, rounds, seed):
    registers = [SUM_REGISTER.format(lane=lane, part=part, bit=bit) for bit in range(PART_BITS)]
    for register in registers:
        if register not in instances:
            raise SystemExit(f"FAIL no register {register} in the netlist")
    roots = [instances[register][1]["D"] for register in registers]
    cone = Cone(instances, functions, sequential, roots)
    delta_prefix = DELTA_PREFIX.format(lane=lane, part=part)
    delta_registers = [DELTA_REGISTER.format(lane=lane, part=part, bit=bit) for bit in range(DELTA_BITS)]
    cut_registers = sorted({source[0] for source in cone.cut.values() if source is not None})
    missing = [name for name in delta_registers if name not in cut_registers]
    if missing:
        raise SystemExit(f"FAIL lane {lane} part {part}: delta registers outside the cone: {missing[:3]}")
    extra = [name for name in cut_registers if name.startswith(delta_prefix) and name not in delta_registers]
    if extra:
        raise SystemExit(f"FAIL lane {lane} part {part}: unexpected delta registers {extra[:3]}")

    generator = random.Random(seed)
    mask = (1 << width) - 1
    candidates = None
    overflow_count = 0
    for _ in range(rounds):
        sign = generator.getrandbits(width)

        # A bit equal to base except where a flip of this chance lands
        def biased(flip_percent, base):
            noise = 0
            for position in range(width):
                if generator.random() < flip_percent / 100:
                    noise |= 1 << position
            return (base ^ noise) & mask

        states = {}
        for name in cut_registers:
            if name in delta_registers:
                continue
            position = bit_index(name)
            if position is None:
                states[name] = generator.getrandbits(width)
            elif position % PART_BITS == PART_BITS - 1:
                states[name] = biased(10, sign)
            elif position % PART_BITS >= PART_BITS - 8:
                states[name] = biased(5, ~sign & mask)
            else:
                states[name] = generator.getrandbits(width)
        delta_states = {}
        for bit, name in enumerate(delta_registers):
            if bit == DELTA_BITS - 1:
                delta_states[name] = biased(30, sign)
            else:
                delta_states[name] = generator.getrandbits(width)

        for net, source in cone.cut.items():
            if source is None and net not in states:
                states[net] = generator.getrandbits(width)

        with_delta = cone.evaluate(states_to_nets(cone, {**states, **delta_states}, mask), mask)
        zero_delta = cone.evaluate(states_to_nets(cone, {**states, **{name: 0 for name in delta_registers}}, mask), mask)

        sums = [vector_bits(with_delta[root], width) for root in roots]
        bases = [vector_bits(zero_delta[root], width) for root in roots]
        deltas = [vector_bits(delta_states[name], width) for name in delta_registers]
        overflow = 0
        above = 0
        below = 0
        for position in range(width):
            base = sum(bases[bit][position] << bit for bit in range(PART_BITS))
            base -= (base >> (PART_BITS - 1)) << PART_BITS
            delta = sum(deltas[bit][position] << bit for bit in range(DELTA_BITS))
            delta -= (delta >> (DELTA_BITS - 1)) << DELTA_BITS
            exact = base + delta
            limited = exact > LIMIT_HIGH or exact < LIMIT_LOW
            stored = min(max(exact, LIMIT_LOW), LIMIT_HIGH) & ((1 << PART_BITS) - 1)
            observed = sum(sums[bit][position] << bit for bit in range(PART_BITS))
            if observed != stored:
                raise SystemExit(f"FAIL lane {lane} part {part}: the cone gives {observed:08x} where "
                                 f"sat_32({base} + {delta}) is {stored:08x}")
            if limited:
                overflow |= 1 << position
            if exact > LIMIT_HIGH:
                above |= 1 << position
            if exact < LIMIT_LOW:
                below |= 1 << position
        overflow_count += bin(overflow).count("1")

        # Nets equal to the overflow, or to its two halves (above the high
        # limit, below the low one), each possibly complemented
        matches = set()
        for net in cone.order:
            value = with_delta[net]
            for kind, target in (("overflow", overflow), ("above", above), ("below", below)):
                if value == target:
                    matches.add((kind, net, 0))
                elif value == (~target & mask):
                    matches.add((kind, net, 1))
        candidates = matches if candidates is None else candidates & matches
    return cone, candidates, overflow_count, rounds * width


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=256)
    parser.add_argument("--rounds", type=int, default=16)
    arguments = parser.parse_args()

    functions, sequential = read_functions(arguments.liberty)
    instances = read_netlist(arguments.netlist)
    lines = ["# Overflow net of each scatter lane and part, written by find_taps.py",
             "# lane, part, what the net carries, net, complemented"]
    status = 0
    loads = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            loads[net] = loads.get(net, 0) + 1
    for lane in range(LANES):
        for part in range(2):
            cone, candidates, overflows, vectors = find_part(
                instances, functions, sequential, lane, part, arguments.width, arguments.rounds,
                seed=1000 * lane + part)
            # One overflow net where there is one, else one net for each half.
            # Among equal nets the one with most loads is taken, since one
            # more load slows it least.
            def best(kind):
                found = [item for item in candidates if item[0] == kind]
                return sorted(found, key=lambda item: (item[2], -loads.get(item[1], 0), item[1]))[0] if found else None
            chosen = [best("overflow")] if best("overflow") else [best("above"), best("below")]
            if None in chosen:
                print(f"FAIL lane {lane} part {part}: no net carries the overflow or both its halves "
                      f"({len(cone.order)} nets, {overflows} of {vectors} vectors limited)")
                status = 1
                continue
            for kind, net, inverted in chosen:
                print(f"taps: lane {lane} part {part}: {kind} on {net}{' inverted' if inverted else ''} "
                      f"({len(cone.order)} nets in the cone, {overflows} of {vectors} vectors limited)")
                lines.append(f"lappend overflow_taps [list {lane} {part} {kind} {{{net}}} {inverted}]")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
