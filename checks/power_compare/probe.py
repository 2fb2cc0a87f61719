import re
from collections import defaultdict
from pathlib import Path


class CheckFailed(Exception):
    pass


# REDUNDANT WORK
# In the inner pass the ACS states 2 and 3 take the same initial metrics,
# predecessors and branch metrics as states 0 and 1, so every register
# indexed by state holds a copy of states 0 and 1, and the reliability pipe's
# registers for states 2 and 3 follow them. Bits are those of the flattened
# register: the copy first, then the bits that it mirrors.
MIRRORS = [
    ("ACS metrics, states 2 and 3", "u_acs.metric_q", range(20, 40), range(0, 20)),
    ("ACS differences, states 2 and 3", "u_acs.gap_q", range(20, 40), range(0, 20)),
    ("ACS decisions, states 2 and 3", "u_acs.decisions", range(2, 4), range(0, 2)),
    ("survivor exchange, states 2 and 3", "u_acs.survivor_q", range(64, 128), range(0, 64)),
    ("survivor taps, states 2 and 3", "u_acs.tap_q", range(4, 8), range(0, 4)),
    ("branch metrics of states 2 and 3", "branch_q", range(28, 56), range(0, 28)),
    ("reliability decisions, states 2 and 3", "u_reliability.decision_q", range(2, 4), range(0, 2)),
    ("reliability state differences, states 2 and 3", "u_reliability.state_diff_q", range(4, 8), range(0, 4)),
    ("reliability path differences, states 2 and 3", "u_reliability.path_diff_q", range(116, 232), range(0, 116)),
]
REQUIRED_MIRRORS = ("u_acs.metric_q", "u_acs.survivor_q")

# Registers that load in the inner pass without use there: the high a priori
# lanes feed only the outer pass, and delta 2 of the survivor word is read
# only for the outer pass's states 2 and 3.
UNUSED = [
    ("a priori lanes 2 and 3", "lanes_high_q", range(0, 12)),
    ("survivor word, delta of state 2", "sv_wr_data", range(16, 22)),
]

INNER_PASS = ("u_core.u_ctrl.engine_enable", "u_core.u_ctrl.pass_outer")
MACRO_PORTS = ("A", "B")


def fail(message):
    raise CheckFailed(message)


# LIBERTY

def braced(text, opening):
    depth = 0
    for match in re.finditer(r"[{}]", text[opening:]):
        depth += 1 if match.group() == "{" else -1
        if depth == 0:
            return text[opening:opening + match.end()]
    fail("unbalanced Liberty group")


def liberty_cells(paths):
    cells = {}
    for path in paths:
        text = Path(path).read_text()
        kind = "pad" if "sg13g2_io" in Path(path).name else "macro" if "RM_IHPSG13" in Path(path).name else "cell"
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            body = braced(text, match.end() - 1)
            clock_pins = set()
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body):
                if re.search(r"\bclock\s*:\s*true\b", braced(body, pin.end() - 1)):
                    clock_pins.add(pin.group(1))
            # The SRAM models mark no clock pin, but name it in clocked_on.
            clock_pins |= set(re.findall(r"\bclocked_on\s*:\s*\"?(\w+)", body))
            gate = "clock_gating_integrated_cell" in body
            sequential = bool(re.search(r"\b(ff|latch|ff_bank|latch_bank)\s*\(", body))
            cells[match.group(1)] = {"kind": kind, "gate": gate, "sequential": sequential and not gate,
                                     "clock_pins": clock_pins}
    for name, cell in cells.items():
        if (cell["gate"] or cell["sequential"]) and not cell["clock_pins"]:
            fail(f"Liberty cell {name} stores state but has no clock pin")
    return cells


# NETLIST

def netlist_macros(netlist):
    macros = re.findall(r"^\s*(RM_IHPSG13_\w+)\s+\\(\S+)", Path(netlist).read_text(), re.M)
    if not macros:
        fail(f"{netlist}: no SRAM macros")
    return [(name, master) for master, name in macros]


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else f"\\{name} "


def register_of(instance):
    base = re.sub(r"\$_.*$", "", instance)
    match = re.fullmatch(r"(.*)\[(\d+)\]", base)
    return (match.group(1), int(match.group(2))) if match else (base, 0)


def netlist_registers(netlist, cells):
    registers = defaultdict(dict)
    for master, name in re.findall(r"^\s*([\w$]+)\s+(\\\S+|[\w$]+)\s*\(", netlist.read_text(), re.M):
        if master in cells and cells[master]["sequential"]:
            instance = name.lstrip("\\")
            register, bit = register_of(instance)
            if bit in registers[register]:
                fail(f"{netlist}: two flops for bit {bit} of {register}")
            registers[register][bit] = instance
    if not registers:
        fail(f"{netlist}: no flops")
    return {name: dict(sorted(bits.items())) for name, bits in sorted(registers.items())}


# PROBE
# Verilator counts, at each falling edge of clk in a window, the registers
# whose value differs from the edge before, so that a register loads in a
# cycle when any of its bits changes. The flops change on rising edges, so
# the falling edge never races them.

def probe_plan(registers, macros):
    flops = []
    spans = []
    for name, bits in registers.items():
        spans.append((len(flops), len(flops) + len(bits) - 1))
        flops.extend(bits.values())
    index = {instance: position for position, instance in enumerate(flops)}

    def bit_index(register, bit):
        return index.get(registers.get(register, {}).get(bit))

    slices = []
    for engine in range(4):
        prefix = f"u_core.u_engine{engine}."
        for label, register, copy, original in MIRRORS:
            pairs = [(bit_index(prefix + register, c), bit_index(prefix + register, o)) for c, o in zip(copy, original)]
            pairs = [(c, o) for c, o in pairs if c is not None and o is not None]
            if not pairs:
                if register in REQUIRED_MIRRORS:
                    fail(f"no flops of {prefix + register} for states 2 and 3")
                continue
            slices.append({"engine": engine, "label": label, "register": prefix + register,
                           "bits": [c for c, _ in pairs], "mirror": [o for _, o in pairs]})
        for label, register, bits in UNUSED:
            found = [bit_index(prefix + register, bit) for bit in bits]
            found = [bit for bit in found if bit is not None]
            if found:
                slices.append({"engine": engine, "label": label, "register": prefix + register, "bits": found,
                               "mirror": None})

    conditions = []
    for register in INNER_PASS:
        if register not in registers or len(registers[register]) != 1:
            fail(f"no single flop {register} for the inner pass")
        conditions.append(index[next(iter(registers[register].values()))])

    ports = []
    for macro, master in macros:
        for side in MACRO_PORTS:
            if side == "B" and "_2P_" not in master:
                continue
            for pins in (f"{side}_", f"{side}_BIST_"):
                ports.append({"macro": macro, "port": pins.rstrip("_"), "side": side, "pins": pins})
    return {"flops": flops, "spans": spans, "slices": slices, "conditions": conditions, "ports": ports}


def probe_source(plan, bench_top):
    flops = plan["flops"]
    lines = ["module power_probe;", "", f"  {bench_top} bench ();", "",
             "  real         from_ns [2];",
             "  real         to_ns [2];",
             "  string       file;",
             f"  logic [{len(flops) - 1}:0] q;",
             f"  logic [{len(flops) - 1}:0] last_q;",
             f"  logic [{len(plan['spans']) - 1}:0] loaded;",
             "  logic        inner_q;",
             "  logic        enabled_q;",
             "  int unsigned cycles [2];",
             "  int unsigned enabled_cycles [2];",
             "  int unsigned inner_cycles [2];",
             f"  int unsigned loads [2][{len(plan['spans'])}];",
             f"  int unsigned inner_loads [2][{len(plan['spans'])}];",
             f"  int unsigned slice_loads [2][{len(plan['slices'])}];",
             f"  int unsigned slice_inner_loads [2][{len(plan['slices'])}];",
             f"  int unsigned slice_differs [2][{len(plan['slices'])}];",
             f"  int unsigned port_states [2][{len(plan['ports'])}][8];",
             f"  int unsigned port_bist [2][{len(plan['ports'])}];",
             "",
             "  initial begin",
             "    if (!$value$plusargs(\"probe_file=%s\", file)) file = \"\";",
             "    for (int w = 0; w < 2; w++) begin",
             "      from_ns[w] = 0.0;",
             "      to_ns[w] = 0.0;",
             "    end",
             "    void'($value$plusargs(\"probe_from0_ns=%f\", from_ns[0]));",
             "    void'($value$plusargs(\"probe_to0_ns=%f\", to_ns[0]));",
             "    void'($value$plusargs(\"probe_from1_ns=%f\", from_ns[1]));",
             "    void'($value$plusargs(\"probe_to1_ns=%f\", to_ns[1]));",
             "    last_q = '0;",
             "    inner_q = 1'b0;",
             "    enabled_q = 1'b0;",
             "  end",
             "",
             "  // FLOPS"]
    for position, instance in enumerate(flops):
        lines.append(f"  assign q[{position}] = bench.dut.{verilog_name(instance)}.Q;")

    lines += ["", "  // MACRO ENABLES"]
    for number, port in enumerate(plan["ports"]):
        macro = f"bench.dut.{verilog_name(port['macro'])}"
        pins = port["pins"]
        lines += [f"  wire [2:0] port{number}_state = {{{macro}.{pins}MEN, {macro}.{pins}WEN, {macro}.{pins}REN}};",
                  f"  wire       port{number}_bist = {macro}.{port['side']}_BIST_EN;"]

    lines += ["", "  // COUNTS", "  always @(negedge bench.clk) begin",
              f"    logic [{len(flops) - 1}:0] changed;",
              "    changed = q ^ last_q;"]
    for register, (low, high) in enumerate(plan["spans"]):
        lines.append(f"    loaded[{register}] = |changed[{high}:{low}];")
    lines += ["    for (int w = 0; w < 2; w++) begin",
              "      if ($realtime >= from_ns[w] && $realtime < to_ns[w]) begin",
              "        cycles[w]++;",
              "        if (enabled_q) enabled_cycles[w]++;",
              "        if (inner_q) inner_cycles[w]++;",
              f"        for (int r = 0; r < {len(plan['spans'])}; r++) begin",
              "          if (loaded[r]) begin",
              "            loads[w][r]++;",
              "            if (inner_q) inner_loads[w][r]++;",
              "          end",
              "        end"]
    for number, piece in enumerate(plan["slices"]):
        changed = ", ".join(f"changed[{bit}]" for bit in piece["bits"])
        lines += [f"        if (|{{{changed}}}) begin",
                  f"          slice_loads[w][{number}]++;",
                  f"          if (inner_q) slice_inner_loads[w][{number}]++;",
                  "        end"]
        if piece["mirror"]:
            copy = ", ".join(f"q[{bit}]" for bit in piece["bits"])
            original = ", ".join(f"q[{bit}]" for bit in piece["mirror"])
            lines.append(f"        if (inner_q && {{{copy}}} != {{{original}}}) slice_differs[w][{number}]++;")
    for number in range(len(plan["ports"])):
        lines += [f"        port_states[w][{number}][port{number}_state]++;",
                  f"        if (port{number}_bist) port_bist[w][{number}]++;"]
    enable, outer = plan["conditions"]
    lines += ["      end",
              "    end",
              "    last_q = q;",
              f"    enabled_q = q[{enable}];",
              f"    inner_q = q[{enable}] && !q[{outer}];",
              "  end",
              "",
              "  // REPORT",
              "  final begin",
              "    int fd;",
              "    if (file != \"\") begin",
              "      fd = $fopen(file, \"w\");",
              "      for (int w = 0; w < 2; w++) begin",
              "        $fdisplay(fd, \"CYCLES %0d %0d %0d %0d\", w, cycles[w], enabled_cycles[w], inner_cycles[w]);",
              f"        for (int r = 0; r < {len(plan['spans'])}; r++)",
              "          $fdisplay(fd, \"REGISTER %0d %0d %0d %0d\", w, r, loads[w][r], inner_loads[w][r]);",
              f"        for (int s = 0; s < {len(plan['slices'])}; s++)",
              "          $fdisplay(fd, \"SLICE %0d %0d %0d %0d %0d\", w, s, slice_loads[w][s], slice_inner_loads[w][s],",
              "                    slice_differs[w][s]);",
              f"        for (int p = 0; p < {len(plan['ports'])}; p++)",
              "          $fdisplay(fd, \"PORT %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d\", w, p, port_bist[w][p],",
              "                    port_states[w][p][0], port_states[w][p][1], port_states[w][p][2], port_states[w][p][3],",
              "                    port_states[w][p][4], port_states[w][p][5], port_states[w][p][6], port_states[w][p][7]);",
              "      end",
              "      $fdisplay(fd, \"END\");",
              "      $fclose(fd);",
              "    end",
              "  end",
              "",
              "endmodule",
              ""]
    return "\n".join(lines)


def parse_counts(path):
    counts = defaultdict(lambda: {"registers": {}, "slices": {}, "ports": {}})
    ended = False
    for line in path.read_text().splitlines():
        words = line.split()
        try:
            if words == ["END"]:
                ended = True
            elif words[0] == "CYCLES" and len(words) == 5:
                window, cycles, enabled, inner = map(int, words[1:])
                counts[window].update(cycles=cycles, enabled=enabled, inner=inner)
            elif words[0] == "REGISTER" and len(words) == 5:
                window, register, loads, inner = map(int, words[1:])
                counts[window]["registers"][register] = (loads, inner)
            elif words[0] == "SLICE" and len(words) == 6:
                window, piece, loads, inner, differs = map(int, words[1:])
                counts[window]["slices"][piece] = (loads, inner, differs)
            elif words[0] == "PORT" and len(words) == 12:
                window, port, bist, *states = map(int, words[1:])
                counts[window]["ports"][port] = (bist, states)
            else:
                raise ValueError
        except (ValueError, IndexError):
            fail(f"{path}: unparsed line {line!r}")
    if not ended:
        fail(f"{path}: the counts end early")
    return counts


# POWER PER PIN

INTERNAL_HEAD = re.compile(r"internal (input|output) (.+)/([^/\s]+) cap \S+$")
SWITCHING = re.compile(r"switching \S+/(\S+) activity = \S+ volt = \S+ (\S+)$")


def row_power(body):
    words = body.split()
    words = words[:-2] if body.endswith(" no pg_pin") else words[:-1]
    try:
        return float(words[-1])
    except (ValueError, IndexError):
        return None


# Each row of an internal power table in the trace ends in its power,
# followed by the supply pin or "no pg_pin".
def parse_trace(text, log, keep=()):
    pins = {}
    instance = None
    pin = None
    for line in text.splitlines():
        if not line.startswith("power: "):
            continue
        body = line[7:]
        if not body.strip():
            fail(f"empty power trace line, see {log}")
        if body.startswith("find power "):
            instance = body[11:].strip()
            pins[instance] = {"internal": defaultdict(float), "switching": defaultdict(float), "rows": []}
            pin = None
        elif instance is None:
            fail(f"power trace line before any instance, see {log}: {line!r}")
        elif match := INTERNAL_HEAD.match(body):
            pin = match.group(3)
            direction = match.group(1)
        elif body.startswith("leakage "):
            pin = None
        elif match := SWITCHING.match(body):
            pins[instance]["switching"][match.group(1)] += float(match.group(2))
            pin = None
        elif body.split()[0] == "when":
            continue
        elif pin is not None and (value := row_power(body)) is not None:
            pins[instance]["internal"][pin] += value
            if instance in keep and direction == "input":
                pins[instance]["rows"].append((pin, input_row(body, log)))
        else:
            fail(f"unparsed power trace line, see {log}: {line!r}")
    return pins


# An input pin's row: the pin, its when condition if any, its transitions
# per ns, the when's duty, the energy per transition and the power.
def input_row(body, log):
    words = body.split()
    words = words[:-2] if body.endswith(" no pg_pin") else words[:-1]
    try:
        density, duty, energy, power = map(float, words[-4:])
    except ValueError:
        fail(f"unparsed input power row, see {log}: {body!r}")
    return {"when": " ".join(words[1:-4]), "density": density, "duty": duty, "energy": energy, "power": power}


# A port's state is MEN, WEN and REN as bits 2, 1 and 0, taken at each
# falling edge, ahead of the rising edge that acts on it.
def port_counts(counts, number):
    bist, states = counts["ports"][number]
    enabled = sum(states[4:])
    return bist, enabled, states[5] + states[7], states[6] + states[7], states


def macro_accesses(plan, counts, cycles):
    result = defaultdict(lambda: [0.0, 0.0])
    for number, port in enumerate(plan["ports"]):
        _, _, reads, writes, _ = port_counts(counts, number)
        result[port["macro"]][0] += reads / cycles
        result[port["macro"]][1] += writes / cycles
    return {macro: tuple(values) for macro, values in result.items()}


def check_ports(plan, counts, activity, cycles, functional):
    for number, port in enumerate(plan["ports"]):
        bist, enabled, _, _, _ = port_counts(counts, number)
        if functional and bist:
            fail(f"{port['macro']} port {port['side']}: BIST_EN is high in {bist} cycles of a functional window")
        enable = (port["macro"], f"{port['pins']}MEN")
        if enable not in activity:
            fail(f"{port['macro']}/{port['pins']}MEN: no activity")
        duty = activity[enable][1]
        if abs(enabled - duty * cycles) > 2.5 + 0.001 * cycles:
            fail(f"{port['macro']} port {port['port']}: enabled in {enabled} cycles, the SAIF has it high "
                 f"for {duty * cycles:.1f}")


# MACRO ENABLES
# report_power takes the duty of a when condition as if its pins were
# independent. The SRAM clock pin's energy depends on MEN, WEN and REN
# together, and these rise and fall together, so the clock pin rows are
# taken again with the states that the probe counted in each cycle. Each
# port has a functional and a BIST set of clock and enable pins.
def when_value(when, pins):
    expression = when
    for symbol, word in (("!", " not "), ("*", " and "), ("&", " and "), ("+", " or "), ("|", " or ")):
        expression = expression.replace(symbol, word)
    names = set(re.findall(r"[A-Za-z_]\w*", expression)) - {"not", "and", "or"}
    if not names <= set(pins) or re.search(r"[^\w\s()]", expression):
        return None
    return bool(eval(expression, {"__builtins__": {}}, pins))


def macro_states(activity, trace, plan, counts, cycles):
    rows = []
    for number, port in enumerate(plan["ports"]):
        macro, pins = port["macro"], port["pins"]
        clock = f"{pins}CLK"
        if macro not in trace:
            fail(f"{macro}: not in the power trace")
        for pin in (clock, f"{pins}MEN", f"{pins}WEN", f"{pins}REN"):
            if (macro, pin) not in activity:
                fail(f"{macro}/{pin}: no activity")
        duties = {bit: activity[(macro, f"{pins}{bit}")][1] for bit in ("MEN", "WEN", "REN")}
        density = activity[(macro, clock)][0]
        clock_rows = [row for pin, row in trace[macro]["rows"] if pin == clock]
        if not clock_rows:
            fail(f"{macro}/{clock}: no internal power rows in the power trace")
        states = port_counts(counts, number)[4]
        independent = 0.0
        joint = 0.0
        traced = 0.0
        for row in clock_rows:
            exact = 0.0
            alone = 0.0
            for state in range(8):
                values = {f"{pins}MEN": bool(state & 4), f"{pins}WEN": bool(state & 2), f"{pins}REN": bool(state & 1)}
                value = when_value(row["when"], values) if row["when"] else True
                if value is None:
                    fail(f"{macro}/{clock}: when {row['when']!r} names other pins than {pins}MEN, WEN and REN")
                if value:
                    exact += states[state] / cycles
                    probability = 1.0
                    for bit in ("MEN", "WEN", "REN"):
                        probability *= duties[bit] if values[f"{pins}{bit}"] else 1.0 - duties[bit]
                    alone += probability
            if abs(row["energy"] * density * alone - row["power"]) > 0.02 * row["power"] + 1e-9:
                fail(f"{macro}/{clock} when {row['when']!r}: {row['power']:.3g} W traced, independent duties give "
                     f"{row['energy'] * density * alone:.3g} W")
            independent += row["energy"] * density * alone
            joint += row["energy"] * density * exact
            traced += row["power"]
        rows.append([macro, port["port"], traced * 1e3, independent * 1e3, joint * 1e3, (joint - independent) * 1e3])
    return rows
