#!/usr/bin/env python3
import argparse
import collections
import json
import re
import sys
from pathlib import Path

EDGE_TYPES = {"rise": "rising_edge", "fall": "falling_edge"}
OUTPUT_TYPES = [*EDGE_TYPES.values(), "combinational"]
CHECK_TYPES = {"setup": "setup", "recovery": "setup", "hold": "hold", "removal": "hold"}
CAPACITANCES = ("capacitance", "rise_capacitance", "fall_capacitance", "rise_capacitance_range", "fall_capacitance_range")


def block_end(text, start):
    # Index just past the brace that closes the group opened at or after start.
    depth = 0
    for position in range(text.index("{", start), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return position + 1
    sys.exit("model_liberty: unbalanced braces in the written model")


def groups(text, keyword):
    # Name, start and end of every group of this keyword in the text.
    for match in re.finditer(rf'\b{keyword}\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{{', text):
        yield match.group(1), match.start(), block_end(text, match.start())


def io_voltages(text, path):
    voltages = {name.lower(): float(value) for name, value in re.findall(r"voltage_map\s*\(\s*(\w+)\s*,\s*([-\d.]+)\s*\)", text)}
    if "vdd" not in voltages or "iovdd" not in voltages:
        sys.exit(f"model_liberty: no vdd and iovdd voltage_map in {path}")
    return voltages


def pad_loads(folder, text, path):
    # The capacitance attributes of each input pin, from its pads in the
    # kit's Liberty and the wire of its net.
    listing = Path(folder) / "input_pads.txt"
    if not listing.exists():
        sys.exit(f"model_liberty: no {listing}")
    cells = {name: text[start:end] for name, start, end in groups(text, "cell")}
    loads = {}
    for line in listing.read_text().splitlines():
        port, cell, pin, wire_min, wire_max = line.split()
        if cell not in cells:
            sys.exit(f"model_liberty: no cell {cell} in {path}")
        bodies = [cells[cell][start:end] for name, start, end in groups(cells[cell], "pin") if name == pin]
        if not bodies:
            sys.exit(f"model_liberty: no pin {pin} of {cell} in {path}")
        attributes = {}
        for name in CAPACITANCES:
            found = re.search(rf"\b{name}\s*(?::\s*([-\d.eE]+)|\(\s*([-\d.eE]+)\s*,\s*([-\d.eE]+)\s*\))", bodies[0])
            if found is None:
                sys.exit(f"model_liberty: no {name} on {cell}/{pin} in {path}")
            if name.endswith("range"):
                attributes[name] = (float(found.group(2)) + float(wire_min), float(found.group(3)) + float(wire_max))
            else:
                attributes[name] = (float(found.group(1)) + float(wire_max),)
        if port in loads:
            attributes = {name: tuple(a + b for a, b in zip(loads[port][name], value)) for name, value in attributes.items()}
        loads[port] = attributes
    return loads


def own_loads(folder):
    # The load of each output pin's net at no board load.
    listing = Path(folder) / "output_loads.txt"
    if not listing.exists():
        sys.exit(f"model_liberty: no {listing}")
    return {port: float(value) for port, value in (line.split() for line in listing.read_text().splitlines())}


def reports(path):
    # The checks of every JSON report in a file, which may hold several.
    text = path.read_text()
    decoder = json.JSONDecoder()
    position = 0
    checks = []
    while True:
        while position < len(text) and text[position].isspace():
            position += 1
        if position == len(text):
            return checks
        try:
            report, position = decoder.raw_decode(text, position)
        except json.JSONDecodeError as error:
            sys.exit(f"model_liberty: {path} is no path report ({error})")
        checks += report.get("checks") or []


def read_output_paths(folder, analysis):
    # Earliest or latest delay and its slew, by output, related port, timing
    # type, output transition and load. A delay counts from the first pin
    # behind the clock or input port, as the model's arcs do, so the board's
    # driver is left to the model's user. The slew is taken at the port,
    # where OpenSTA gives the pad's 10-90% transition in the 20-80%
    # thresholds that the model declares.
    pick = min if analysis == "early" else max
    paths = {}
    files = sorted(Path(folder).glob(f"{analysis}_*.json"))
    if not files:
        sys.exit(f"model_liberty: no {analysis} path reports in {folder}")
    for path in files:
        load, edge = re.fullmatch(rf"{analysis}_([\d.]+)_(rise|fall)\.json", path.name).groups()
        for check in reports(path):
            points = check.get("source_path") or []
            clock_points = check.get("source_clock_path") or []
            if len(points) >= 2 and "/" not in points[0]["pin"]:
                key = (check["endpoint"], points[0]["pin"], "combinational", edge, float(load))
                start = points[1]["arrival"]
            elif len(points) >= 1 and len(clock_points) >= 2:
                key = (check["endpoint"], clock_points[0]["pin"], EDGE_TYPES[check["source_clock_edge"]], edge, float(load))
                start = clock_points[1]["arrival"]
            else:
                continue
            delay = (points[-1]["arrival"] - start) * 1e9
            slew = points[-1]["slew"] * 1e9
            if key not in paths or pick(delay, paths[key][0]) != paths[key][0]:
                paths[key] = (delay, slew)
    return paths


def read_input_paths(folder):
    # Worst setup and hold value by input, clock port, check and data
    # transition. A value is the data path behind the input port less the
    # clock path behind the clock port, with the library's margin, so the
    # model's check matches the design's whatever drives the two pins.
    values = {}
    for check_name in ("setup", "hold"):
        for edge in ("rise", "fall"):
            path = Path(folder) / f"{check_name}_{edge}.json"
            if not path.exists():
                sys.exit(f"model_liberty: no {path}")
            for check in reports(path):
                points = check.get("source_path") or []
                clock_points = check.get("target_clock_path") or []
                if len(points) < 2 or "/" in points[0]["pin"] or len(clock_points) < 2 or "margin" not in check:
                    continue
                data = points[-1]["arrival"] - points[1]["arrival"]
                clock = clock_points[-1]["arrival"] - clock_points[1]["arrival"]
                if check_name == "setup":
                    value = data - clock + check["margin"] - check["crpr"]
                else:
                    value = clock - data + check["margin"] - check["crpr"]
                kind = f"{check_name}_{'rising' if check['target_clock_edge'] == 'rise' else 'falling'}"
                key = (points[0]["pin"], clock_points[0]["pin"], kind, edge)
                values[key] = max(values.get(key, -float("inf")), value * 1e9)
    return values


def arc_kind(arc):
    related = re.search(r'related_pin\s*:\s*"([^"]+)"', arc)
    kind = re.search(r"timing_type\s*:\s*(\w+)", arc)
    if related is None or kind is None:
        return None, None
    return related.group(1), kind.group(1)


def output_arc(arc, pin, paths, missing):
    # The written arc with each table's values taken from the paths at its
    # loads.
    related, kind = arc_kind(arc)
    if kind not in OUTPUT_TYPES:
        return None

    def table(match):
        name, body = match.group(1), match.group(2)
        transition = "rise" if "rise" in name else "fall"
        loads = [float(value) for value in re.search(r'index_1\("([^"]*)"\)', body).group(1).split(",")]
        values = []
        for load in loads:
            key = (pin, related, kind, transition, load)
            if key not in paths:
                missing.append(f"{pin} from {related} ({kind}, {transition}) at {load:g} pF")
                return match.group(0)
            values.append(paths[key][1 if name.endswith("transition") else 0])
        listed = ",".join(f"{value:.5f}" for value in values)
        body = re.sub(r'values\("[^"]*"\)', lambda _: f'values("{listed}")', body)
        return f"{name}(template_1) {{{body}}}"

    count = len(missing)
    copy = re.sub(r"(cell_rise|cell_fall|rise_transition|fall_transition)\(template_1\)\s*\{(.*?)\}", table, arc, flags=re.S)
    if len(missing) != count:
        return None
    return copy


def constraint_arc(arc, pin, values, missing):
    # The written check with its values from the input paths.
    related, kind = arc_kind(arc)
    check = re.fullmatch(r"(setup|hold|recovery|removal)_(rising|falling)", kind or "")
    if check is None:
        return None
    kind = f"{CHECK_TYPES[check.group(1)]}_{check.group(2)}"

    def scalar(match):
        key = (pin, related, kind, match.group(1))
        if key not in values:
            missing.append(f"{pin} to {related} ({kind}, {match.group(1)})")
            return match.group(0)
        return f'{match.group(1)}_constraint(scalar) {{{match.group(2)}values("{values[key]:.5f}")'

    count = len(missing)
    copy = re.sub(r'(rise|fall)_constraint\(scalar\)\s*\{(\s*)values\("[^"]*"\)', scalar, arc)
    if len(missing) != count:
        return None
    return copy


def replace_arcs(body, change):
    # The pin's body with every timing group that change returns in its new
    # form, and the number changed.
    arcs = []
    for match in re.finditer(r"\n\s*timing\(\)\s*\{", body):
        end = block_end(body, match.start())
        arc = change(body[match.start():end])
        if arc is not None:
            arcs.append((match.start(), end, arc))
    for start, end, arc in reversed(arcs):
        body = body[:start] + arc + body[end:]
    return body, len(arcs)


def capacitance_lines(indent, attributes):
    lines = []
    for name in CAPACITANCES:
        value = attributes[name]
        if len(value) == 2:
            lines.append(f"{indent}{name} ({value[0]:.6f}, {value[1]:.6f});\n")
        else:
            lines.append(f"{indent}{name} : {value[0]:.6f};\n")
    return "".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Supplies, design paths and an early twin for a written timing model.")
    parser.add_argument("written", help="Liberty from write_timing_model")
    parser.add_argument("output", help="late model to write")
    parser.add_argument("early_output", help="early model to write")
    parser.add_argument("--paths", required=True, help="folder of the path reports and the input pad list")
    parser.add_argument("--io-liberty", required=True, help="the kit's pad Liberty of this corner")
    parser.add_argument("--power", nargs="+", required=True)
    parser.add_argument("--ground", nargs="+", required=True)
    args = parser.parse_args()

    text = Path(args.written).read_text()
    io_text = re.sub(r"/\*.*?\*/", " ", Path(args.io_liberty).read_text(), flags=re.S)
    voltages = io_voltages(io_text, args.io_liberty)
    loads = pad_loads(args.paths, io_text, args.io_liberty)
    outputs = own_loads(args.paths)
    early = read_output_paths(args.paths, "early")
    late = read_output_paths(args.paths, "late")
    constraints = read_input_paths(args.paths)
    pad_power = [name for name in args.power if name.upper().startswith("IO")]
    pad_ground = [name for name in args.ground if name.upper().startswith("IO")]
    if len(pad_power) != 1 or len(pad_ground) != 1:
        sys.exit(f"model_liberty: expected one pad supply and one pad ground, not {pad_power} and {pad_ground}")

    # LIBRARY
    text = re.sub(r"(\barea\s*:\s*[\d.]+)\s*\n", r"\1;\n", text, count=1)
    maps = "".join(f"  voltage_map ({name}, {voltages['iovdd' if name in pad_power else 'vdd']:g});\n" for name in args.power)
    maps += "".join(f"  voltage_map ({name}, 0);\n" for name in args.ground)
    text, count = re.subn(r"(  nom_voltage\s*:[^\n]*\n)", lambda match: match.group(1) + maps, text, count=1)
    if count != 1:
        sys.exit("model_liberty: no nom_voltage in the written model")

    # PINS
    late_pieces = []
    early_pieces = []
    position = 0
    supplies = {name: "primary_power" for name in args.power} | {name: "primary_ground" for name in args.ground}
    found = set()
    loaded = set()
    counts = collections.Counter()
    missing = {"late": [], "early": [], "constraint": []}
    for match in re.finditer(r'^(\s*)pin\("([^"]+)"\)\s*\{', text, re.M):
        if match.start() < position:
            continue
        indent, name = match.group(1).lstrip("\n"), match.group(2)
        end = block_end(text, match.start())
        body = text[match.start():end]
        late_pieces.append(text[position:match.start()])
        early_pieces.append(text[position:match.start()])
        position = end
        if name in supplies:
            found.add(name)
            body = (f"{match.group(1)}pg_pin(\"{name}\") {{\n{indent}  voltage_name : {name};\n"
                    f"{indent}  pg_type : {supplies[name]};\n{indent}}}")
            late_pieces.append(body)
            early_pieces.append(body)
            continue
        body = re.sub(r"(\n(\s*)direction\s*:[^\n]*\n)",
                      lambda line: f"{line.group(1)}{line.group(2)}related_power_pin : {pad_power[0]};\n"
                                   f"{line.group(2)}related_ground_pin : {pad_ground[0]};\n", body, count=1)
        if name in loads:
            body, count = re.subn(r"\n(\s*)capacitance\s*:[^\n]*\n",
                                  lambda line: "\n" + capacitance_lines(line.group(1), loads[name]), body, count=1)
            if count != 1:
                sys.exit(f"model_liberty: input pin {name} has no capacitance in {args.written}")
            loaded.add(name)
        elif name in outputs:
            body, count = re.subn(r"\n(\s*)capacitance\s*:[^\n]*\n",
                                  lambda line: f"\n{line.group(1)}capacitance : {outputs[name]:.6f};\n", body, count=1)
            if count != 1:
                sys.exit(f"model_liberty: output pin {name} has no capacitance in {args.written}")
            loaded.add(name)
        body, count = replace_arcs(body, lambda arc: constraint_arc(arc, name, constraints, missing["constraint"]))
        counts["constraint"] += count
        late_body, count = replace_arcs(body, lambda arc: output_arc(arc, name, late, missing["late"]))
        counts["late"] += count
        early_body, count = replace_arcs(body, lambda arc: output_arc(arc, name, early, missing["early"]))
        counts["early"] += count
        late_pieces.append(late_body)
        early_pieces.append(early_body)
    late_pieces.append(text[position:])
    early_pieces.append(text[position:])

    absent = sorted(set(supplies) - found)
    if absent:
        sys.exit(f"model_liberty: no pin for the supplies {', '.join(absent)} in {args.written}")
    unloaded = sorted((set(loads) | set(outputs)) - loaded)
    if unloaded:
        sys.exit(f"model_liberty: no pin for the ports {', '.join(unloaded)} in {args.written}")
    # A late table or input check left as written keeps the writer's short
    # value, so the model is not written.
    short = missing["late"] + missing["constraint"]
    for entry in short:
        print(f"model_liberty: no design path for {entry}", file=sys.stderr)
    if short:
        sys.exit(f"model_liberty: {len(short)} late tables or input checks without a design path")

    comment = 'comment                        : "";'
    Path(args.output).write_text("".join(late_pieces).replace(
        comment, 'comment                        : "write_timing_model, with pg_pins, pad loads and the latest '
                 'design paths by flow/model_liberty.py";', 1))
    early_text = "".join(early_pieces).replace(
        comment, 'comment                        : "write_timing_model, with pg_pins, pad loads and the earliest output paths '
                 'in place of the latest, by flow/model_liberty.py";', 1)
    early_text = re.sub(r"^library\s*\(\s*(\w+)\s*\)", r"library (\1_early)", early_text, count=1, flags=re.M)
    Path(args.early_output).write_text(early_text)
    print(f"model_liberty: {len(found)} pg_pins and {len(loaded)} pin loads in both models")
    print(f"model_liberty: {counts['constraint']} input checks from the design's paths in both models")
    print(f"model_liberty: {counts['late']} output arcs from the latest paths in {args.output}")
    print(f"model_liberty: {counts['early']} output arcs from the earliest paths in {args.early_output}")
    by_pin = collections.Counter(entry.split(" ")[0] for entry in missing["early"])
    for pin, count in sorted(by_pin.items()):
        print(f"model_liberty: {pin} keeps its late arc in the early model ({count} tables without an early path)")


if __name__ == "__main__":
    main()
