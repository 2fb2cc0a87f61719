#!/usr/bin/env python3
import argparse
import collections
import sys
from pathlib import Path

# CHAIN TRACER OF THE SCAN CHECK
sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "checks"))
import scan_chains as chains

EDGES = {("flop", 1): "rise", ("flop", 0): "fall", ("latch", 0): "open low", ("latch", 1): "open high"}


def fail(message):
    sys.exit(f"scan_order: {message}")


# The walk follows checks/scan_chains.py but keeps the inversion from scan_in
# at every element, which the tester needs to load a value into a flop.
def walk(design, index, clock_ports):
    start = f"scan_in[{index}]"
    end = f"scan_out[{index}]"
    if start not in design.netlist.ports or end not in design.netlist.ports:
        fail(f"chain {index}: no port {start} or {end}")
    outputs = [(design.netlist.ports[start][1], 0)]
    rows = []
    seen = set()
    while True:
        found = [item for net, parity in outputs for item in chains.trace(design, net, parity)]
        steps = [item for item in found if item[0] != "port" or item[1].startswith("scan_out")]
        where = rows[-1]["instance"] if rows else start
        if len(steps) != 1:
            names = ", ".join(item[1] for item in steps[:4]) or "nothing"
            fail(f"chain {index}: broken after {where}, which reaches {names}")
        kind, name, parity, _ = steps[0]
        if kind == "port":
            if name != end:
                fail(f"chain {index}: ends at {name}, not {end}")
            return rows, parity
        if name in seen:
            fail(f"chain {index}: loops back to {name}")
        seen.add(name)
        if "," in name:
            fail(f"chain {index}: {name} would break the CSV")

        cell = design.cell(name)
        clock, phase = design.sequential_clock(name)
        edge = EDGES.get((kind, phase))
        if clock not in clock_ports or edge is None:
            fail(f"chain {index}: {name} has no known clock edge in shift ({clock}, phase {phase})")
        rows.append({"kind": kind, "instance": name, "cell": cell.name, "clock": clock, "edge": edge,
                     "inverted": parity})
        pins = design.netlist.insts[name][1]
        outputs = [(pins[pin], parity ^ (1 if pin.endswith("_N") else 0))
                   for pin in cell.pins if cell.pins[pin] == "output" and pin in pins]


def main():
    parser = argparse.ArgumentParser(description="Write the shift order of every scan chain.")
    parser.add_argument("design", help="final database (.odb) or netlist (.v)")
    parser.add_argument("output", help="shift-order file to write (CSV)")
    args = parser.parse_args()
    if not Path(args.design).exists():
        fail(f"no file {args.design}")

    cells = chains.read_cells()
    netlist = chains.read_database(args.design) if args.design.endswith(".odb") else chains.read_verilog(args.design)
    clock_ports = [clock["port"] for clock in chains.DESIGN["clocks"]]
    design = chains.Circuit(netlist, cells, clock_ports)

    # WALK EVERY CHAIN
    lines = ["chain,position,kind,instance,cell,clock,edge,inverted"]
    summary = []
    for index in range(chains.CHAIN_COUNT):
        rows, out_parity = walk(design, index, clock_ports)
        position = 0
        for row in rows:
            if row["kind"] == "flop":
                position += 1
            kind = "flop" if row["kind"] == "flop" else "lockup"
            lines.append(f"{index},{position},{kind},{row['instance']},{row['cell']},{row['clock']},"
                         f"{row['edge']},{row['inverted']}")
        if position == 0:
            fail(f"chain {index}: no flops")

        # Runs of one clock along the chain, and where each latch sits.
        runs = []
        for row in rows:
            if row["kind"] != "flop":
                continue
            if runs and runs[-1][0] == row["clock"]:
                runs[-1][1] += 1
            else:
                runs.append([row["clock"], 1])
        latches = []
        position = 0
        for row in rows:
            if row["kind"] == "flop":
                position += 1
            else:
                latches.append(f"{row['instance']} after {position}")
        summary.append(f"chain {index}: {position} flops, " + " > ".join(f"{clock} {count}" for clock, count in runs)
                       + (f"; {', '.join(latches)}" if latches else "")
                       + ("; scan_out inverted" if out_parity else ""))

    # Every scan flop must be on exactly one chain.
    listed = collections.Counter(line.split(",")[3] for line in lines[1:])
    scan_flops = {name for name in netlist.insts if design.cell(name) and design.cell(name).is_scan_flop}
    missing = sorted(scan_flops - set(listed))
    twice = sorted(name for name, count in listed.items() if count > 1)
    if missing or twice:
        fail(f"{len(missing)} scan flops on no chain (first {missing[:3]}), {len(twice)} listed twice")

    header = [f"# Shift order of {args.design}, written by flow/scan_order.py.",
              "# Position 1 takes scan_in, the last position drives scan_out. A lockup row carries the",
              "# position of the flop before it and takes no shift cycle. inverted = 1 where the element",
              "# holds the inverse of the bit shifted in."]
    Path(args.output).write_text("\n".join(header + lines) + "\n")
    print("\n".join(summary))
    print(f"{len(scan_flops)} scan flops in {chains.CHAIN_COUNT} chains, written to {args.output}")


if __name__ == "__main__":
    main()
