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

The design is **not signed off**. The flow ends at detailed placement with
stitched scan chains; clock trees, routing, GDS and the full sign-off run are
the next work, and every open item stands in `signoff/pending`.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at the slow corner | 115.2 MHz, WNS >= 0 | +0.991 ns in func, placed, ideal clocks | runs/003 |
| Hold | >= 0 at slow and fast | -0.666 ns at SRAM inputs, placed, ideal clocks (the clock tree's early SRAM branches are to cover it) | runs/003 |
| Decode time, six iterations | <= 24,000 cycles | 20,117 cycles | bench `workload`, commit 290c3c5 |
| Last soft bit to last byte | <= 26,500 cycles | 22,186 cycles | bench `workload`, commit 290c3c5 |
| Size | about 31,000 cells | 30,904 logic cells, 7,416 flops (depth 30) | runs/001, runs/002 |
| Scan chains | 8, lengths within 1% | 8 x 927, 0% spread, 4 lockup latches | runs/003 |
| Scan wire | < 5% of signal wire | 3.39% (estimate on placement) | runs/003 |
| Utilization | 52% on the final database | 47.7% at placement (estimate) | runs/002 |
| Die | square, 73 pads | 2,820 um square, 73 pads | runs/002 |
| BIST run | passes on the final netlist | passes on RTL, 10,262 cycles; final netlist not yet built | bench `bist` |
| Static IR drop | <= 2% per rail at 1.25 x the heavier workload | not measured yet | - |
| Grid current density | < 70% of the DC limit | not measured yet | - |
| Hold buffers | < 8% of cell area | not measured yet (no clock tree) | - |
| Bench coverage | 90% lines and branches | 99.4% lines, 97.3% branches | signoff coverage, commit 290c3c5 |
| Mutants | 26 of 30, 14 of 20 control | 28 of 30, 18 of 20 | signoff mutants, commit 290c3c5 |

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
