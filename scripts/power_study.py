#!/usr/bin/env python3
# Power study tables

import argparse
import csv
import math
import re
import sys
from collections import defaultdict

CELL_COLUMNS = [
    "window", "name", "master", "kind", "unit", "internal_w", "switching_w", "leakage_w", "clock_pin_w",
    "wire_pf", "pin_pf", "load_register_pf", "load_latch_pf", "load_gate_pf", "load_macro_pf", "load_tree_pf",
    "clock_net", "gated", "clock_density", "q_density", "out_net", "clock_in_net",
]
NET_COLUMNS = ["net", "wire_pf", "pin_pf", "density_load", "driver", "macro_pins"]
FLOATS = [
    "internal_w", "switching_w", "leakage_w", "clock_pin_w", "wire_pf", "pin_pf", "load_register_pf",
    "load_latch_pf", "load_gate_pf", "load_macro_pf", "load_tree_pf",
]
WINDOWS = ["load", "idle"]
SEQUENTIAL = ("register", "latch")
SUPPLY_V = 1.2
RARE_RATIO = 0.1

# Items that a clock gate can recover: registers by name, and the gates that they need
ITEMS = {
    "rsp_bank": [
        (1, "lane registers and chip register", "correlator lanes",
         r"^u_correlator\.(g_lane\.g_group\.u_lane\.(sum_i|sum_q|addend_i|addend_q|add|carry)|chip_register)$", 1),
        (2, "window store entries and window outputs", "window store",
         r"^u_window_store\.(store_i|store_q|win_i|win_q)$", 1),
        (3, "code register", "registers", r"^u_registers\.code$", 1),
        (4, "ring node read value", "ring node", r"^u_ring_node\.read_value$", 1),
    ],
    "rsp_top": [
        (4, "ring node read value", "ring node", r"^u_ring_node\.read_value$", 1),
        (5, "ingress storage, a gate per entry", "ingress", r"^u_ingress\.u_write\.storage$", 8),
        (6, "ingress tag, upper 27 bits", "ingress", r"^u_ingress\.u_write\.tag\[([4-9]|[12]\d|30)\]", 1),
        (7, "overflow counters", "ingress", r"^u_ingress\.u_write\.overflow_(count|gray)$", 1),
        (8, "prf_rdata on clk_fab", "profile control and writer", r"^u_profile\.prf_rdata$", 1),
        (9, "command unit slot and result registers", "command unit",
         r"^u_command\.(slot_[a-z_]+|result_[a-z_]+)$", 1),
    ],
}


def fail(message):
    print(f"power-study: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def note(message):
    print(f"power-study: {message}", file=sys.stderr)


def register_name(name):
    # Backslashes escape the brackets of bus bits in the dump
    name = name.replace("\\", "")
    name = re.sub(r"\$_?[A-Z].*$", "", name)
    return re.sub(r"\[\d+\]", "", name)


def read_csv(path, columns):
    try:
        handle = open(path, newline="")
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        reader = csv.DictReader(handle)
        missing = [column for column in columns if column not in (reader.fieldnames or [])]
        if missing:
            fail(f"{path} has no column {', '.join(missing)}")
        rows = []
        for number, row in enumerate(reader, start=2):
            if None in row or any(row[column] is None for column in columns):
                fail(f"{path} line {number}: wrong number of fields")
            rows.append((number, row))
    return rows


def number(path, line, row, column, blank=None):
    text = row[column]
    if text == "" and blank is not None:
        return blank
    try:
        value = float(text)
    except ValueError:
        fail(f"{path} line {line}: {column} is '{text}', not a number")
    if math.isnan(value) or math.isinf(value):
        fail(f"{path} line {line}: {column} is '{text}'")
    return value


def load_cells(path):
    cells = {window: [] for window in WINDOWS}
    for line, row in read_csv(path, CELL_COLUMNS):
        if row["window"] not in WINDOWS:
            fail(f"{path} line {line}: unknown window '{row['window']}'")
        cell = {column: row[column] for column in ("name", "master", "kind", "unit", "out_net", "clock_in_net")}
        for column in FLOATS:
            cell[column] = number(path, line, row, column)
        if row["clock_net"] not in ("0", "1") or row["gated"] not in ("", "0", "1"):
            fail(f"{path} line {line}: clock_net '{row['clock_net']}', gated '{row['gated']}'")
        cell["clock_net"] = row["clock_net"] == "1"
        cell["gated"] = row["gated"] == "1"
        cell["clock_density"] = number(path, line, row, "clock_density", 0.0)
        cell["q_density"] = number(path, line, row, "q_density", 0.0)
        cell["base"] = register_name(cell["name"])
        cells[row["window"]].append(cell)
    if len(cells["load"]) != len(cells["idle"]) or not cells["load"]:
        fail(f"{path}: {len(cells['load'])} load rows against {len(cells['idle'])} idle rows")
    return cells


def load_nets(path):
    nets = []
    for line, row in read_csv(path, NET_COLUMNS):
        nets.append({
            "net": row["net"].replace("\\", ""),
            "wire_pf": number(path, line, row, "wire_pf"),
            "pin_pf": number(path, line, row, "pin_pf"),
            "density": number(path, line, row, "density_load", 0.0),
            "driver": row["driver"].replace("\\", ""),
            "macro_pins": row["macro_pins"].replace("\\", "").split(),
        })
    return nets


def is_sram(cell):
    return cell["kind"] == "macro" and cell["master"].startswith("RM_")


def power(cell):
    return cell["internal_w"] + cell["switching_w"] + cell["leakage_w"]


def standard(cells):
    return [cell for cell in cells if cell["kind"] != "macro"]


def wire_share(cell):
    total = cell["wire_pf"] + cell["pin_pf"]
    return cell["wire_pf"] / total if total > 0 else 0.0


def sram_share(cell):
    total = cell["wire_pf"] + cell["pin_pf"]
    return cell["load_macro_pf"] / total if total > 0 else 0.0


def clock_class(cell):
    if cell["kind"] == "gate":
        return "Clock gates"
    if cell["kind"] == "delay" or "balance" in cell["name"] or "_pad" in cell["name"]:
        return "Clock delay, pad and balance cells"
    return "Clock tree buffers and inverters"


def mw(value):
    return f"{value * 1e3:.4f}"


def pct(part, whole):
    return f"{100.0 * part / whole:.1f}%" if whole else "-"


def check_total(label, parts, total):
    if not math.isclose(sum(parts), total, rel_tol=1e-9, abs_tol=1e-15):
        fail(f"{label}: the parts sum to {sum(parts) * 1e3:.6f} mW, the total is {total * 1e3:.6f} mW")


def table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        for index, field in enumerate(row):
            lines.append(f"   {'*' if index == 0 else ' '} - {field}")
    print("\n".join(lines) + "\n")


# Classes of power
def classes(cells):
    parts = defaultdict(float)
    for cell in standard(cells):
        dynamic = cell["internal_w"] + cell["switching_w"]
        parts["Leakage"] += cell["leakage_w"]
        if cell["clock_net"]:
            wire = cell["switching_w"] * wire_share(cell)
            sram = cell["switching_w"] * sram_share(cell)
            parts["Clock wires"] += wire
            parts["SRAM clock pins"] += sram
            dynamic -= wire + sram
        if cell["kind"] in SEQUENTIAL:
            parts["Register clock pins"] += cell["clock_pin_w"]
            parts["Registers, the rest"] += dynamic - cell["clock_pin_w"]
        elif cell["unit"] == "clock network":
            parts[clock_class(cell)] += dynamic
        else:
            parts["Combinational logic"] += dynamic
    return parts


CLASS_ORDER = [
    "Clock tree buffers and inverters", "Clock gates", "Clock delay, pad and balance cells",
    "Register clock pins", "SRAM clock pins", "Clock wires", "Registers, the rest", "Combinational logic", "Leakage",
]


def class_tables(level, cells):
    totals = {window: sum(power(cell) for cell in standard(cells[window])) for window in WINDOWS}
    parts = {window: classes(cells[window]) for window in WINDOWS}
    for window in WINDOWS:
        check_total(f"{level} classes, {window} window", list(parts[window].values()), totals[window])
    rows = [[name, mw(parts["load"][name]), pct(parts["load"][name], totals["load"]),
             mw(parts["idle"][name]), pct(parts["idle"][name], totals["idle"])] for name in CLASS_ORDER]
    rows.append(["Standard cells", mw(totals["load"]), "100%", mw(totals["idle"]), "100%"])
    table(f"{level} power by class (mW)", ["Class", "Load", "Share", "Idle", "Share"], rows, [40, 12, 10, 12, 10])

    # Internal, switching and leakage; then pins against wires
    rows = []
    kinds = {window: {"Internal": 0.0, "Switching": 0.0, "Leakage": 0.0} for window in WINDOWS}
    split = {window: {"Into cell pins": 0.0, "Into wires": 0.0} for window in WINDOWS}
    for window in WINDOWS:
        for cell in standard(cells[window]):
            kinds[window]["Internal"] += cell["internal_w"]
            kinds[window]["Switching"] += cell["switching_w"]
            kinds[window]["Leakage"] += cell["leakage_w"]
            split[window]["Into wires"] += cell["switching_w"] * wire_share(cell)
            split[window]["Into cell pins"] += cell["switching_w"] * (1.0 - wire_share(cell))
        check_total(f"{level} internal and switching, {window}", list(kinds[window].values()), totals[window])
        check_total(f"{level} pins and wires, {window}", list(split[window].values()), kinds[window]["Switching"])
    for name in kinds["load"]:
        rows.append([name, mw(kinds["load"][name]), pct(kinds["load"][name], totals["load"]),
                     mw(kinds["idle"][name]), pct(kinds["idle"][name], totals["idle"])])
    for name in split["load"]:
        rows.append([f"Switching {name.lower()}", mw(split["load"][name]),
                     pct(split["load"][name], kinds["load"]["Switching"]), mw(split["idle"][name]),
                     pct(split["idle"][name], kinds["idle"]["Switching"])])
    table(f"{level} internal, switching and leakage power (mW); pins and wires as shares of switching",
          ["Part", "Load", "Share", "Idle", "Share"], rows, [40, 12, 10, 12, 10])
    return totals, parts


def unit_tables(level, cells, totals):
    units = {window: defaultdict(float) for window in WINDOWS}
    counts = defaultdict(int)
    for window in WINDOWS:
        for cell in standard(cells[window]):
            units[window][cell["unit"]] += power(cell)
            if window == "load":
                counts[cell["unit"]] += 1
        check_total(f"{level} units, {window} window", list(units[window].values()), totals[window])
    rows = []
    for name in sorted(units["load"], key=lambda unit: -units["load"][unit]):
        rows.append([name, str(counts[name]), mw(units["load"][name]), pct(units["load"][name], totals["load"]),
                     mw(units["idle"][name]), pct(units["idle"][name], totals["idle"])])
    rows.append(["Standard cells", str(sum(counts.values())), mw(totals["load"]), "100%", mw(totals["idle"]), "100%"])
    table(f"{level} power by unit (mW)", ["Unit", "Cells", "Load", "Share", "Idle", "Share"], rows,
          [34, 10, 12, 10, 12, 10])

    srams = [(load, idle) for load, idle in zip(cells["load"], cells["idle"]) if is_sram(load)]
    if srams:
        rows = [[load["name"].replace("\\", ""), mw(power(load)), mw(power(idle))] for load, idle in srams]
        rows.append(["SRAMs", mw(sum(power(load) for load, _ in srams)), mw(sum(power(idle) for _, idle in srams))])
        table(f"{level} SRAMs, left out of the standard cells (mW)", ["Instance", "Load", "Idle"], rows, [60, 20, 20])


def edge_ratio(cell):
    return cell["q_density"] / (cell["clock_density"] / 2.0) if cell["clock_density"] > 0 else None


def gating_tables(level, cells):
    rows = []
    for window in WINDOWS:
        registers = [cell for cell in cells[window] if cell["kind"] in SEQUENTIAL]
        gated = [cell for cell in registers if cell["gated"]]
        pins = sum(cell["clock_pin_w"] for cell in registers)
        gated_pins = sum(cell["clock_pin_w"] for cell in gated)
        network = [cell for cell in standard(cells[window]) if cell["unit"] == "clock network"]
        clock = sum(cell["internal_w"] + cell["switching_w"] for cell in network) + pins
        ahead = sum(cell["internal_w"] + cell["switching_w"] for cell in network
                    if not cell["gated"] or cell["kind"] == "gate")
        ahead += pins - gated_pins
        rows.append([window, f"{len(gated)} of {len(registers)}", pct(gated_pins, pins), mw(clock), mw(ahead),
                     pct(ahead, clock)])
    table(f"{level} clock gating: register clock pins behind a gate, clock power ahead of the gates (mW)",
          ["Window", "Registers behind a gate", "Their clock-pin share", "Clock power", "Ahead of the gates",
           "Share"], rows, [10, 20, 14, 14, 14, 10])

    # Registers clocked in the load window that change on under a tenth of the clock edges
    idle_of = {cell["name"]: cell for cell in cells["idle"]}
    rare = [cell for cell in cells["load"] if cell["kind"] in SEQUENTIAL and edge_ratio(cell) is not None
            and edge_ratio(cell) < RARE_RATIO]
    clocked = defaultdict(int)
    for cell in cells["load"]:
        if cell["kind"] in SEQUENTIAL and edge_ratio(cell) is not None:
            clocked[cell["unit"]] += 1
    by_unit = defaultdict(lambda: [0, 0.0, 0.0])
    by_name = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for cell in rare:
        idle_pin = idle_of[cell["name"]]["clock_pin_w"]
        for key, group in ((cell["unit"], by_unit), (cell["base"], by_name)):
            group[key][0] += 1
            group[key][1] += cell["clock_pin_w"]
            group[key][2] += idle_pin
        by_name[cell["base"]][3] = max(by_name[cell["base"]][3], edge_ratio(cell))
    rows = [[unit, f"{count} of {clocked[unit]}", mw(load), mw(idle)]
            for unit, (count, load, idle) in sorted(by_unit.items(), key=lambda item: -item[1][1])]
    rows.append(["All", f"{len(rare)} of {sum(clocked.values())}", mw(sum(v[1] for v in by_unit.values())),
                 mw(sum(v[2] for v in by_unit.values()))])
    check_total(f"{level} rare registers", [v[1] for v in by_name.values()], sum(v[1] for v in by_unit.values()))
    table(f"{level} registers changing on under 10% of clock edges (load window), clock-pin power (mW)",
          ["Unit", "Registers", "Load", "Idle"], rows, [40, 20, 14, 14])
    rows = [[f"``{name}``", str(count), f"{ratio:.3f}", mw(load), mw(idle)]
            for name, (count, load, idle, ratio) in sorted(by_name.items(), key=lambda item: -item[1][1])[:25]]
    table(f"{level} the same registers by name, the 25 with the most clock-pin power (mW)",
          ["Register", "Bits", "Most changes per edge", "Load", "Idle"], rows, [50, 8, 14, 12, 12])


def wire_power(net):
    return net["wire_pf"] * 1e-12 * SUPPLY_V ** 2 * net["density"] / 2.0


def wire_tables(level, nets, parts):
    groups = {"Sample broadcast": [], "Other bank pins": [], "Profile bus": [], "Other nets": []}
    for net in nets:
        bank_pins = [pin.split("/")[-1] for pin in net["macro_pins"] if ".u_bank/" in pin]
        if net["driver"].startswith("u_broadcast.bc_") or any(pin.startswith("bc_") for pin in bank_pins):
            groups["Sample broadcast"].append(net)
        elif bank_pins:
            groups["Other bank pins"].append(net)
        elif (net["net"].startswith("u_profile.") or "memory_data" in net["net"] or "write_data" in net["net"]):
            groups["Profile bus"].append(net)
        else:
            groups["Other nets"].append(net)
    everything = sum(wire_power(net) for net in nets)
    check_total(f"{level} wire groups", [sum(wire_power(net) for net in group) for group in groups.values()],
                everything)
    rows = [[name, str(len(group)), f"{sum(net['wire_pf'] for net in group):.2f}",
             mw(sum(wire_power(net) for net in group)), pct(sum(wire_power(net) for net in group), everything)]
            for name, group in groups.items()]
    rows.append(["All driven nets", str(len(nets)), f"{sum(net['wire_pf'] for net in nets):.2f}", mw(everything),
                 "100%"])
    table(f"{level} wire power by group, load window (mW at {SUPPLY_V} V; the cell table gives "
          f"{mw(parts['load']['Clock wires'])} mW on clock wires)",
          ["Group", "Nets", "Wire (pF)", "Wire power", "Share"], rows, [30, 10, 14, 14, 10])
    rows = [[f"``{net['net']}``", f"``{net['driver']}``", f"{net['wire_pf']:.3f}", f"{net['density'] / 1e6:.1f}",
             mw(wire_power(net))] for net in sorted(nets, key=lambda net: -wire_power(net))[:15]]
    table(f"{level} the 15 nets with the most switched wire capacitance, load window",
          ["Net", "Driver", "Wire (pF)", "Transitions (M/s)", "Wire power (mW)"], rows, [30, 34, 10, 12, 12])


def item_tables(level, cells):
    gates = {window: [cell for cell in cells[window] if cell["kind"] == "gate"] for window in WINDOWS}
    gate_cost = {window: (sum(cell["internal_w"] for cell in gates[window])
                          / len(gates[window]) if gates[window] else 0.0) for window in WINDOWS}
    rows = []
    for number_, label, unit, pattern, gate_count in ITEMS[level]:
        saving = {}
        for window in WINDOWS:
            # Match the bit range where the pattern names one, else the register
            members = [cell for cell in cells[window] if cell["kind"] in SEQUENTIAL
                       and re.match(pattern, cell["base"] if pattern.endswith("$") else cell["name"].replace("\\", ""))]
            if not members:
                fail(f"{level} item {number_}: no register matches {pattern}")
            names = {cell["name"] for cell in members}
            pins = sum(cell["clock_pin_w"] for cell in members)

            # Leaf clock buffers whose net clocks only these registers
            sinks = defaultdict(set)
            for cell in cells[window]:
                if cell["kind"] in SEQUENTIAL and cell["clock_in_net"]:
                    sinks[cell["clock_in_net"]].add(cell["name"])
            leaves = [cell for cell in cells[window] if cell["unit"] == "clock network" and cell["kind"] != "gate"
                      and cell["out_net"] in sinks and sinks[cell["out_net"]] <= names
                      and cell["load_tree_pf"] + cell["load_gate_pf"] + cell["load_macro_pf"] == 0]
            leaf = sum(cell["internal_w"] + cell["switching_w"] for cell in leaves)
            ratio = max(edge_ratio(cell) or 0.0 for cell in members)

            # Charge the new gates only where their clock runs
            clocked = any(cell["clock_density"] > 0 for cell in members)
            saving[window] = (len(members), len(leaves), pins, leaf, ratio,
                              (pins + leaf) * (1.0 - ratio) - clocked * gate_count * gate_cost[window])
        count, leaf_count, *_ = saving["load"]
        rows.append([str(number_), label, unit, f"{count} registers, {leaf_count} leaf buffers"]
                    + [f"{mw(saving[w][2])} + {mw(saving[w][3])}, open {saving[w][4]:.2f}: {mw(saving[w][5])}"
                       for w in WINDOWS])
    table(f"{level} recoverable items: clock pins + leaf buffers, least open share, net of the new gates (mW)",
          ["Item", "Registers", "Unit", "Cells", "Load", "Idle"], rows, [6, 26, 16, 18, 22, 22])
    note(f"{level} mean clock-gate power {mw(gate_cost['load'])} mW load, {mw(gate_cost['idle'])} mW idle, "
         f"from {len(gates['load'])} gates")


def main():
    parser = argparse.ArgumentParser(description="Power study tables from the per-cell power dump")
    parser.add_argument("--level", required=True, choices=sorted(ITEMS))
    parser.add_argument("cells")
    parser.add_argument("nets")
    parser.add_argument("--no-items", action="store_true",
                        help="leave out the recoverable items, whose registers the 1.2 layouts hold")
    args = parser.parse_args()

    note(f"{args.level} reading {args.cells}")
    cells = load_cells(args.cells)
    nets = load_nets(args.nets)
    names = [cell["name"] for cell in cells["load"]]
    if names != [cell["name"] for cell in cells["idle"]]:
        fail(f"{args.cells}: the load and idle windows list different cells")
    note(f"{args.level} {len(names)} cells, {len(nets)} nets")

    totals, parts = class_tables(args.level, cells)
    note(f"{args.level} standard cells {mw(totals['load'])} mW load, {mw(totals['idle'])} mW idle, "
         f"ratio {pct(totals['idle'], totals['load'])}")
    unit_tables(args.level, cells, totals)
    gating_tables(args.level, cells)
    if args.level == "rsp_top":
        wire_tables(args.level, nets, parts)
    if args.no_items:
        note(f"{args.level} recoverable items left out")
    else:
        item_tables(args.level, cells)
    note(f"{args.level} done")


if __name__ == "__main__":
    main()
