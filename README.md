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

![Layout of run 013 by unit](doc/images/navelwort_units.png)

The picture is drawn from run 013's final DEF by `make picture-units`
(`flow/picture_units.py`): standard cells coloured by unit, the ten SRAM
macros labelled, the monitor keep-out hatched, wiring and grid left out.
`make picture` draws the grid view (`doc/images/navelwort_final.png`, run
008).

The tree is the mainline toward release 2.0, an all-layer revision whose
purpose is lower energy per decoded frame. It holds releases 1.1 and 1.2
folded in (the `tck`-side refusal of a BIST start during a run, and the SPI
register `REVISION`) and silicon revision 3: IDCODE reads 0x35CCC001 and
`REVISION` reads 0x0003. The bench is complete for its freeze (*Test
description*, Release 2.0 testbench checks). `make signoff` builds the
mainline and signs off `signoff/navelwort.toml`.

Run 014 is the latest `make signoff` on a clean clone with an empty build
folder and an empty HOME, at 9906ec0 (`runs/014_clean_checkout.rst`). Its
sign-off record equals that of run 013 line for line. Run 013 checks every
pin figure that *Interface* and *Integration* promise at that figure
(`runs/013_pin_checks_signoff.rst`): `scan_en` with its 20 ns input delay in
`capture`, `spi_miso` valid 40 ns after a falling edge of SCLK, and 6 ns of
hold on the output bus. The flow at the default four threads built the same
databases and netlist as at seven (their GDS files were not compared).

Run 014 ends **SIGNOFF PASS** for `navelwort`: 29 checks pass, and lock,
frozen, rebuilt, levels and record have nothing to judge. `make signoff`
itself exited with status 2 there, because the power check stopped with a
traceback on the clean build folder. That is fixed at fbd71b9. At that
commit the 13 own checks passed on run 014's build, with the power check's
and the tests' folders emptied first. Run 015 is `make signoff` at fbd71b9
at its default four threads, in a fresh clone given a copy of run 014's
build folder, whose stages make did not rerun since none of their inputs
changed. Its sign-off run ended SIGNOFF PASS with the same record, and its
own checks were still running when this was written.

Run 011 is the power baseline of release 2.0 (`runs/011_mainline_baseline.rst`).
The bench and its frame data (`tb/` and `tests/cases/`) are frozen for the
power work at commit 29d1154, and passed design, bench, coverage, mutants,
gate simulation and all 15 faults on run 011's build.

Earlier releases are built at the commit that signed each off, by
`make release-1.0`, `release-1.1` and `release-1.2` (section Releases).

## Targets and results

Figures are from run 014 (`runs/014_clean_checkout.rst`), whose sign-off
record equals run 013's line for line, except where a row names another
run. The rows of `scan_en`, `spi_miso` and the output bus hold are run
013's, read with `runs/013_pin_checks.tcl` on its final database
(`runs/013_pin_checks_signoff.rst`).

| Target | Specification | Measured |
|---|---|---|
| Setup, slow corner | 115.2 MHz, WNS >= 0 in every mode | func and bist +0.773 ns, shift and capture +1.705 ns; TNS 0 |
| Hold | >= 0 at every corner and mode | +0.052 ns (fast corner), +0.106 ns (slow corner) |
| Decode time, six iterations | <= 24,000 cycles | 20,117 cycles, checked against the pins |
| Last soft bit to last byte | <= 26,500 cycles | 22,186 cycles |
| Size | about 31,000 cells (the locked ceiling is 62,000) | 31,439 logic cells, 7,555 flops (depth 30) |
| Scan chains | 8, lengths within 1% | 944 to 945 flops, 0.11% spread, 4 lockup latches; shift simulation passes on the final netlist |
| Scan wire | < 5% of signal wire | 3.21% of routed signal wire (87.3 of 2,721.8 mm) |
| Utilization | 52% on the final database | 50.3% (cells without fill, and macros, over the core less the keep-out) |
| Die | square, 73 pads, at most 2,820 um | 2,820 um square, 73 pads |
| Global route | no overflow | 0 overflow on Metal2 to Metal5 |
| DRC, LVS | clean | 0 counted by sign-off; LVS passes; the kit's recommended rule Pad.fR marks all 73 pads, as the kit's own pad-ring arrangement does (design review, R18) |
| Electrical | board loads of 10 pF, 9.5 pF on `tdo` and `spi_miso` | 37 of 37 items pass |
| `scan_en` in capture (*Test description*) | 20 ns input delay | setup +12.75 ns, hold +18.53 ns (slow); +16.79 ns and +18.99 ns (fast) |
| `spi_miso` after a falling edge of SCLK (*Interface*) | valid within 40 ns | bounds allow 38.64 ns; 32.87 ns on the layout (slow) |
| Output bus hold (*Interface*) | 6 ns after the `out_clk` edge | +1.69 ns slack (slow), +2.01 ns (fast) |
| Static IR drop | <= 2% per rail at 1.25 times the heavier workload | decoding window 0.802% at sign-off's power (148.3 mW); 1.045% VDD and 0.576% VSS at 1.25 times the corrected decoding power (power check at fbd71b9 on run 014's layout) |
| Grid current density | < 70% of the DC limit | worst 47.6% (TopVia2); Metal1 33.4% |
| Hold buffers | < 8% of cell area | 2.03% (2,448 buffers) |
| Clock tree (own target) | `clk` spread <= 0.6 ns, latest <= 4.2 ns, SRAMs 0.6 to 1.0 ns ahead (slow) | spread 0.567 ns (3.583 to 4.149 ns), SRAMs 0.771 ns ahead; `ch_clk` 0.007 ns, `tck` 0.060 ns |
| TopMetal2 spacing | 5 um between wide lines side by side over 50 um | no violation |
| Monitor keep-out | no cells, no routing below TopMetal1, no fill | none in the filled GDS |
| Bench coverage | 90% lines and branches | 99.58% lines, 97.52% branches (bench as frozen) |
| Mutants | 26 of 30, 14 of 20 control | 30 of 30, 20 of 20 control |
| Hand-off views | LEF, Liberty, SPEF, netlist, SDC, GDS | read back clean by `make check-views` |

## Power baseline

Release 2.0 is judged by the energy of one frame period in back-to-back
decoding at the typical corner, pads included: the average power between
the power frame's last soft bit at the pins and the next frame's (the
workload run's `frame_start_ns` and `frame_end_ns`), times that span. `make
check-power` computes it and the decoding window's energy; `make
power-breakdown` splits the power by unit, by kind and by register. Figures
from run 011 with the bench as frozen:

| Figure | Run 011 |
|---|---|
| Frame period energy (the release 2.0 figure) | **30.249 uJ**, 106.33 mW over 284.49 us |
| Release 2.0 target, 85% of it | at most 25.71 uJ |
| Decoding window energy | 26.909 uJ, 154.10 mW over 174.62 us |
| Sign-off power of the decoding window (OpenSTA) | 147.95 mW, 25.83 uJ |
| BIST window | 65.85 mW (46.25 mW by OpenSTA) |
| Clock in the decoding window: register pins, tree cells, wire | 26.5, 21.4 and 11.5 mW of 148.4 mW |
| Each engine, of which clock | 14.7 to 14.9 mW, 10.0 mW |
| Extrinsic and survivor macros, each | 7.75 and 6.35 mW, 0.9 reads and writes per cycle |
| Registers without a clock gate | 358 of 489, 18.5 mW of clock |
| Inner-pass copies of ACS states 2 and 3 (redundant work) | up to 8.2 mW over four engines |

The check takes the macros' access energy from their enable states in
every cycle, since OpenSTA's own figure, which weighs MEN, WEN and REN as
independent, is 16.6 mW low over the frame and 5.7 mW low in the decoding
window. The record gives the tables (`runs/011_mainline_baseline.rst`).

## Known weaknesses

- The clock tree meets its targets only after the ECO stage sets it again
  on the routed database. The tree stage balances on placement estimates,
  which put the branches up to 0.2 ns apart from where routing leaves them.
- The worst setup path of run 013 is a macro read: `u_ex3`'s SRAM into its
  read register `read_q[23]` (+0.773 ns). In run 011 it ran inside engine 3
  from its branch metrics into the ACS survivor word (+0.799 ns).
- The ECO stage's last antenna repair comes after its global connect, so
  its diodes reach the supply nets only at fill (two in run 013's
  `6_5_hold.odb`). The ECO tools' test connects its start first.
- The flow's repairs leave the output bus hold of `func` and `bist` to
  sign-off: a session with both corners, or the ECO stage's scenes, gives
  the fast corner the slow corner's `out_clk` latency and would ask for
  3 ns of hold buffers on every bus output (run 012). A layout that cut the
  bus hold below 6 ns would be found at sign-off only.
- The flow times `scan_en` as a `clk` input with no delay, as a loose guard
  on its tree. Its 20 ns budget is judged only in sign-off's `capture`
  timing.
- The 40 ns of `spi_miso` rests on the clock spread between the SCLK
  synchronizer and the MISO register, which the SPI bounds ignore. The
  register spread target of *Clocking* (0.6 ns) bounds it, and
  `make check-clock-tree` judges that target at the slow corner only.
- The bond pads meet their pad cells as the kit's own arrangement places
  them, and the kit's recommended rule Pad.fR marks all 73 pads. LVS takes
  the pad cells as black boxes, so that join is not checked here.
- The SPEF views scale nominal extraction by 1.12 and 0.88. The timing
  models' arc from `spi_cs_n` to `spi_miso` is pessimistic by up to 0.05 ns.
- A BIST start in the two or three TCK edges after a run ends is refused
  although the controller is idle (*Interface*, BIST status in the TAP). A
  program that polls bit 13 of `BIST_STATUS` before its next start never
  meets it.
- The SPI MISO enable turns off combinationally as `spi_cs_n` rises.
- A functional request that a macro samples at the first two `clk` edges
  after a BIST start is accepted reaches the macro as an ordinary access,
  since the collar sees the run only from edge 2. March C- writes every word
  in its first element, so the result cannot change, and no port sequence
  reaches those cycles (*Interface*, BIST run).
- OpenSTA takes the macros' `MEN`, `WEN` and `REN` as independent when it
  weighs their conditioned access energy, so it gives too little macro
  power where a macro is enabled only part of the time. Sign-off's power
  and IR drop rest on that figure, 5.7 mW low in the decoding window of run
  011. The project's power check corrects the macros' clock pins from the
  enable states of each cycle and judges the drop on the corrected power;
  the macros' address, data and mask pins keep OpenSTA's duties.
- The workload run checks `DECODE_CYCLES` against the pins within a
  window of four cycles: one `clk` period of crossing spread and the
  formatter's 0 to 3 cycles of waiting for its `out_clk` read slot. A count
  1 to 3 cycles off is caught only where it moves the first byte to another
  slot. The crossing and the formatter's start-up are derived from the RTL,
  since no specification gives them (*Test description*, Release 2.0).
  The saturation of `DECODE_CYCLES` at 65,535 is never reached by a run.
- CI takes 23 minutes 42 seconds on an idle machine, over its 20 minutes,
  because the bench's runs all compile into one C++ coroutine (section
  Use). Splitting the test dispatcher would shorten the build without
  changing what the bench checks, but it is a change to the frozen bench.
- The mask digest does not merge polygons, so the same area drawn as other
  polygons counts as a change.
- The ECO-tools test makes one trial revision with one spare buffer. Cutting
  a routed tie net at a used spare, as release 1.2 did, is not tried, since
  the trial's new tie nets are left unrouted.

## Releases

Each release is built at the commit that signed it off, with that commit's
own `make signoff`, in a detached git worktree outside the build folder:
`make release-1.0`, `make release-1.1` or `make release-1.2` (worktrees under
`RELEASES`, by default `../navelwort-releases`). `RELEASE_ONLY=design,bench`
runs only those sign-off groups of the release's own configuration there.
A clone without the release commit (a shallow one) fails with one line. No
locked copy lies beside a worktree, so lock is not applicable there; each
release's limits are its commit's copy, which equalled the locked file when
its release run passed lock.

| Release | Commit | Target | Run record | Figures | Clean-checkout run that repeated it |
|---|---|---|---|---|---|
| 1.0, the first layout | f6c64cc | `make release-1.0` (`signoff/navelwort.toml`) | `runs/008_clean_checkout.rst` | setup +0.884 ns, hold +0.049 ns, 31,153 logic cells, 148.0 mW | run 008 itself (clean clone, SIGNOFF PASS, 30 checks); run 010 rebuilt its routed database from an empty build folder |
| 1.1, functional ECO with 113 spare groups | 560268a | `make release-1.1` (`signoff/navelwort_1p1.toml`) | `runs/009_release_1p1_eco.rst` | setup +0.878 ns, hold +0.049 ns, 1,357 cells added, 612 nets rerouted | run 010 rebuilt its final database and GDS from an empty build folder, equal to the committed digest of run 009's masks |
| 1.2, metal-only revision (IDCODE 0x25CCC001, `REVISION` 0x0002) | ed21b8a | `make release-1.2` (`signoff/navelwort_1p2.toml`) | `runs/010_release_1p2_revision.rst` | 0 cells changed, 21 nets rerouted, 49 of 49 masks outside Metal1 to Metal3 equal to 1.1's | run 010 (clean clone, SIGNOFF PASS, 30 checks; the release run passed 32) |

The release targets were run to their design and bench checks
(`RELEASE_ONLY=design,bench THREADS=3`) at commit fbc56e0: releases 1.0, 1.1
and 1.2 each passed design (14 of 14 items) and bench (14, 15 and 15
items), SIGNOFF PARTIAL as `--only` gives. Their full rebuilds take one to
three hours each and were not run here.

The spares of release 1.1 and the branches of release 1.2 have their own
weaknesses, which stay with those releases:

- The spare groups are thin over the small units (output formatter 2, TAP
  cluster 4, capture 5 groups), and many spares are hard to reach: the
  outputs were never routed, so neighbours' Metal2 runs over them, and a tie
  net often runs on past a spare to the next one. Of the 1,130 gate spares,
  597 pass the revision's reach test (run 010), and 17 of the 40 in the TAP
  cluster. The reach test is looser than the router's pin access.
- Release 1.2 took a NOR2 and O21AI pair 100 um from the SPI read
  multiplexer and an O21AI of an engine 0 group for IDCODE bit 29, so some
  branches run 90 to 100 um on Metal3. It leaves three old gates in place
  without their loads (an `o21ai_1` whose output keeps a stub up to Metal4,
  a `nand3_1` and a `nand2_1`).

The pictures `doc/images/navelwort_eco.png` and
`doc/images/navelwort_revision.png` were drawn by `make picture-eco
RELEASE=1.1` and `make picture-revision RELEASE=1.2` at their release
commits, from the final DEFs of runs 009 and 010.

## Use

The tools come with the machine image: Yosys (with read_slang), OpenROAD,
Verilator, Icarus Verilog, KLayout, and the IHP SG13G2 kit in `$PDK_ROOT`. The
project's sign-off is the installed command `signoff`, which the repository
needs and does not contain. Its configuration is `signoff/navelwort.toml`,
which includes the specification's locked limits in
`signoff/navelwort.limits.toml`.

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff lock`, then two lanes side by side, each on the threads
that `THREADS` gives (four in `.ci/run`): the sign-off checks lock, design,
bench, coverage and mutants of `signoff/navelwort.toml`; and the flow
through detailed placement with scan stitching, `signoff run --early` on the
global placement, the floorplan check, the chain check and scan shift
simulation on the placed database (`make check-scan`, where the scan wire
target is not judged for want of routed wire), the bad-input tests of the
project's own checks and the unit benches (`make unit`). Each lane's output
is printed whole when the lane ends, with its start and end times. From a
clean clone with an empty HOME on an otherwise idle machine it passed in 23
minutes 42 seconds at commit 8acd7fb (lanes: 23 min 42 s and 8 min 6 s),
over the 20 minutes that CI should take. The sign-off lane waits on the
Verilator build of the bench's coverage model: the bench's test dispatcher
compiles into one coroutine of about 121,000 lines of C++, which took 7
minutes to build alone for the plain bench and about 22 minutes for the
coverage model. The three-lane CI of release 1.2 took 15 minutes 7 seconds,
before the bench grew for its freeze. With the chain check added, CI passed
at be466bc in 31 minutes 54 seconds and at 085b56f in 35 minutes 46
seconds, each beside a `make signoff` run on seven threads (lanes at
be466bc: 31 min 52 s and 17 min 38 s), and at fbd71b9 in 32 minutes 48
seconds beside a `make signoff` on four threads and the own checks on seven
(lanes: 32 min 46 s and 17 min 56 s). It was not timed on an idle machine
since.

The project's own checks stand beside the sign-off, for targets that
`signoff` does not measure: scan chains and scan wire
(`checks/scan_chains.py`), the scan shift simulation (`checks/scan_shift`),
the four-state simulation (`checks/xcheck`), utilization and spares
(`checks/floorplan_check.py`), the keep-out (`checks/keepout_gds.py`), hold
buffers, grid current density, TopMetal2 spacing, the clock trees
(`checks/clock_tree`), the hand-off views (`checks/views`), the power
windows, frame energy and scaled drop (`checks/power_compare`), and the ECO
tools' trial revision (`checks/eco_wiring.py`). The SDC sets no clock slew
limit of its own (`set_max_transition -clock_path`), so no own clock slew
check is needed beside sign-off's 150 ps at the typical corner.

`make signoff` runs the sign-off and then each own check in a make of its
own, whatever the verdict, and its last line is `make signoff: PASS, signoff
run and 13 own checks` or `make signoff: FAIL:` with the parts that failed
(`signoff-run`, or the name of each own check's target). The tests of the
own checks feed the checks bad inputs on purpose. They print each such run
indented by `    | ` under a header that names the case and says that it
must fail (`tests/checks/README.rst`), so the failures that they expect
stand apart from a check's failure on the design, which is printed
unindented.

The ECO tools serve any later metal-only revision of a mainline layout:
spare insertion (`flow/eco_spares.py`), the revision steps with the cut,
the held-wiring branch route and the splice (`flow/eco_revision.py`,
`flow/eco_branches.py`, `flow/eco_wires.py`), the used-spare list, and the
mask digest and comparison (`checks/gds_masks.py`). `make check-eco-tools`
makes a trial revision on a copy of the routed database and judges it.

Other targets:

| Target | What it does |
|---|---|
| `make synth` | synthesis, `build/navelwort/1_synth.v` and a cell count |
| `make place` | floorplan, scan replacement, grid, placement, scan stitching, placed timing per mode |
| `make gds` | clock trees, repair, routing, the ECO stage, fill, final database, netlist and GDS |
| `make eco` | the clock tree set again, hold in every mode and electrical repair on the routed database, then a second pass for the clock tree, setup sizing and hold (`flow/eco.tcl`) |
| `make views` | hand-off views in `build/navelwort/views`: GDS, LEF, Liberty (late and early) and SPEF per corner, netlist, SDC per mode |
| `make check-views` | each view read back, and the checks fed broken views |
| `make check-clock-tree` | insertion, spread and SRAM offset of every clock at every corner and mode |
| `make scan-order` | the shift order of every chain, for the test house |
| `make unit` | the unit benches |
| `make signoff` | the mainline: the flow into `build/navelwort`, the whole sign-off run of `signoff/navelwort.toml` with `--record` (`runs/signoff.csv`), and every own check |
| `make release-1.0`, `release-1.1`, `release-1.2` | an earlier release at its release commit, in a worktree under `RELEASES` (section Releases); `RELEASE_ONLY=design,bench` for those groups alone |
| `make check-power` | the decoding and BIST windows and one frame period on the final netlist, the energy of a frame and of decoding, and the drop at 1.25 times the heavier workload |
| `make power-breakdown` | after `make check-power`, the power of the decoding window and the frame period by unit, by kind and by register, in `reports/power_breakdown` |
| `make check-eco-tools` | the ECO tools' trial revision on a copy of `6_5_hold.odb`, judged by the floorplan and wiring checks, and the checks fed bad copies |
| `make mask-digest` | the digest of every layer and datatype of the final GDS, for a later metal-only revision |
| `make picture`, `make picture-units` | the layout pictures from the final DEF |
| `make check-keepout` | no shape below TopMetal1 in the monitor keep-out of the filled GDS |
| `make check-floorplan` | the placed design against the floorplan targets |
| `make check-scan` | chain lengths, lockup latches, the scan wire estimate (the routed target is judged on the final database), and the scan shift simulation |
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
- `doc/integration.rst`: supplies and pads, power-up and resets, clocks,
  board loads, bus and SPI timing, the monitor keep-out, power and IR drop,
  and what is not met, for the board.
- `doc/clocking.rst`: the clock trees, their targets and the repair stages.
- `doc/design_review.rst`: review findings, fixes and the tests that cover
  them.
- `runs/`: the run table and a record of each run that decided something.
