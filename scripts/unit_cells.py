#!/usr/bin/env python3
# ==============================================================================
# unit_cells.py  -  standard cells per unit of the synthesized netlist
# ==============================================================================

import argparse
import re
import sys
from collections import defaultdict

# ------------------------------------------------------------------------------
# Units
# ------------------------------------------------------------------------------

# Rows in the order of the unit table of the specification. Each pattern
# captures the instance that owns the cell.
ROWS = [
    ("cpmd_sample_if",                       [r"(u_core\.u_sample_if)\."]),
    ("cpmd_clock_gen",                       [r"(u_core\.u_clock_gen)\."]),
    ("cpmd_wave_table (2)",                  []),
    ("cpmd_correlator (2)",                  [r"(u_core\.u_corr_(?:fwd|bwd))\."]),
    ("cpmd_forward_search",                  [r"(u_core\.u_forward_search)\."]),
    ("cpmd_backward_pass",                   [r"(u_core\.u_backward_pass)\."]),
    ("cpmd_window_ctrl",                     [r"(u_core\.u_window_ctrl)\."]),
    ("cpmd_ref_bank (8), cpmd_pair_port (4)", [r"(u_core\.u_ref_bank_[0-7])\.",
                                               r"(u_core\.u_pair_port_[a-d])\."]),
    ("cpmd_sample_store, cpmd_llr_reorder",  [r"(u_core\.u_sample_store)\.",
                                              r"(u_core\.u_llr_reorder)\."]),
    ("cpmd_llr_settle",                      [r"(u_core\.u_llr_settle)\."]),
    ("cpmd_ring",                            [r"(u_core\.u_ring)\."]),
    ("cpmd_tap, cpmd_bist",                  [r"(u_core\.u_tap)\.", r"(u_core\.u_bist)\."]),
    ("cpmd_core glue",                       [r"(u_core)\.[^.]+$"]),
    ("cpmd_chip glue",                       [r"()[^.]+$"]),
]

CORE = "u_core"
CHIP = ""

# The wave table has no flops of its own and synthesis leaves none of its
# names, so its cells are those of the correlator that depend only on the
# group counter, the sample phase and the index bit.
WAVE_ROW = "cpmd_wave_table (2)"
WAVE_TABLES = {
    "u_core.u_corr_fwd": ["u_core.u_corr_fwd.group", "u_core.u_corr_fwd.second_half",
                          "u_core.u_corr_fwd.start", "u_core.u_window_ctrl.fwd_hbit"],
    "u_core.u_corr_bwd": ["u_core.u_corr_bwd.group", "u_core.u_corr_bwd.second_half",
                          "u_core.u_corr_bwd.start", "u_core.u_window_ctrl.bwd_hbit"],
}
WAVE_DATAPATH = (".g_lane[", ".delay_line[")

MACROS = {
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
}
PADS = {
    "sg13g2_IOPadIn", "sg13g2_IOPadOut16mA", "sg13g2_IOPadOut30mA", "sg13g2_IOPadTriOut16mA",
    "sg13g2_IOPadVdd", "sg13g2_IOPadVss", "sg13g2_IOPadIOVdd", "sg13g2_IOPadIOVss",
}

BUFFER = re.compile(r"sg13g2_(buf|dlygate)")
INVERTER = re.compile(r"sg13g2_inv_")
AUTOMATIC = re.compile(r"(_\d+_|\$.*)$")


class Fail(Exception):
    pass


# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------

# Area, pin directions and storage of each cell, from the top-level groups
def read_liberty(path):
    cells = {}
    stack = []
    cell = None
    pin = None
    group = re.compile(r"\s*(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
    attribute = re.compile(r"\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")
    with open(path) as handle:
        for line in handle:
            opened = group.match(line)
            setting = attribute.match(line)
            depth = len(stack)
            if opened:
                kind, name = opened.groups()
                if depth == 1 and kind == "cell":
                    cell = {"area": None, "pins": {}, "flop": False, "storage": False}
                    cells[name] = cell
                elif depth == 2 and cell is not None and kind == "pin":
                    pin = name
                elif depth == 2 and cell is not None and kind in ("ff", "latch", "statetable"):
                    cell["storage"] = True
                    cell["flop"] = cell["flop"] or kind == "ff"
            elif setting and cell is not None:
                key, value = setting.groups()
                if depth == 2 and key == "area":
                    cell["area"] = float(value)
                elif depth == 3 and stack[2] == "pin" and key == "direction":
                    cell["pins"][pin] = value.strip()
                elif depth == 2 and key == "clock_gating_integrated_cell":
                    cell["storage"] = True
            for character in line:
                if character == "{":
                    stack.append(opened.group(1) if opened and len(stack) == depth else "")
                elif character == "}" and stack:
                    stack.pop()
                    if len(stack) < 2:
                        cell = None
    if not cells:
        raise Fail(f"no cells in the Liberty {path}")
    for name, cell in cells.items():
        if cell["area"] is None:
            raise Fail(f"cell {name} of the Liberty has no area")
    return cells


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

def identifier(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


# Nets of one connection bit by bit, with constants left out
def split_nets(expression, widths):
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        if not expression.endswith("}"):
            raise ValueError(expression)
        nets = []
        for part in re.split(r",(?![^\[]*\])", expression[1:-1]):
            nets.extend(split_nets(part, widths))
        return nets
    if re.fullmatch(r"\d*'[bhdo][0-9a-fA-FxXzZ_]+|\d+", expression):
        return []
    name = identifier(expression)
    if expression.startswith("\\"):
        return [name]
    sliced = re.fullmatch(r"([A-Za-z_][\w$]*)\[(\d+):(\d+)\]", name)
    if sliced:
        base, high, low = sliced.group(1), int(sliced.group(2)), int(sliced.group(3))
        step = -1 if high >= low else 1
        return [f"{base}[{bit}]" for bit in range(high, low + step, step)]
    if re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?", name):
        if name in widths:
            high, low = widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]
    raise ValueError(expression)


# Modules of a Yosys netlist: declarations, attributes and one instance
# statement per group of lines. Any other line stops the count.
def read_netlist(path):
    modules = {}
    module = None
    instance = None
    top = None
    top_attribute = False
    declaration = re.compile(r"\s*(wire|input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|[A-Za-z_][\w$]*)\s*;")
    header = re.compile(r"  ([A-Za-z_][\w$]*) (\\\S+|[A-Za-z_][\w$]*)\s+\($")
    connection = re.compile(r"    \.([A-Za-z_]\w*)\((.*)\),?$")

    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.rstrip("\n")
            stripped = text.strip()

            if instance is not None:
                matched = connection.match(text)
                if matched:
                    instance["connections"].append((matched.group(1), matched.group(2), number))
                    continue
                if stripped == ");":
                    module["instances"].append(instance)
                    instance = None
                    continue
                raise Fail(f"unparsed line {number} in instance {instance['name']}: {stripped[:80]}")

            if not stripped or (stripped.startswith("/*") and stripped.endswith("*/")):
                continue
            if stripped.startswith("(*") and stripped.endswith("*)"):
                if re.search(r"\btop\s*=\s*1\b", stripped):
                    top_attribute = True
                continue
            if module is None:
                opened = re.match(r"module\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(.*\);$", stripped)
                if not opened:
                    raise Fail(f"unparsed line {number} outside a module: {stripped[:80]}")
                name = identifier(opened.group(1))
                module = {"name": name, "widths": {}, "ports": {}, "instances": []}
                modules[name] = module
                if top_attribute:
                    top = name
                top_attribute = False
                continue
            if stripped == "endmodule":
                module = None
                continue
            declared = declaration.match(text)
            if declared:
                kind, high, low, name = declared.groups()
                name = identifier(name)
                if high is not None:
                    module["widths"][name] = (int(high), int(low))
                if kind != "wire":
                    module["ports"][name] = kind
                continue
            opened = header.match(text)
            if opened:
                instance = {"master": opened.group(1), "name": identifier(opened.group(2)),
                            "connections": [], "line": number}
                continue
            raise Fail(f"unparsed line {number}: {stripped[:80]}")

    if module is not None or instance is not None:
        raise Fail("netlist ends inside a module")
    if not modules:
        raise Fail("no module in the netlist")
    if top is None:
        used = {item["master"] for module in modules.values() for item in module["instances"]}
        roots = [name for name in modules if name not in used]
        if len(roots) != 1:
            raise Fail(f"no single top module ({', '.join(roots) or 'none'})")
        top = roots[0]

    for module in modules.values():
        for item in module["instances"]:
            pins = {}
            for pin, expression, number in item["connections"]:
                try:
                    pins[pin] = split_nets(expression, module["widths"])
                except ValueError:
                    raise Fail(f"unparsed connection on line {number}: .{pin}({expression[:60]})")
            item["pins"] = pins
    return modules, top


# ------------------------------------------------------------------------------
# Attribution
# ------------------------------------------------------------------------------

RULES = [(re.compile(pattern), row) for row, patterns in ROWS for pattern in patterns]


def claim(name):
    for pattern, row in RULES:
        matched = pattern.match(name)
        if matched:
            return matched.group(1), row
    return None, None


# The innermost unit that holds every one of the units given
def lowest_common(units, known):
    paths = [unit.split(".") if unit else [] for unit in units]
    common = []
    for parts in zip(*paths):
        if len(set(parts)) != 1:
            break
        common.append(parts[0])
    while ".".join(common) not in known:
        common.pop()
    return ".".join(common)


def register_base(name):
    return re.sub(r"\[\d+\]$", "", name.split("$")[0])


def attribute(modules, top, liberty):
    module = modules[top]
    instances = module["instances"]
    unit_row = {CORE: "cpmd_core glue", CHIP: "cpmd_chip glue"}

    # Kinds, owners and every cell of kept submodules
    standard = []
    macros = []
    pads = []
    owner = {}
    anonymous = []
    for index, item in enumerate(instances):
        master, name = item["master"], item["name"]
        if master in liberty:
            item["kind"] = "cell"
        elif master in MACROS:
            item["kind"] = "macro"
        elif master in PADS:
            item["kind"] = "pad"
        elif master in modules:
            item["kind"] = "module"
        else:
            raise Fail(f"cell master {master} of {name} is neither in the Liberty nor a known macro or pad")

        if item["kind"] == "pad":
            owner[index] = CHIP
            pads.append(item)
            continue
        if item["kind"] == "cell" and AUTOMATIC.fullmatch(name):
            if liberty[master]["storage"]:
                raise Fail(f"storage cell {name} ({master}) has no path in its name")
            anonymous.append(index)
            continue
        unit, row = claim(name)
        if unit is None:
            raise Fail(f"no unit claims instance {name} ({master})")
        owner[index] = unit
        unit_row[unit] = row
        if item["kind"] == "macro":
            macros.append(item)
        elif item["kind"] == "cell":
            standard.append((item, unit))
        else:
            for inner in expand(modules, master, name, liberty):
                standard.append((inner, unit))

    # Drivers and loads of each net at the top level
    drivers = {}
    loads = defaultdict(list)
    touching = defaultdict(list)
    for index, item in enumerate(instances):
        pins = liberty[item["master"]]["pins"] if item["kind"] == "cell" else None
        for pin, nets in item["pins"].items():
            if pins is not None and pin not in pins:
                raise Fail(f"pin {pin} of {item['name']} is not a pin of {item['master']}")
            direction = pins[pin] if pins is not None else "unknown"
            for net in nets:
                if direction == "output":
                    drivers[net] = index
                elif direction == "input":
                    loads[net].append(index)
                else:
                    touching[net].append(index)
    for port in module["ports"]:
        for net in split_nets(port, module["widths"]):
            touching[net].append(None)

    anonymous_set = set(anonymous)
    outputs = defaultdict(list)
    inputs = defaultdict(list)
    for index in anonymous:
        for pin, nets in instances[index]["pins"].items():
            direction = liberty[instances[index]["master"]]["pins"][pin]
            (outputs if direction == "output" else inputs)[index].extend(nets)

    # Order of the unnamed cells from inputs to outputs
    successors = defaultdict(list)
    waiting = {index: 0 for index in anonymous}
    for index in anonymous:
        for net in outputs[index]:
            for load in loads[net]:
                if load in anonymous_set:
                    successors[index].append(load)
                    waiting[load] += 1
    order = [index for index in anonymous if waiting[index] == 0]
    for index in order:
        for load in successors[index]:
            waiting[load] -= 1
            if waiting[load] == 0:
                order.append(load)
    if len(order) != len(anonymous):
        raise Fail(f"combinational loop through {len(anonymous) - len(order)} unnamed cells")

    bits = {}

    def bit(unit):
        if unit not in bits:
            bits[unit] = 1 << len(bits)
        return bits[unit]

    def unit_of(index):
        return owner[index] if index is not None else CHIP

    # Units each cell drives, through unnamed cells
    sinks = {}
    for index in reversed(order):
        mask = 0
        for net in outputs[index]:
            for load in loads[net]:
                mask |= sinks[load] if load in anonymous_set else bit(unit_of(load))
            for other in touching[net]:
                mask |= bit(unit_of(other))
        sinks[index] = mask

    # Units that drive each cell, through unnamed cells
    sources = {}
    for index in order:
        mask = 0
        for net in inputs[index]:
            driver = drivers.get(net)
            if driver is None:
                for other in touching[net]:
                    mask |= bit(unit_of(other))
            elif driver in anonymous_set:
                mask |= sources[driver]
            else:
                mask |= bit(unit_of(driver))
        sources[index] = mask

    names = {mask: unit for unit, mask in bits.items()}

    def units(mask):
        return [names[1 << position] for position in range(mask.bit_length()) if mask >> position & 1]

    # The unit it drives, else the unit that drives it, else the level that
    # holds all of them
    placed = {}
    for index in anonymous:
        driven = units(sinks[index])
        driving = units(sources[index])
        if len(driven) == 1:
            placed[index] = driven[0]
        elif len(driving) == 1:
            placed[index] = driving[0]
        elif driven or driving:
            placed[index] = lowest_common(driven + driving, unit_row)
        else:
            raise Fail(f"no unit claims unconnected cell {instances[index]['name']} ({instances[index]['master']})")

    wave = wave_cells(instances, anonymous, order, inputs, outputs, loads, drivers, anonymous_set, placed, liberty)

    counted = []
    for item, unit in standard:
        counted.append((item["master"], unit_row[unit]))
    for index in anonymous:
        row = WAVE_ROW if index in wave else unit_row[placed[index]]
        counted.append((instances[index]["master"], row))
    return counted, macros, pads


def expand(modules, master, path, liberty):
    cells = []
    for item in modules[master]["instances"]:
        name = f"{path}.{item['name']}"
        if item["master"] in liberty:
            cells.append({"master": item["master"], "name": name})
        elif item["master"] in modules:
            cells.extend(expand(modules, item["master"], name, liberty))
        else:
            raise Fail(f"cell master {item['master']} of {name} is neither in the Liberty nor a known macro or pad")
    return cells


# Cells of each correlator whose every input traces back to its wave table's
# inputs, and which feed no register of its schedule
def wave_cells(instances, anonymous, order, inputs, outputs, loads, drivers, anonymous_set, placed, liberty):
    found = {prefix: set() for prefix in WAVE_TABLES}
    table_bit = {prefix: 1 << position for position, prefix in enumerate(WAVE_TABLES)}
    other = 1 << len(WAVE_TABLES)

    source_of = {}
    schedule_of = {}
    for index, item in enumerate(instances):
        if item["kind"] != "cell" or not liberty[item["master"]]["flop"]:
            continue
        base = register_base(item["name"])
        mask = 0
        for prefix, registers in WAVE_TABLES.items():
            if base in registers:
                mask |= table_bit[prefix]
                found[prefix].add(base)
            if base.startswith(prefix + ".") and not any(part in item["name"] for part in WAVE_DATAPATH):
                schedule_of[index] = schedule_of.get(index, 0) | table_bit[prefix]
        source_of[index] = mask or other

    for prefix, registers in WAVE_TABLES.items():
        missing = sorted(set(registers) - found[prefix])
        if missing:
            raise Fail(f"wave table of {prefix}: no register {', '.join(missing)}")

    support = {}
    for index in order:
        mask = 0
        for net in inputs[index]:
            driver = drivers.get(net)
            if driver is None:
                mask |= other
            elif driver in anonymous_set:
                mask |= support[driver]
            else:
                mask |= source_of.get(driver, other)
        support[index] = mask

    feeds = {}
    for index in reversed(order):
        mask = 0
        for net in outputs[index]:
            for load in loads[net]:
                mask |= feeds[load] if load in anonymous_set else schedule_of.get(load, 0)
        feeds[index] = mask

    wave = set()
    for index in anonymous:
        unit = placed[index]
        if unit in WAVE_TABLES and support[index] == table_bit[unit] and not feeds[index] & table_bit[unit]:
            wave.add(index)
    return wave


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

def report(path, counted, macros, pads, liberty, total):
    rows = {row: {"cells": 0, "buffers": 0, "inverters": 0, "flops": 0, "area": 0.0} for row, _ in ROWS}
    for master, row in counted:
        cell = liberty[master]
        figures = rows[row]
        figures["cells"] += 1
        figures["buffers"] += bool(BUFFER.match(master))
        figures["inverters"] += bool(INVERTER.match(master))
        figures["flops"] += cell["flop"]
        figures["area"] += cell["area"]

    summed = {key: sum(figures[key] for figures in rows.values()) for key in ("cells", "buffers", "inverters", "flops", "area")}
    lines = [f"unit_cells: {path}", ""]
    lines.append(f"{'Unit':<40}{'Cells':>9}{'Buffers':>9}{'Inverters':>11}{'Flops':>8}{'Area um2':>12}")
    for row, figures in list(rows.items()) + [("Total standard cells", summed)]:
        if row.startswith("Total"):
            lines.append("-" * 89)
        lines.append(f"{row:<40}{figures['cells']:>9}{figures['buffers']:>9}{figures['inverters']:>11}"
                     f"{figures['flops']:>8}{figures['area']:>12.1f}")
    lines.append("")
    lines.append(f"{'Without buffers':<40}{summed['cells'] - summed['buffers']:>9}")
    lines.append(f"{'Without buffers and inverters':<40}{summed['cells'] - summed['buffers'] - summed['inverters']:>9}")
    lines.append("")

    for label, items in (("Macros", macros), ("Pads", pads)):
        kinds = defaultdict(int)
        for item in items:
            kinds[item["master"]] += 1
        lines.append(f"{label:<40}{len(items):>9}")
        for master in sorted(kinds):
            lines.append(f"  {master:<38}{kinds[master]:>9}")
    lines.append("")

    if summed["cells"] != total:
        raise Fail(f"rows hold {summed['cells']} cells, the netlist {total}")
    lines.append(f"PASS  unit_cells  {total} standard cells, each in exactly one row")
    return "\n".join(lines) + "\n"


# Standard cells of the top module and of every kept submodule it holds,
# counted apart from the attribution
def count_standard(modules, top, liberty):
    total = 0
    for item in modules[top]["instances"]:
        if item["master"] in liberty:
            total += 1
        elif item["master"] in modules:
            total += count_standard(modules, item["master"], liberty)
    return total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("liberty")
    parser.add_argument("--report")
    arguments = parser.parse_args()

    try:
        for path in (arguments.netlist, arguments.liberty):
            try:
                open(path).close()
            except OSError as error:
                raise Fail(f"cannot read {path}: {error.strerror}")
        liberty = read_liberty(arguments.liberty)
        modules, top = read_netlist(arguments.netlist)
        counted, macros, pads = attribute(modules, top, liberty)
        total = count_standard(modules, top, liberty)
        text = report(arguments.netlist, counted, macros, pads, liberty, total)
    except Fail as error:
        text = f"FAIL  unit_cells  {error}\n"
        status = 1
    else:
        status = 0

    sys.stdout.write(text)
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write(text)
    return status


if __name__ == "__main__":
    sys.exit(main())
