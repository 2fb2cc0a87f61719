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

![Final layout](doc/images/navelwort_final.png)

The picture is drawn from run 006's final DEF by `make picture`
(`flow/picture.py`): macros and pads in blue, cells in grey, the power grid
in orange, the monitor keep-out in red.

The design is **not signed off**. The whole sign-off run of run 006 ends
SIGNOFF OPEN: 28 checks pass, five have nothing to judge (frozen, rebuilt,
levels, faults, record), and electrical fails only where
`signoff/pending` says so, at the two tri-state pads, which see 10.25 pF of
board load against tables that end at 10 pF. Two of the project's own
targets are missed as well and stand in `signoff/pending`: scan wire (5.20%
against 5%) and grid current density on Metal1 (123.4% of the DC limit
against 70%), so `make signoff` ends with an error. The locked limits plan
62,000 cells, twice the statement of work's size; that row is listed too.

RTL freeze: the RTL is frozen at commit b0133ca. Later RTL changes need a
reason from a report, a review or a failing test.

## Targets and results

Figures are from run 006 (RTL b0133ca, flow 5afcfcb) unless stated.

| Target | Specification | Measured |
|---|---|---|
| Setup, slow corner | 115.2 MHz, WNS >= 0 in every mode | func and bist +0.792 ns, shift and capture +0.987 ns; TNS 0 |
| Hold | >= 0 at every corner and mode | +0.008 ns (fast corner, every mode), +0.110 ns at the slow corner |
| Decode time, six iterations | <= 24,000 cycles | 20,117 cycles |
| Last soft bit to last byte | <= 26,500 cycles | 22,186 cycles |
| Size | about 31,000 cells | 31,436 logic cells, 7,567 flops (depth 30) |
| Scan chains | 8, lengths within 1% | 945 to 946 flops, 0.11% spread, 4 lockup latches; shift simulation passes on the final netlist |
| Scan wire | < 5% of signal wire | 5.20% of routed signal wire (miss, in `signoff/pending`) |
| Utilization | 52% on the final database | 51.4% (cells without fill, and macros, over the core less the keep-out) |
| Die | square, 73 pads | 2,820 um square, 73 pads |
| Global route | no overflow | 0 overflow on Metal2 to Metal5 |
| DRC, LVS | clean | 0 counted by sign-off; 953 markers of the kit's recommended rule Pad.fR where bond pads meet their pad cells, inside black boxes and not counted; LVS passes |
| Static IR drop | <= 2% per rail at 1.25 times the heavier workload | decoding window: 1.141% VDD, 0.648% VSS at its own power (limit 1.6%), 1.431% and 0.812% at 1.25 times; BIST window (47.8 mW, scaled): 0.334% VDD, 0.189% VSS |
| Grid current density | < 70% of the DC limit | miss: Metal1 123.4% (VDD, a cell pin at a followpin) and 80.7% (VSS followpin) at the decoding power; every other layer under 70% (worst TopVia2 66.1%) |
| Hold buffers | < 8% of cell area | 5.40% (6,848 buffers) |
| TopMetal2 spacing | 5 um between wide lines side by side over 50 um | no violation |
| Monitor keep-out | no cells, routing or fill below TopMetal1 | none in the filled GDS |
| Bench coverage | 90% lines and branches | 99.57% lines, 97.47% branches |
| Mutants | 26 of 30, 14 of 20 control | 30 of 30, 19 of 20 control |

## Known weaknesses

- In the GDS the bond pads' metal ends on each pad cell's 3 um pad strip,
  and the kit's pad cell leaves 4 um without Metal2 to TopMetal2 between
  that strip and the rest of the cell (the kit's recommended rule Pad.fR
  marks all 73 pads). LVS takes the pad cells as black boxes, so that join
  is not checked here.
- The SRAM clocks arrive 1.82 to 2.06 ns ahead of the register mean at the
  slow corner, against about 0.8 ns in the plan; SRAM input hold holds
  (+0.208 ns slow, +0.015 ns fast), at the cost of hold buffers on the read
  data (5.40% of cell area in all).
- The register leaves of `clk` spread by about 2.7 ns at the slow corner.
- The global-route stage's hold repair ran 73 minutes for eight buffers in
  run 006; the ECO stage repairs hold in every mode in under a minute.
- The LEF abstract (`make views`) obstructs every layer over the whole die,
  pins included; the Liberty models list the supplies as signal pins; the
  SPEF views scale nominal extraction by 1.12 and 0.88.
- A BIST_STATUS read in the TCK period where a run ends can show a mix of
  old and new bits once; the TAP updates its registers on the rising edge
  after Update-DR and Update-IR rather than on the falling edge; the SPI
  MISO enable follows `spi_cs_n` combinationally.

## Use

The tools come with the machine image: Yosys (with read_slang), OpenROAD,
Verilator, Icarus Verilog, KLayout, and the IHP SG13G2 kit in `$PDK_ROOT`. The
project's sign-off is the installed command `signoff`, which the repository
needs and does not contain; its configuration is `signoff/navelwort.toml`,
which includes the specification's locked limits in
`signoff/navelwort.limits.toml`.

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff lock`, the sign-off checks lock, design, bench, coverage and
mutants, the flow through detailed placement with scan stitching, `signoff
run --early` on the global placement, the floorplan check, and the bad-input
tests of the project's own checks. It took 7 minutes 35 seconds on four
threads from a clean checkout with an empty HOME (commit 5afcfcb).

The project's own checks stand beside the sign-off, for targets that
`signoff` does not measure: scan chains and scan wire
(`checks/scan_chains.py`), the scan shift simulation (`checks/scan_shift`),
the four-state simulation (`checks/xcheck`), utilization
(`checks/floorplan_check.py`), the keep-out (`checks/keepout_gds.py`), hold
buffers, grid current density, TopMetal2 spacing, and the comparison of the
two power workloads (`checks/power_compare`). The SDC sets no clock slew
limit of its own (`set_max_transition -clock_path`), so no own clock slew
check is needed beside sign-off's 150 ps at the typical corner.

Other targets:

| Target | What it does |
|---|---|
| `make synth` | synthesis, `build/navelwort/1_synth.v` and a cell count |
| `make place` | floorplan, scan replacement, grid, placement, scan stitching, placed timing per mode |
| `make gds` | clock trees, repair, routing, the ECO stage, fill, final database, netlist and GDS |
| `make eco` | hold in every mode and electrical repair on the routed database (`flow/eco.tcl`) |
| `make views` | hand-off views in `build/navelwort/views`: LEF, Liberty and SPEF per corner, netlist, SDC per mode |
| `make signoff` | the GDS and views, the whole sign-off run with `--record` (`runs/signoff.csv`), and every own check |
| `make check-power` | both power windows on the final netlist, and the drop at 1.25 times the heavier |
| `make picture` | the layout picture from the final DEF |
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
