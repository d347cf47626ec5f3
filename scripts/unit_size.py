#!/usr/bin/env python3
# ============================================================================
# unit_size.py  Cells, registers and area of each unit
# ============================================================================

import argparse
import gzip
import re
import sys
from collections import Counter, defaultdict


class Refusal(Exception):
    pass


# ----------------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------------

def glob_to_regex(pattern):
    return re.compile("".join(".*" if char == "*" else re.escape(char) for char in pattern) + r"\Z")


class Group:
    def __init__(self, title, patterns):
        self.title = title
        self.patterns = [glob_to_regex(pattern) for pattern in patterns]

    def claims(self, name):
        return any(pattern.match(name) for pattern in self.patterns)


class Row(Group):
    def __init__(self, title, patterns, apart):
        super().__init__(title, patterns)
        self.apart = apart
        self.parts = []


def read_rows(path):
    entries = []
    with open(path) as file:
        for number, line in enumerate(file, 1):
            text = line.split("#", 1)[0].rstrip()
            if not text.strip():
                continue
            if text[0].isspace():
                if not entries:
                    raise Refusal(f"{path}:{number}: a continued line with nothing to continue")
                entries[-1][1] += " " + text.strip()
            else:
                entries.append([number, text])

    rows = []
    for number, text in entries:
        fields = re.findall(r'"[^"]*"|\S+', text)
        if len(fields) < 3 or not fields[1].startswith('"'):
            raise Refusal(f"{path}:{number}: expected a keyword, a quoted title and patterns")
        keyword, title, patterns = fields[0], fields[1].strip('"'), fields[2:]
        if keyword in ("row", "apart"):
            rows.append(Row(title, patterns, keyword == "apart"))
        elif keyword == "part":
            if not rows or rows[-1].apart:
                raise Refusal(f"{path}:{number}: a part must follow a row")
            rows[-1].parts.append(Group(title, patterns))
        else:
            raise Refusal(f"{path}:{number}: unknown keyword {keyword}")
    if not rows:
        raise Refusal(f"{path}: no rows")
    return rows


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

LIBERTY_TOKEN = re.compile(
    r'\b(cell|pin|bus)\s*\(\s*"?([^)"\s]+)"?\s*\)'
    r'|\bdirection\s*:\s*"?(\w+)'
    r'|\bfunction\s*:\s*"([^"]*)"'
    r'|\b(ff|latch|memory)\s*\('
    r'|\b(clock_gating_integrated_cell)\s*:'
    r'|\barea\s*:\s*([0-9.eE+-]+)')


class CellType:
    def __init__(self, name):
        self.name = name
        self.inputs = set()
        self.outputs = set()
        self.functions = {}
        self.kind = "logic"
        self.area = None

    def is_inverter(self):
        if len(self.inputs) != 1 or len(self.outputs) != 1:
            return False
        function = re.sub(r"[()\s]", "", self.functions.get(next(iter(self.outputs)), ""))
        return function == "!" + next(iter(self.inputs))


def read_liberty(paths):
    cell_types = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as file:
            text = file.read()
        cell = None
        pin = None
        for match in LIBERTY_TOKEN.finditer(text):
            group, name, direction, function, state, gate, area = match.groups()
            if group == "cell":
                cell = CellType(name)
                cell_types[name] = cell
                pin = None
            elif cell is None:
                continue
            elif group:
                pin = name
            elif direction and pin:
                if direction == "output":
                    cell.outputs.add(pin)
                elif direction in ("input", "inout"):
                    cell.inputs.add(pin)
            elif function is not None and pin:
                cell.functions[pin] = function
            elif gate:
                cell.kind = "clock gate"
            elif state and cell.kind != "clock gate":
                cell.kind = {"ff": "register", "latch": "latch", "memory": "macro"}[state]
            elif area and cell.area is None:
                cell.area = float(area)
    if not cell_types:
        raise Refusal("no cells in the Liberty files")
    return cell_types


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

VERILOG_TOKEN = re.compile(
    r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")


class Instance:
    def __init__(self, cell_type, name, pins):
        self.cell_type = cell_type
        self.name = name
        self.pins = pins


def strip_escape(token):
    return token[1:] if token.startswith("\\") else token


def read_netlist(path):
    with open(path) as file:
        text = file.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"(^|\s)//[^\n]*", r"\1", text)
    tokens = VERILOG_TOKEN.findall(text)
    if tokens.count("module") != 1:
        raise Refusal(f"{path}: expected exactly one module, found {tokens.count('module')}")

    statements = []
    current = []
    for token in tokens:
        if token == "endmodule":
            if current:
                raise Refusal(f"{path}: statement without its semicolon: {' '.join(current[:12])}")
            continue
        current.append(token)
        if token == ";":
            statements.append(current)
            current = []
    if current:
        raise Refusal(f"{path}: text after the last statement: {' '.join(current[:12])}")

    header = statements[0]
    if header[0] != "module":
        raise Refusal(f"{path}: the netlist does not begin with a module")
    top = header[1]

    buses = {}
    ports = {}
    instances = []
    for statement in statements[1:]:
        head = statement[0]
        if head in ("input", "output", "inout", "wire"):
            declare(path, statement, buses, ports)
        elif head == "assign":
            raise Refusal(f"{path}: assign statements are not read: {' '.join(statement[:12])}")
        else:
            instances.append(parse_instance(path, statement, buses))
    return top, ports, instances


def declare(path, statement, buses, ports):
    position = 1
    bits = None
    if statement[position] == "[":
        if statement[position + 2] != ":" or statement[position + 4] != "]":
            raise Refusal(f"{path}: unread range in {' '.join(statement[:12])}")
        high, low = int(statement[position + 1]), int(statement[position + 3])
        bits = list(range(high, low - 1, -1)) if high >= low else list(range(high, low + 1))
        position += 5
    names = [strip_escape(token) for token in statement[position:-1] if token != ","]
    for name in names:
        if bits is not None:
            buses[name] = bits
        expanded = [f"{name}[{bit}]" for bit in bits] if bits is not None else [name]
        if statement[0] != "wire":
            for net in expanded:
                ports[net] = statement[0]


def parse_instance(path, statement, buses):
    text = " ".join(statement[:12])
    if len(statement) < 4 or statement[2] != "(" or statement[-2] != ")":
        raise Refusal(f"{path}: unread statement: {text}")
    cell_type, name = strip_escape(statement[0]), strip_escape(statement[1])
    pins = {}
    position = 3
    end = len(statement) - 2
    while position < end:
        if statement[position] != "." or statement[position + 2] != "(":
            raise Refusal(f"{path}: unread connection in {name}: {text}")
        pin = statement[position + 1]
        depth = 1
        scan = position + 3
        while depth:
            if scan >= end + 1:
                raise Refusal(f"{path}: unbalanced connection in {name}")
            depth += {"(": 1, ")": -1}.get(statement[scan], 0)
            scan += 1
        pins[pin] = expand(path, statement[position + 3:scan - 1], buses, name)
        position = scan
        if position < end and statement[position] == ",":
            position += 1
    return Instance(cell_type, name, pins)


def expand(path, tokens, buses, name):
    if tokens and tokens[0] == "{":
        if tokens[-1] != "}":
            raise Refusal(f"{path}: unread concatenation in {name}")
        tokens = tokens[1:-1]
    nets = []
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == ",":
            position += 1
            continue
        if "'" in token or token.isdigit():
            nets.append(None)
            position += 1
            continue
        net = strip_escape(token)
        if position + 1 < len(tokens) and tokens[position + 1] == "[":
            if tokens[position + 3] == "]":
                nets.append(f"{net}[{tokens[position + 2]}]")
                position += 4
            elif tokens[position + 3] == ":" and tokens[position + 5] == "]":
                high, low = int(tokens[position + 2]), int(tokens[position + 4])
                step = -1 if high >= low else 1
                nets.extend(f"{net}[{bit}]" for bit in range(high, low + step, step))
                position += 6
            else:
                raise Refusal(f"{path}: unread select of {net} in {name}")
        elif net in buses:
            nets.extend(f"{net}[{bit}]" for bit in buses[net])
            position += 1
        else:
            nets.append(net)
            position += 1
    return nets


# ----------------------------------------------------------------------------
# Attribution
# ----------------------------------------------------------------------------

class Result:
    pass


def single(mask):
    return mask.bit_length() - 1 if mask and not mask & (mask - 1) else None


def cones(path, instances, neighbours, boundary):
    masks = [None] * len(instances)
    for start in range(len(instances)):
        if boundary[start] is not None or masks[start] is not None:
            continue
        stack = [(start, False)]
        on_path = set()
        while stack:
            index, done = stack.pop()
            if masks[index] is not None:
                continue
            if done:
                on_path.discard(index)
                mask = 0
                for other in neighbours[index]:
                    mask |= 1 << boundary[other] if boundary[other] is not None else masks[other]
                masks[index] = mask
                continue
            on_path.add(index)
            stack.append((index, True))
            for other in neighbours[index]:
                if boundary[other] is None and masks[other] is None:
                    if other in on_path:
                        raise Refusal(f"{path}: a loop of logic passes {instances[other].name}")
                    stack.append((other, False))
    return masks


def settle(value, rule, candidates, after, before, allowed):
    for index, masks in candidates.items():
        for name, mask in masks:
            mask &= allowed(index)
            if single(mask) is not None:
                value[index] = single(mask)
                rule[index] = name
                break

    # Cells still open take the value most common among their neighbours
    changed = True
    while changed:
        changed = False
        for index in candidates:
            if value[index] is not None:
                continue
            for neighbours in (after[index], before[index]):
                tally = Counter(value[other] for other in neighbours
                                if value[other] is not None and allowed(index) >> value[other] & 1)
                if tally:
                    value[index] = min(tally, key=lambda candidate: (-tally[candidate], candidate))
                    rule[index] = "neighbours"
                    changed = True
                    break


def attribute(path, rows, cell_types, ports, instances):
    leaves = []
    leaf_row = []
    row_leaves = []
    for row_index, row in enumerate(rows):
        row_leaves.append(0)
        for group in row.parts or [row]:
            row_leaves[-1] |= 1 << len(leaves)
            leaves.append(group)
            leaf_row.append(row_index)
    everything = (1 << len(rows)) - 1

    # Apart rows take their cells out of the rows that their paths name
    order = [index for index, row in enumerate(rows) if row.apart]
    order += [index for index, row in enumerate(rows) if not row.apart]

    def match(name, skip_apart):
        for row_index in order:
            row = rows[row_index]
            if not (skip_apart and row.apart) and row.claims(name):
                for bit in range(len(leaves)):
                    if row_leaves[row_index] >> bit & 1 and leaves[bit].claims(name):
                        return row_index, bit
                return row_index, None
        return None, None

    count = len(instances)
    types = []
    for instance in instances:
        cell_type = cell_types.get(instance.cell_type)
        if cell_type is None:
            raise Refusal(f"{path}: no Liberty file holds {instance.cell_type}, the cell of {instance.name}")
        for pin in instance.pins:
            if pin not in cell_type.inputs and pin not in cell_type.outputs:
                raise Refusal(f"{path}: {instance.name} connects {pin}, which {instance.cell_type} lacks")
        if cell_type.area is None:
            raise Refusal(f"{instance.cell_type} has no area in its Liberty file")
        types.append(cell_type)

    # Placed by name. A logic cell that only the last part of its row
    # matches, as in a run with modules kept, finds its part by its cones.
    counted_row = [None] * count
    row_of = [None] * count
    leaf = [None] * count
    rule = [None] * count
    unplaced = []
    for index, instance in enumerate(instances):
        counted_row[index], _ = match(instance.name, False)
        if counted_row[index] is None:
            if types[index].kind in ("register", "latch", "macro"):
                unplaced.append(f"{types[index].kind} {instance.name} ({instance.cell_type}) matches no row")
            continue
        row_index, bit = match(instance.name, True)
        if row_index is None:
            row_index, bit = counted_row[index], None
        row_of[index] = row_index
        rule[index] = "name"
        last = row_leaves[row_index].bit_length() - 1
        if bit is None:
            bit = last
        if bit != last or types[index].kind != "logic" or not rows[row_index].parts:
            leaf[index] = bit
    if unplaced:
        more = f"; and {len(unplaced) - 10} more" if len(unplaced) > 10 else ""
        raise Refusal("; ".join(unplaced[:10]) + more)

    # Connectivity
    driver = {}
    loads = defaultdict(list)
    for net, direction in ports.items():
        if direction == "input":
            driver[net] = -1
    for index, instance in enumerate(instances):
        for pin, nets in instance.pins.items():
            for net in nets:
                if net is None:
                    continue
                if pin in types[index].outputs:
                    if net in driver:
                        raise Refusal(f"{path}: net {net} has two drivers, the second {instance.name}")
                    driver[net] = index
                else:
                    loads[net].append(index)
    after = [[] for _ in range(count)]
    before = [[] for _ in range(count)]
    for index, instance in enumerate(instances):
        for pin, nets in instance.pins.items():
            for net in nets:
                if net is None:
                    continue
                if pin in types[index].outputs:
                    after[index].extend(loads[net])
                elif driver.get(net, -1) >= 0:
                    before[index].append(driver[net])

    # Rows: by the named cells that a cell feeds, then by those that feed it,
    # then by what both cones share, then by its neighbours
    forward = cones(path, instances, after, row_of)
    backward = cones(path, instances, before, row_of)
    open_cells = {index: (("loads", forward[index]), ("sources", backward[index]),
                          ("both", forward[index] & backward[index]))
                  for index in range(count) if row_of[index] is None}
    settle(row_of, rule, open_cells, after, before, lambda index: everything)
    left = [instances[index].name for index in range(count) if row_of[index] is None]
    if left:
        raise Refusal(f"{len(left)} cells reach no unit through logic and have no placed neighbour, "
                      f"first {', '.join(left[:5])}")

    # Parts within each row by the same rules, the last part taking the rest
    forward = cones(path, instances, after, leaf)
    backward = cones(path, instances, before, leaf)
    open_cells = {index: (("loads", forward[index]), ("sources", backward[index]),
                          ("both", forward[index] & backward[index]))
                  for index in range(count) if leaf[index] is None}
    part_rule = [None] * count
    settle(leaf, part_rule, open_cells, after, before, lambda index: row_leaves[row_of[index]])
    for index in range(count):
        if leaf[index] is None:
            leaf[index] = row_leaves[row_of[index]].bit_length() - 1
        if counted_row[index] is None:
            counted_row[index] = row_of[index]

    result = Result()
    result.rows = rows
    result.leaves = leaves
    result.leaf_row = leaf_row
    result.counted_row = counted_row
    result.leaf = leaf
    result.rule = rule
    result.types = types
    result.instances = instances
    result.inverters_after_registers = sum(
        1 for index in range(count)
        if types[index].is_inverter() and any(types[other].kind == "register" for other in before[index]))
    return result


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def tally(result):
    figures = defaultdict(lambda: Counter())
    for index, instance in enumerate(result.instances):
        cell_type = result.types[index]
        row_key = ("row", result.counted_row[index])
        keys = [row_key, ("total",)]
        if not result.rows[result.counted_row[index]].apart:
            keys.append(("leaf", result.leaf[index]))
        for key in keys:
            figures[key]["cells"] += 1
            figures[key]["registers"] += cell_type.kind == "register"
            figures[key]["clock gates"] += cell_type.kind == "clock gate"
            figures[key]["area"] += cell_type.area or 0.0
    return figures


def number(value):
    return f"{value:,}"


def table_lines(headers, body, total=None):
    widths = [max(len(str(line[column])) for line in [headers] + body + ([total] if total else []))
              for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)

    def format_line(line):
        return "  ".join(str(cell).ljust(width) for cell, width in zip(line, widths)).rstrip()

    lines = [rule, format_line(headers), rule] + [format_line(line) for line in body]
    if total:
        lines.append(format_line(total))
    return lines + [rule]


def markdown_lines(headers, body, total=None):
    lines = ["| " + " | ".join(headers) + " |", "|" + "|".join("---" for _ in headers) + "|"]
    for line in body + ([total] if total else []):
        lines.append("| " + " | ".join(str(cell) for cell in line) + " |")
    return lines


def build_tables(result, compare):
    figures = tally(result)
    other = tally(compare) if compare else None
    headers = ["Unit", "Cells", "Registers", "Clock gates", "Area (um2)"]
    if compare:
        headers.append("Cells, kept run")

    def line(title, key):
        values = figures[key]
        cells = [title, number(values["cells"]), number(values["registers"]),
                 number(values["clock gates"]), f"{values['area']:,.1f}"]
        if compare:
            cells.append(number(other[key]["cells"]))
        return cells

    units = [line(row.title, ("row", index)) for index, row in enumerate(result.rows)]
    total = line("Total", ("total",))
    parts = []
    for bit, group in enumerate(result.leaves):
        row = result.rows[result.leaf_row[bit]]
        if row.parts:
            parts.append(line(group.title, ("leaf", bit)))
    part_headers = ["Part"] + headers[1:]
    return figures, (headers, units, total), (part_headers, parts)


def check_sums(figures, result):
    for name in ("cells", "registers", "clock gates"):
        rows_sum = sum(figures[("row", index)][name] for index in range(len(result.rows)))
        if rows_sum != figures[("total",)][name]:
            raise Refusal(f"the rows hold {rows_sum} {name}, the netlist {figures[('total',)][name]}")
    for index, row in enumerate(result.rows):
        if row.parts:
            parts_sum = sum(figures[("leaf", bit)]["cells"] for bit in range(len(result.leaves))
                            if result.leaf_row[bit] == index)
            if parts_sum != figures[("row", index)]["cells"]:
                raise Refusal(f"the parts of {row.title} hold {parts_sum} cells, the row "
                              f"{figures[('row', index)]['cells']}")
    if len(result.instances) != figures[("total",)]["cells"]:
        raise Refusal("the total misses cells of the netlist")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Cells, registers and area of each unit of a flat netlist")
    parser.add_argument("--rows", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--label", required=True, help="the run that wrote the netlist")
    parser.add_argument("--compare", help="a second netlist of the same design, by path names")
    parser.add_argument("--compare-label")
    parser.add_argument("--expect-cells", type=int)
    parser.add_argument("--expect-registers", type=int)
    parser.add_argument("--rst")
    parser.add_argument("--markdown")
    parser.add_argument("--assignments")
    arguments = parser.parse_args()
    if arguments.compare and not arguments.compare_label:
        parser.error("--compare needs --compare-label")

    try:
        rows = read_rows(arguments.rows)
        cell_types = read_liberty(arguments.liberty)
        top, ports, instances = read_netlist(arguments.netlist)
        result = attribute(arguments.netlist, rows, cell_types, ports, instances)
        compare = None
        if arguments.compare:
            _, compare_ports, compare_instances = read_netlist(arguments.compare)
            compare = attribute(arguments.compare, rows, cell_types, compare_ports, compare_instances)
        figures, units, parts = build_tables(result, compare)
        check_sums(figures, result)
        if compare:
            check_sums(tally(compare), compare)
        total = figures[("total",)]
        if arguments.expect_cells is not None and total["cells"] != arguments.expect_cells:
            raise Refusal(f"{total['cells']} cells read, the synthesis report gives {arguments.expect_cells}")
        if arguments.expect_registers is not None and total["registers"] != arguments.expect_registers:
            raise Refusal(f"{total['registers']} registers read, the synthesis report gives "
                          f"{arguments.expect_registers}")
    except (Refusal, OSError) as error:
        print(f"SIZE FAIL: {error}")
        return 1
    except (IndexError, ValueError) as error:
        print(f"SIZE FAIL: unread input ({type(error).__name__}: {error})")
        return 1

    rules = Counter(result.rule)
    notes = [
        f"Figures of {top} from {arguments.netlist} ({arguments.label}), {number(total['cells'])} cells in all.",
        "Cells counts every instance, macros included. Registers are the flip-flops, clock gates the "
        "integrated clock-gating cells, and area is the Liberty area of the cells in um2.",
        f"Cells whose names carry a unit's path are placed by name ({number(rules['name'])} cells, every "
        f"register and macro among them). Every other cell goes to the unit whose named cells it feeds "
        f"through logic ({number(rules['loads'])}); where it feeds several, to the unit that feeds it "
        f"({number(rules['sources'])}), then to the one unit that both cones share ({number(rules['both'])}), "
        f"then to the unit most common among its direct loads or drivers ({number(rules['neighbours'])}).",
        "Macros are counted apart, but the logic in front of them belongs to the unit that holds them.",
        f"Of all cells, {number(result.inverters_after_registers)} are inverters driven straight by a "
        f"register output.",
    ]
    if compare:
        notes.append(
            f"Cells, kept run: {arguments.compare} ({arguments.compare_label}), "
            f"{number(len(compare.instances))} cells in all, placed by the same rules, "
            f"{number(Counter(compare.rule)['name'])} of them by name. It is a second synthesis, "
            f"so its split only checks the first.")

    for note in notes:
        print(note)
    print()
    for line in table_lines(*units):
        print(line)
    if parts[1]:
        print()
        for line in table_lines(*parts):
            print(line)

    generated = f"Generated by scripts/unit_size.py from {arguments.netlist}; rerun it rather than edit."
    if arguments.rst:
        with open(arguments.rst, "w") as file:
            file.write(f".. {generated}\n\n")
            for note in notes:
                file.write(note + "\n\n")
            file.write("\n".join(table_lines(*units)) + "\n")
            if parts[1]:
                file.write("\n" + "\n".join(table_lines(*parts)) + "\n")
    if arguments.markdown:
        with open(arguments.markdown, "w") as file:
            file.write(f"<!-- {generated} -->\n\n")
            for note in notes:
                file.write(note + "\n\n")
            file.write("\n".join(markdown_lines(*units)) + "\n")
            if parts[1]:
                file.write("\n" + "\n".join(markdown_lines(*parts)) + "\n")
    if arguments.assignments:
        with open(arguments.assignments, "w") as file:
            for index, instance in enumerate(result.instances):
                row = result.rows[result.counted_row[index]]
                part = result.leaves[result.leaf[index]].title if row.parts and not row.apart else "-"
                file.write(f"{instance.name}\t{instance.cell_type}\t{row.title}\t{part}\t{result.rule[index]}\n")

    print(f"SIZE PASS: {number(total['cells'])} cells and {number(total['registers'])} registers "
          f"in {len(rows)} rows")
    return 0


if __name__ == "__main__":
    sys.exit(main())
