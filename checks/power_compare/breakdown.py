#!/usr/bin/env python3
import argparse
import csv
import json
import os
import re
import sys
import time
from collections import defaultdict
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import probe  # noqa: E402
import run as check  # noqa: E402
from probe import CheckFailed, fail, liberty_cells, macro_accesses, parse_trace  # noqa: E402
from run import need_file  # noqa: E402

HERE = check.HERE
ROOT = check.ROOT

SUM_TOLERANCE = 0.005
CORRECTION_TOLERANCE_MW = 0.001
WINDOWS = ("decoding", "frame")

# UNITS
# Instances of the core by name, first match first. The collars sit inside
# the SRAM wrappers but count with the BIST controller, and each engine is
# split into its ACS, its reliability pipe, its handover store and the rest.
UNITS = [
    *((f"engine{n}/acs", rf"u_core\.u_engine{n}\.u_acs\.") for n in range(4)),
    *((f"engine{n}/reliability", rf"u_core\.u_engine{n}\.u_reliability\.") for n in range(4)),
    *((f"engine{n}/handover", rf"u_core\.u_engine{n}\.g_handover\.") for n in range(4)),
    *((f"engine{n}/other", rf"u_core\.u_engine{n}\.") for n in range(4)),
    ("agu", r"u_core\.u_agu\."),
    ("xbar", r"u_core\.u_xbar\."),
    ("ctrl", r"u_core\.u_ctrl\."),
    ("mbist", r"u_core\.(u_mbist|u_\w+\.u_collar)\."),
    ("capture", r"u_core\.u_capture\."),
    ("ch0", r"u_core\.u_ch0\."),
    ("ch1", r"u_core\.u_ch1\."),
    ("output", r"u_core\.u_output\."),
    ("spi", r"u_core\.u_spi\."),
    ("csr", r"u_core\.u_csr\."),
    ("tap", r"u_core\.u_tap\."),
    *((f"sv{n}", rf"u_core\.u_sv{n}\.") for n in range(4)),
    *((f"ex{n}", rf"u_core\.u_ex{n}\.") for n in range(4)),
    ("reset", r"u_core\.u_reset_sync\."),
    ("core", r"u_core\."),
]
UNIT_PATTERNS = [(unit, re.compile(pattern)) for unit, pattern in UNITS]
UNIT_ORDER = list(dict.fromkeys(unit.split("/")[0] for unit, _ in UNITS)) + ["pads", "spares", "filler"]


def mw(watts):
    return watts * 1e3


def run_power(name, inputs, summary, work, folder, keep):
    folder.mkdir(parents=True, exist_ok=True)
    window = summary["workloads"][name]
    saif = need_file(window["saif"], f"{name} activity")
    if check.file_sha256(saif) != window["saif_sha256"]:
        fail(f"{saif} changed after the power check")
    spef = need_file(summary["parasitics"]["spef"], "typical parasitics")
    if check.file_sha256(spef) != summary["parasitics"]["sha256"]:
        fail(f"{spef} changed after the power check")

    environment = check.power_environment(check.WINDOWS[name], inputs, spef, saif, work, folder, 1)
    environment["BREAKDOWN_CELLS"] = str(folder / "cells.tsv")
    log = folder / "power.log"
    command = ["openroad", "-threads", "1", "-no_init", "-no_splash", "-exit", str(HERE / "breakdown.tcl")]
    text = check.run_logged(command, log, env=environment, timeout_s=3600)
    if "BREAKDOWN CELLS WRITTEN" not in text:
        fail(f"{name}: the cell list was not written, see {log}")
    groups = check.parse_power(text, log)
    check.parse_annotation(text, log)
    check.check_clock_pins(folder / "clock_pins.tsv", saif)
    for group, values in groups.items():
        if abs(values[3] - window["groups_mw"][group][3]) > 1e-6 * max(1.0, abs(values[3])):
            fail(f"{name}: {group} power {values[3]:.6f} mW, the power check had {window['groups_mw'][group][3]:.6f}")
    return groups, parse_trace(text, log, keep), read_cells(folder / "cells.tsv")


def read_cells(path):
    instances = {}
    pins = []
    unmodelled = []
    for line in need_file(path, "cell list").read_text().splitlines():
        fields = line.split("\t")
        try:
            if fields[0] == "I" and len(fields) == 7:
                internal, switching, leakage, total = map(float, fields[3:])
                instances[fields[1]] = {"master": fields[2], "internal": internal, "switching": switching,
                                        "leakage": leakage, "total": total}
            elif fields[0] == "P" and len(fields) == 7:
                pins.append((fields[1], fields[2], fields[3], fields[4], float(fields[5]), float(fields[6])))
            elif fields[0] == "N" and len(fields) == 3:
                unmodelled.append((fields[1], fields[2]))
            else:
                raise ValueError
        except ValueError:
            fail(f"{path}: unparsed line {line!r}")
    return {"instances": instances, "pins": pins, "unmodelled": unmodelled}


# ANALYSIS

class Design:
    def __init__(self, cells, liberty, clocks):
        self.instances = cells["instances"]
        self.liberty = liberty
        self.drivers = defaultdict(list)
        self.sinks = defaultdict(list)
        self.outputs = defaultdict(list)
        self.inputs = defaultdict(list)
        self.activity = {}
        for instance, pin, direction, net, density, duty in cells["pins"]:
            self.activity[(instance, pin)] = (density, duty)
            if direction in ("output", "tristate", "bidirect"):
                self.drivers[net].append((instance, pin))
                self.outputs[instance].append(net)
            if direction in ("input", "bidirect"):
                self.sinks[net].append((instance, pin))
                self.inputs[instance].append(net)
        for instance, values in self.instances.items():
            if values["master"] not in liberty:
                fail(f"{instance}: no Liberty cell {values['master']} among those read")
        self.trace_clocks(clocks)

    def cell(self, instance):
        return self.liberty[self.instances[instance]["master"]]

    # CLOCK NETWORK
    # From each clock port through its pad, buffers, inverters, gates and
    # clock gates, to the clock pins of registers and macros. Antenna diodes
    # on a clock net are loads of the net, not tree cells.
    def trace_clocks(self, clocks):
        self.tree = {}
        self.leaves = {}
        self.clock_nets = set()
        queue = []
        for clock in clocks:
            if clock not in self.sinks:
                fail(f"no net of the clock port {clock}")
            queue.append((clock, clock, None, ()))
        pads = set()
        while queue:
            net, clock, parent, gates = queue.pop()
            if net in self.clock_nets:
                continue
            self.clock_nets.add(net)
            for instance, pin in self.sinks[net]:
                cell = self.cell(instance)
                if cell["kind"] == "pad":
                    if instance not in pads:
                        pads.add(instance)
                        queue.extend((output, clock, None, gates) for output in self.outputs[instance])
                elif cell["kind"] == "macro" or cell["sequential"]:
                    self.leaves[(instance, pin)] = {"clock": clock, "parent": parent, "gates": gates,
                                                    "clock_pin": pin in cell["clock_pins"]}
                elif not self.outputs[instance]:
                    continue
                else:
                    if cell["gate"] and pin not in cell["clock_pins"]:
                        fail(f"{instance}/{pin}: a clock reaches the enable of a clock gate")
                    if instance in self.tree:
                        fail(f"{instance}: two clock nets reach it")
                    self.tree[instance] = {"clock": clock, "parent": parent, "leaves": []}
                    inner = (*gates, instance) if cell["gate"] else gates
                    queue.extend((output, clock, instance, inner) for output in self.outputs[instance])
        for leaf, values in self.leaves.items():
            if not values["clock_pin"]:
                continue
            parent = values["parent"]
            while parent is not None:
                self.tree[parent]["leaves"].append(leaf)
                parent = self.tree[parent]["parent"]

    # The power of a clock tree cell, with the switching of the net that it
    # drives, is shared in equal parts by the clock pins below it.
    def tree_shares(self):
        shares = defaultdict(float)
        for instance, node in self.tree.items():
            if not node["leaves"]:
                fail(f"clock tree cell {instance} reaches no clock pin")
            part = self.instances[instance]["total"] / len(node["leaves"])
            for leaf in node["leaves"]:
                shares[leaf] += part
        return shares


def named_unit(instance, cell):
    if cell["kind"] == "pad":
        return "pads"
    for unit, pattern in UNIT_PATTERNS:
        if pattern.match(instance):
            return unit
    return None


# Cells that the flow added take the units of what they drive, through other
# added cells, in equal parts per driven pin. A cell that drives no load but
# antenna diodes (a buffer left behind by a revision, or a diode itself)
# takes the units of its input's driver. Spare cells that drive nothing
# count as spares with their tie cells, and cells with no signal pin at all
# (filler, decap and tap cells) as filler.
def assign_units(design):
    units = {}
    visiting = set()
    dead = set()

    def mix(targets):
        result = defaultdict(float)
        for target in targets:
            for key, value in share(target).items():
                result[key] += value
        total = sum(result.values())
        return {key: value / total for key, value in result.items()} if total > 0 else {}

    def share(instance):
        if instance in units:
            return units[instance]
        if instance in visiting:
            return {}
        cell = design.cell(instance)
        unit = named_unit(instance, cell)
        if unit is not None:
            result = {unit: 1.0}
        elif not design.outputs[instance] and not design.inputs[instance]:
            result = {"filler": 1.0}
        else:
            visiting.add(instance)
            if instance in design.tree:
                result = mix(leaf for leaf, _ in design.tree[instance]["leaves"])
            else:
                result = mix(sink for net in design.outputs[instance] for sink, _ in design.sinks[net]
                             if design.outputs[sink] or named_unit(sink, design.cell(sink)))
                if not result:
                    if design.outputs[instance]:
                        dead.add(instance)
                    result = mix(driver for net in design.inputs[instance] for driver, _ in design.drivers[net]
                                 if driver != instance)
            if not result and instance.startswith("spare_"):
                result = {"spares": 1.0}
            visiting.discard(instance)
        if result:
            units[instance] = result
        return result

    unassigned = [instance for instance in design.instances if not share(instance)]
    if unassigned:
        fail(f"{len(unassigned)} cells with a Liberty model in no unit, such as {', '.join(unassigned[:5])}")
    return units, sorted({instance for instance in dead if "spares" not in units[instance]})


# Internal power of an instance's clock pins, as a share of the instance's
# internal power in the proportion that the trace gives. The trace rounds
# each row to three digits, so the rows must add up to the instance's
# internal power within 2%.
def clock_pin_power(design, trace):
    result = {}
    mismatched = []
    for instance, values in design.instances.items():
        rows = trace.get(instance)
        if rows is None:
            fail(f"{instance}: not in the power trace")
        traced = sum(rows["internal"].values())
        switched = sum(rows["switching"].values())
        for total, summed in ((values["internal"], traced), (values["switching"], switched)):
            if abs(summed - total) > 0.02 * abs(total) + 1e-10:
                mismatched.append(f"{instance} ({summed:.4g} W traced, {total:.4g} W)")
        cell = design.cell(instance)
        if cell["sequential"] or cell["gate"]:
            clock = sum(value for pin, value in rows["internal"].items() if pin in cell["clock_pins"])
            result[instance] = values["internal"] * clock / traced if traced > 0 else 0.0
    if mismatched:
        fail(f"{len(mismatched)} instances whose traced pin power differs from their power, such as "
             f"{', '.join(mismatched[:3])}")
    return result


def window_tables(name, design, units, clock_pins, shares, registers, plan, counts, summary, groups):
    window = summary["workloads"][name]
    seconds = (window["end_ns"] - window["start_ns"]) * 1e-9
    cycles = counts["cycles"]
    total_mw = groups["Total"][3]

    # UNIT TABLE
    parts = defaultdict(lambda: [0.0, 0.0, 0.0, 0.0])
    clock_by_part = defaultdict(float)
    for instance, values in design.instances.items():
        for unit, fraction in units[instance].items():
            row = parts[unit]
            row[0] += values["internal"] * fraction
            row[1] += values["switching"] * fraction
            row[2] += values["leakage"] * fraction
            row[3] += values["total"] * fraction
    for leaf, value in shares.items():
        for unit, fraction in units[leaf[0]].items():
            clock_by_part[unit] += value * fraction
    for instance, value in clock_pins.items():
        if instance not in design.tree:
            for unit, fraction in units[instance].items():
                clock_by_part[unit] += value * fraction
    unit_rows = defaultdict(lambda: [0.0, 0.0, 0.0, 0.0, 0.0])
    for part, row in parts.items():
        target = unit_rows[part.split("/")[0]]
        for index in range(4):
            target[index] += row[index]
        target[4] += clock_by_part[part]
    for unit in unit_rows:
        if unit not in UNIT_ORDER:
            fail(f"unit {unit} outside the unit list")
    units_table = [[unit, *map(mw, unit_rows[unit])] for unit in UNIT_ORDER if unit in unit_rows]
    engine_table = [[part, *map(mw, row), mw(clock_by_part[part])] for part, row in sorted(parts.items())
                    if "/" in part]
    add_up(name, "unit", sum(row[4] for row in units_table), total_mw)

    # KIND TABLE
    kinds = defaultdict(lambda: [0.0, 0.0, 0.0, 0.0])
    macro_rows = {}
    for instance, values in design.instances.items():
        cell = design.cell(instance)
        clock = clock_pins.get(instance, 0.0)
        if cell["kind"] == "pad":
            add(kinds["pads"], values["internal"], values["switching"], values["leakage"])
        elif cell["kind"] == "macro":
            macro_rows[instance] = [values["internal"], values["switching"], values["leakage"], values["total"]]
        elif instance in design.tree:
            add(kinds["register clock pins"], clock, 0.0, 0.0)
            add(kinds["clock tree cells"], values["internal"] - clock, 0.0, values["leakage"])
            add(kinds["clock wire"], 0.0, values["switching"], 0.0)
        elif cell["sequential"]:
            add(kinds["register clock pins"], clock, 0.0, 0.0)
            add(kinds["registers, data side"], values["internal"] - clock, values["switching"], values["leakage"])
        elif units[instance] == {"filler": 1.0}:
            add(kinds["filler and decap"], values["internal"], values["switching"], values["leakage"])
        else:
            add(kinds["combinational cells"], values["internal"], values["switching"], values["leakage"])
    accesses = macro_accesses(plan, counts, cycles)
    kind_table = [[kind, *map(mw, kinds[kind]), "", ""] for kind in
                  ("register clock pins", "clock tree cells", "clock wire", "registers, data side",
                   "combinational cells", "filler and decap", "pads") if kind in kinds]
    for instance in sorted(macro_rows):
        reads, writes = accesses.get(instance, (0.0, 0.0))
        kind_table.append([f"macro {instance}", *map(mw, macro_rows[instance]), reads, writes])
    add_up(name, "kind", sum(row[4] for row in kind_table), total_mw)

    # REGISTER TABLE
    register_table = []
    loads = counts["registers"]
    for number, (register, bits) in enumerate(registers.items()):
        flops = list(bits.values())
        pins = [leaf for flop in flops for leaf in leaves_of(design, flop)]
        clock_pin = sum(clock_pins.get(flop, 0.0) for flop in flops)
        tree = sum(shares.get(leaf, 0.0) for leaf in pins)
        own = sum(design.instances[flop]["total"] for flop in flops) - clock_pin
        gates = sorted({gate for leaf in pins for gate in design.leaves[leaf]["gates"]})
        gated = sum(1 for leaf in pins if design.leaves[leaf]["gates"])
        gate_text = "none" if gated == 0 else ("" if gated == len(pins) else "part: ") + " ".join(
            short_gate(gate) for gate in gates)
        clock_name = " ".join(sorted({design.leaves[leaf]["clock"] for leaf in pins})) or "none"
        loaded, inner = loads[number]
        check_loads(register, bits, loaded, design, seconds)
        unit = max(units[flops[0]].items(), key=lambda item: item[1])[0].split("/")[0]
        register_table.append([register, unit, len(flops), clock_name, gate_text, loaded, loaded / cycles,
                               inner, 1e6 * clock_pin, 1e6 * tree, 1e6 * (clock_pin + tree), 1e6 * own])
    register_table.sort(key=lambda row: -row[10])

    # REDUNDANT WORK
    # A copy that is neither clocked nor loaded in the inner pass saves its
    # clock power for the inner pass's share of the engine clock's cycles,
    # and its data power and that of its own input cone for the inner pass's
    # share of its loads. Leakage is not saved. This is an upper bound, since
    # the tree above the copies' own leaf buffers keeps running for the
    # registers beside them, and a new clock gate costs power of its own.
    redundant_table = []
    for piece_number, piece in enumerate(plan["slices"]):
        flops = [plan["flops"][bit] for bit in piece["bits"]]
        clock_pin = sum(clock_pins.get(flop, 0.0) for flop in flops)
        tree = sum(shares.get(leaf, 0.0) for flop in flops for leaf in leaves_of(design, flop))
        data = sum(design.instances[flop]["internal"] + design.instances[flop]["switching"]
                   for flop in flops) - clock_pin
        cone = cone_power(design, flops)
        loaded, inner, differs = counts["slices"][piece_number]
        clocked = counts["enabled"]
        saving = (clock_pin + tree) * (counts["inner"] / clocked if clocked else 0.0) \
            + (data + cone) * (inner / loaded if loaded else 0.0)
        redundant_table.append([f"engine{piece['engine']}", piece["label"], len(flops), loaded, inner,
                                counts["inner"], "" if piece["mirror"] is None else differs,
                                1e6 * (clock_pin + tree), 1e6 * data, 1e6 * cone, 1e6 * saving])
    return {"units": units_table, "engines": engine_table, "kinds": kind_table, "registers": register_table,
            "redundant": redundant_table, "cycles": cycles, "clocked": counts["enabled"], "inner": counts["inner"],
            "total_mw": total_mw, "pad_mw": groups["Pad"][3], "groups": groups,
            "span_ns": window["end_ns"] - window["start_ns"]}


def add(row, internal, switching, leakage):
    row[0] += internal
    row[1] += switching
    row[2] += leakage
    row[3] += internal + switching + leakage


def add_up(name, table, summed, total):
    if abs(summed - total) > SUM_TOLERANCE * total:
        fail(f"{name}: the {table} table adds up to {summed:.4f} mW, report_power gives {total:.4f} mW")


def short_gate(gate):
    return re.sub(r"^u_core\.|\.u_cell$", "", gate)


def leaves_of(design, instance):
    return [leaf for leaf in ((instance, pin) for pin in design.liberty[design.instances[instance]["master"]]
                              ["clock_pins"]) if leaf in design.leaves]


# A register's load count lies between its busiest bit's transitions and the
# sum of all its bits' transitions, as the SAIF gives them. Each bound may
# miss by one at each end of the window.
def check_loads(register, bits, loaded, design, seconds):
    toggles = [design.activity.get((flop, "Q"), (0.0, 0.0))[0] * seconds for flop in bits.values()]
    slack = 2.5 + 0.001 * loaded
    if loaded + slack < max(toggles) or loaded > sum(toggles) + slack:
        fail(f"{register}: {loaded} loads counted, but its bits toggle {max(toggles):.0f} to {sum(toggles):.0f} "
             f"times in the SAIF")


# The cells whose every output reaches only the given flops, directly or
# through other such cells.
def cone_power(design, flops):
    inside = set(flops)
    queue = [driver for flop in flops for net in design.inputs[flop] for driver, _ in design.drivers[net]]
    while queue:
        instance = queue.pop()
        if instance in inside or instance not in design.instances:
            continue
        cell = design.cell(instance)
        if cell["sequential"] or cell["kind"] != "cell" or instance in design.tree or cell["gate"]:
            continue
        sinks = [sink for net in design.outputs[instance] for sink, _ in design.sinks[net]]
        if sinks and all(sink in inside for sink in sinks):
            inside.add(instance)
            queue.extend(driver for net in design.inputs[instance] for driver, _ in design.drivers[net])
    return sum(design.instances[instance]["internal"] + design.instances[instance]["switching"]
               for instance in inside - set(flops))


# OpenSTA adds a pin's internal power group that has no when condition to
# those that have one, with a duty of 1. Where the Liberty means it as the
# default for the states that no condition covers, the register clock pins
# come out high by that group's power times the duty of the conditions. The
# trace gives duties to two digits, so this is an estimate.
def default_group_excess(design, trace, flops):
    excess = 0.0
    for flop in flops:
        rows = [row for pin, row in trace[flop]["rows"] if pin in design.cell(flop)["clock_pins"]]
        covered = sum(row["duty"] for row in rows if row["when"])
        excess += sum(row["power"] for row in rows if not row["when"]) * min(1.0, covered)
    return excess * 1e3


# REPORTS

UNIT_HEAD = ["unit", "internal mW", "switching mW", "leakage mW", "total mW", "of which clock mW"]
KIND_HEAD = ["kind", "internal mW", "switching mW", "leakage mW", "total mW", "reads per cycle",
             "writes per cycle"]
MACRO_HEAD = ["macro", "port", "clock pin mW", "independent enables mW", "per-cycle enables mW",
              "difference mW"]
REGISTER_HEAD = ["register", "unit", "bits", "clock", "clock gate", "load cycles", "load fraction",
                 "loads in inner pass", "clock pin uW", "tree share uW", "clock uW", "data and leakage uW"]
REDUNDANT_HEAD = ["engine", "registers", "bits", "load cycles", "loads in inner pass", "inner pass cycles",
                  "inner cycles unlike states 0 and 1", "clock uW", "data uW", "own cone uW", "saving up to uW"]


def cell_text(value):
    if isinstance(value, float):
        return f"{value:.4f}" if abs(value) < 10 else f"{value:.2f}"
    return str(value)


def text_table(head, rows):
    table = [head] + [[cell_text(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in table) for column in range(len(head))]
    lines = []
    for number, row in enumerate(table):
        lines.append("  ".join(value.ljust(widths[column]) if column == 0 else value.rjust(widths[column])
                               for column, value in enumerate(row)).rstrip())
        if number == 0:
            lines.append("  ".join("-" * width for width in widths))
    return lines


def write_csv(path, head, rows):
    with open(path, "w", newline="") as output:
        writer = csv.writer(output)
        writer.writerow(head)
        writer.writerows(rows)


def write_reports(name, tables, design, reports):
    reports.mkdir(parents=True, exist_ok=True)
    write_csv(reports / f"{name}_units.csv", UNIT_HEAD, tables["units"] + tables["engines"])
    write_csv(reports / f"{name}_kinds.csv", KIND_HEAD, tables["kinds"])
    write_csv(reports / f"{name}_registers.csv", REGISTER_HEAD, tables["registers"])
    write_csv(reports / f"{name}_redundant.csv", REDUNDANT_HEAD, tables["redundant"])
    write_csv(reports / f"{name}_macro_enables.csv", MACRO_HEAD, tables["macro_states"])

    unit_sum = sum(row[4] for row in tables["units"])
    kind_sum = sum(row[4] for row in tables["kinds"])
    energy = tables["total_mw"] * tables["span_ns"] * 1e-6
    difference = sum(row[5] for row in tables["macro_states"])
    mirrored = sum(row[10] for row in tables["redundant"] if row[6] != "") * 1e-3
    unused = sum(row[10] for row in tables["redundant"] if row[6] == "") * 1e-3
    joint_energy = (tables["total_mw"] + difference) * tables["span_ns"] * 1e-6
    masters = defaultdict(int)
    for instance in design.tree:
        masters[design.instances[instance]["master"]] += 1
    lines = [f"{name} window: {tables['span_ns']:.1f} ns, {tables['cycles']} clk cycles, "
             f"{tables['total_mw']:.3f} mW with {tables['pad_mw']:.3f} mW in the pads, {energy:.4f} uJ",
             f"engine clock enabled in {tables['clocked']} cycles, {tables['inner']} of them in an inner pass",
             "report_power groups (mW): " + ", ".join(f"{group} {values[3]:.3f}"
                                                       for group, values in tables["groups"].items()),
             f"units add up to {unit_sum:.3f} mW and kinds to {kind_sum:.3f} mW (tolerance "
             f"{100 * SUM_TOLERANCE:.1f}%)",
             f"{tables['unmodelled_count']} cells have no Liberty model and no power ({', '.join(tables['unmodelled'])})",
             f"{len(tables['dead'])} added cells drive only antenna diodes and count with their input's driver"
             + (f", such as {', '.join(tables['dead'][:3])}" if tables["dead"] else ""),
             "clock tree cells: " + ", ".join(f"{count} {master}" for master, count in sorted(masters.items())),
             f"SRAM clock pins with per-cycle enables: {difference:+.3f} mW, so {tables['total_mw'] + difference:.3f} mW "
             f"and {joint_energy:.4f} uJ",
             f"register clock pins with the unconditioned group only where no condition holds: "
             f"{-tables['default_excess']:+.3f} mW (estimate)",
             f"redundant work in the inner pass: saving up to {mirrored:.3f} mW in the copies of states 0 and 1 "
             f"and {unused:.3f} mW in the registers unused there",
             "", "BY UNIT", *text_table(UNIT_HEAD, tables["units"]),
             "", "ENGINE PARTS", *text_table(UNIT_HEAD, tables["engines"]),
             "", "BY KIND", *text_table(KIND_HEAD, tables["kinds"]),
             "", "SRAM CLOCK PINS", *text_table(MACRO_HEAD, tables["macro_states"]),
             "", "REDUNDANT WORK", *text_table(REDUNDANT_HEAD, tables["redundant"]),
             "", "BY REGISTER", *text_table(REGISTER_HEAD, tables["registers"]), ""]
    (reports / f"{name}.txt").write_text("\n".join(lines))
    return lines


# The SRAM clock pin rows must give the power check's macro correction.
def check_correction(name, rows, summary):
    difference = sum(row[5] for row in rows)
    expected = summary["workloads"][name]["macro_correction_mw"]
    if abs(difference - expected) > CORRECTION_TOLERANCE_MW + 0.001 * abs(expected):
        fail(f"{name}: the SRAM clock pins differ by {difference:+.4f} mW with per-cycle enables, the power "
             f"check's macro correction is {expected:+.4f} mW")


# MAIN

def read_summary(work, inputs, windows):
    path = need_file(work / "summary.json", "power check summary (run make check-power first)")
    try:
        summary = json.loads(path.read_text())
        design = summary["design"]
        missing = [name for name in windows if not {"saif", "macro_correction_mw"} <= set(summary["workloads"].get(name, {}))]
        spef = summary["parasitics"]["spef"]
        period_ns = float(summary["period_ns"])
    except (json.JSONDecodeError, KeyError, TypeError, ValueError) as error:
        fail(f"{path}: not a summary of the power check ({error})")
    if missing:
        fail(f"{path}: no {' or '.join(missing)} window with its activity")
    if check.file_sha256(inputs["netlist"]) != design["netlist_sha256"] or \
            check.file_sha256(inputs["odb"]) != design["odb_sha256"]:
        fail(f"{path}: the power check ran on another design than {inputs['odb'].parent}")
    print(f"breakdown: {path}, parasitics {spef}, clock period {period_ns} ns")
    return summary


def main():
    parser = argparse.ArgumentParser(description="Power by unit, by kind and by register, from the power "
                                                 "check's activity and parasitics.")
    parser.add_argument("--design", default=str(ROOT / "build/navelwort"), help="folder with 6_final.v and 6_final.odb")
    parser.add_argument("--config", default=str(ROOT / "signoff/navelwort.toml"))
    parser.add_argument("--work", default=str(ROOT / "build/power/compare"), help="the power check's work folder")
    parser.add_argument("--reports", default=str(ROOT / "build/navelwort/reports/power_breakdown"))
    parser.add_argument("--windows", default=",".join(WINDOWS))
    parser.add_argument("--threads", type=int, default=3)
    args = parser.parse_args()
    work = Path(args.work).resolve()
    reports = Path(args.reports).resolve()
    windows = [name for name in args.windows.split(",") if name]
    started = time.time()

    try:
        if not windows or len(windows) > 2 or any(name not in check.WINDOWS for name in windows):
            fail(f"--windows takes one or two of {', '.join(check.WINDOWS)}")
        if len({check.WINDOWS[name]["run"] for name in windows}) != 1:
            fail("the windows of one breakdown come from one bench run")
        inputs = check.read_design(args.design, args.config)
        summary = read_summary(work, inputs, windows)
        liberty = liberty_cells(inputs["liberty"])
        design_json = ROOT / os.environ.get("DESIGN_JSON", "design.json")
        clocks = [clock["port"] for clock in json.loads(design_json.read_text())["clocks"]]

        registers = probe.netlist_registers(inputs["netlist"], liberty)
        macros = probe.netlist_macros(inputs["netlist"])
        plan = probe.probe_plan(registers, macros)
        program = check.build_probe(inputs, plan, work, args.threads)
        print(f"breakdown: probe model {program}, {len(plan['flops'])} flops in {len(registers)} registers")

        spans = {name: (summary["workloads"][name]["start_ns"], summary["workloads"][name]["end_ns"])
                 for name in windows}
        with ThreadPoolExecutor(max_workers=max(1, min(args.threads, len(windows) + 1))) as pool:
            counted = pool.submit(check.run_probe, program, inputs, windows, spans, summary["period_ns"], work)
            keep = {macro for macro, _ in macros} | set(plan["flops"])
            powered = {name: pool.submit(run_power, name, inputs, summary, work, work / "breakdown" / name, keep)
                       for name in windows}
            counts = counted.result()
            results = {name: job.result() for name, job in powered.items()}

        for name in windows:
            groups, trace, cells = results[name]
            design = Design(cells, liberty, clocks)
            netlist_flops = set(plan["flops"])
            sta_flops = {instance for instance in design.instances if design.cell(instance)["sequential"]}
            if netlist_flops != sta_flops:
                fail(f"{len(netlist_flops ^ sta_flops)} flops differ between the netlist and the database, "
                     f"such as {sorted(netlist_flops ^ sta_flops)[:3]}")
            recorded = check.saif_instances(Path(summary["workloads"][name]["saif"]).read_text())
            activity = check.pin_activity(recorded, work / "breakdown" / name / "clock_pins.tsv")
            probe.check_ports(plan, counts[name], activity, counts[name]["cycles"], True)
            units, dead = assign_units(design)
            clock_pins = clock_pin_power(design, trace)
            shares = design.tree_shares()
            tables = window_tables(name, design, units, clock_pins, shares, registers, plan, counts[name],
                                   summary, groups)
            tables["macro_states"] = probe.macro_states(activity, trace, plan, counts[name],
                                                        counts[name]["cycles"])
            check_correction(name, tables["macro_states"], summary)
            tables["dead"] = dead
            tables["unmodelled"] = sorted({master for _, master in cells["unmodelled"]})
            tables["unmodelled_count"] = len(cells["unmodelled"])
            tables["default_excess"] = default_group_excess(design, trace, plan["flops"])
            lines = write_reports(name, tables, design, reports)
            print("\n".join(lines[:11]))
            print(f"breakdown: {name} tables in {reports}")
    except CheckFailed as error:
        print(f"power_breakdown: FAIL: {error}")
        return 1

    print(f"power_breakdown: done in {time.time() - started:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
