# navelwort-sccc

navelwort-sccc is a soft-output Viterbi decoder chip for a serially
concatenated convolutional code (SCCC) telemetry link, in IHP SG13G2. It takes
one 4-bit soft value per channel symbol at 28.8 Msymbol/s from a demodulator,
decodes each 8,192-symbol frame with six iterations of four SISO engines
running in lockstep at 115.2 MHz, and sends the 512 decoded bytes with a CRC-16
check on an 8-bit bus with a forwarded clock. It is configured over SPI and
tested through full scan and a JTAG TAP that runs March C- on its ten SRAM
macros. The whole chip, with its 73-pad ring, is one sign-off level named
`navelwort`.

![Placed layout](doc/images/navelwort_placed.png)

The design is **not signed off**. The flow runs to a GDS with seal ring and
fill, and the latest layout (runs/005) meets setup in every mode and corner
and passes LVS, equivalence, crossings, routing, antenna, grid and IR drop.
Its misses are hold (a few engine paths in func, and the channel FIFO's
crossing in the test modes), output-bus port skew, some slew and pad
capacitance limits, the RTL comparison of one address register, and fill
density in DRC. Every open item stands in `signoff/pending`.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at the slow corner | 115.2 MHz, WNS >= 0 | +0.730 ns (func and bist), +2.126 ns (shift and capture), routed | runs/005 |
| Hold | >= 0 at slow and fast, every mode | func -0.268 ns slow, -0.192 ns fast; capture -1.260 ns | runs/005 |
| Decode time, six iterations | <= 24,000 cycles | 20,117 cycles | bench `workload`, commit 290c3c5 |
| Last soft bit to last byte | <= 26,500 cycles | 22,186 cycles | bench `workload`, commit 290c3c5 |
| Size | about 31,000 cells | 31,066 logic cells, 7,567 flops (depth 30) | runs/001, runs/005 |
| Scan chains | 8, lengths within 1% | 945 to 946 flops, 0.11% spread, 4 lockup latches; shift simulation passes on the final netlist | runs/005 |
| Scan wire | < 5% of signal wire | 4.84% of routed signal wire | runs/005 |
| Utilization | 52% on the final database | 51.0% (cells without fill, and macros, over the core less the keep-out) | runs/005 |
| Die | square, 73 pads | 2,820 um square, 73 pads | runs/002 |
| BIST run | passes on the final netlist | passes on RTL (10,262 cycles) and in gate simulation of the first routed layout's netlist | bench `bist`, runs/004 |
| Static IR drop | <= 1.6% per rail at the heavier workload's own power | 0.57% VDD, 0.35% VSS at the bench workload's average power; the decoding and BIST windows are not set yet | runs/005 |
| Grid current density | < 70% of the DC limit | not measured yet | - |
| Hold buffers | < 8% of cell area | 2.3% after the clock-tree stage of the first routed layout; no own script yet | runs/004 |
| DRC, LVS | clean | LVS pass (runs/005); 45 DRC markers, all fill density (runs/004) | runs/004, runs/005 |
| Monitor keep-out | no cells, routing or fill below TopMetal1 | none in the filled GDS | runs/005 |
| Bench coverage | 90% lines and branches | 99.57% lines, 97.47% branches | signoff coverage, commit 416ec0a |
| Mutants | 26 of 30, 14 of 20 control | 30 of 30, 19 of 20 | signoff mutants, commit 416ec0a |

## Use

The tools come with the machine image: Yosys (with read_slang), OpenROAD,
Verilator, Icarus Verilog, KLayout, and the IHP SG13G2 kit in `$PDK_ROOT`. The
project's sign-off is the installed command `signoff`, which the repository
needs and does not contain; its configuration is `signoff/navelwort.toml`,
which includes the specification's locked limits in
`signoff/navelwort.limits.toml`.

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff lock`, the sign-off checks lock, design, bench and mutants,
the flow through detailed placement with scan stitching, `signoff run --early`
on the global placement, and the floorplan check. It took 14 minutes on four
threads from a clean checkout with an empty HOME (commit 1ac18ea).

Other targets:

| Target | What it does |
|---|---|
| `make synth` | synthesis, `build/navelwort/1_synth.v` and a cell count |
| `make place` | floorplan, scan replacement, grid, placement, scan stitching, placed timing per mode |
| `make gds` | clock trees, repair, routing, fill, final database, netlist and GDS |
| `make signoff` | the whole sign-off run and the project's checks on the final layout |
| `make check-keepout` | no shape below TopMetal1 in the monitor keep-out of the filled GDS |
| `make check-floorplan` | the placed design against the floorplan targets |
| `make check-scan` | chain lengths, lockup latches, scan wire, and the scan shift simulation |
| `make check-x` | four-state simulation: no control output unknown after reset |
| `make synth DEPTH=N` | a synthesis trial at another reliability depth |

Build results go to `build/`, which may be a link to a cache folder.

## Documents

- `doc/specification.rst`: architecture, clocking, modes, budgets, test plan.
- `doc/decoding.rst`: code, frame format and the decoder's arithmetic.
- `doc/interface.rst`: pins, registers, TAP, resets.
- `doc/floorplan.rst`, `doc/pads.rst`: die, pad ring, macros and grid.
- `doc/test_description.rst`: chains, lockup latches, TAP instructions and
  the BIST procedure for the test house.
- `doc/design_review.rst`: review findings, fixes and the tests that cover
  them.
- `runs/`: the run table and a record of each run that decided something.
