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

![Layout of run 008 by unit](doc/images/navelwort_units.png)

The picture is drawn from run 008's final DEF by `make picture-units`
(`flow/picture_units.py`): standard cells coloured by unit, the ten SRAM
macros labelled, the monitor keep-out hatched, wiring and grid left out.
`make picture` draws the grid view (`doc/images/navelwort_final.png`).

Run 008 is `make signoff` on a clean clone (RTL 351432a, flow f963835). It
ends **SIGNOFF PASS** for `navelwort`: 30 checks pass, and frozen, rebuilt,
levels and record have nothing to judge. Every one of the project's own
checks passes too, and the pending list is empty. The release run with the
release bars passes as well, so run 008 is release 1.0 (section below).

Release 1.1 (run 009) is a functional ECO on release 1.0's layout: a BIST
start during a run is refused at once on the `tck` side, and 113 groups of
spare gates make a later fix metal-only. Release 1.2 (run 010) is a
metal-only revision on the masks of release 1.1: IDCODE reads version 2 and
a new SPI register `REVISION` reads 2, made with six spare gates and new
wiring on Metal1 to Metal3 alone. `make signoff` now rebuilds release 1.0's
routed database and release 1.1's final database and GDS, applies the
revision and signs off 1.2, and its release run with the release bars
passes as well (sections below).

RTL freeze: the RTL was frozen at commit b0133ca. It changed once since, in
commit 351432a, for two review findings (R13, the BIST status crossing, and
R14, the TAP update edge).

## Targets and results

Figures are from run 008 (RTL 351432a, flow f963835), recorded in
`runs/008_clean_checkout.rst`.

| Target | Specification | Measured |
|---|---|---|
| Setup, slow corner | 115.2 MHz, WNS >= 0 in every mode | func and bist +0.884 ns, shift and capture +0.982 ns; TNS 0 |
| Hold | >= 0 at every corner and mode | +0.049 ns (fast corner), +0.094 ns (slow corner) |
| Decode time, six iterations | <= 24,000 cycles | 20,117 cycles |
| Last soft bit to last byte | <= 26,500 cycles | 22,186 cycles |
| Size | about 31,000 cells (the locked ceiling is 62,000) | 31,153 logic cells, 7,555 flops (depth 30) |
| Scan chains | 8, lengths within 1% | 944 to 945 flops, 0.11% spread, 4 lockup latches; shift simulation passes on the final netlist |
| Scan wire | < 5% of signal wire | 3.36% of routed signal wire (89.3 of 2,655.4 mm) |
| Utilization | 52% on the final database | 50.2% (cells without fill, and macros, over the core less the keep-out) |
| Die | square, 73 pads, at most 2,820 um | 2,820 um square, 73 pads |
| Global route | no overflow | 0 overflow on Metal2 to Metal5 |
| DRC, LVS | clean | 0 counted by sign-off; LVS passes; 953 markers of the kit's recommended rule Pad.fR, which the kit's own pad-ring arrangement gives too (design review, R18) |
| Electrical | board loads of 10 pF, 9.5 pF on `tdo` and `spi_miso` | 37 of 37 items pass |
| Static IR drop | <= 2% per rail at 1.25 times the heavier workload | decoding window 0.817% VDD, 0.444% VSS at its own power; 1.024% and 0.557% at 1.25 times; BIST window 46.3 mW against 148.5 mW |
| Grid current density | < 70% of the DC limit | worst 47.5% (TopVia2); Metal1 30.0% |
| Hold buffers | < 8% of cell area | 1.72% (2,061 buffers) |
| Clock tree (own target) | `clk` spread <= 0.6 ns, latest <= 4.2 ns, SRAMs 0.6 to 1.0 ns ahead (slow) | spread 0.470 ns (3.668 to 4.138 ns), SRAMs 0.800 ns ahead; `ch_clk` 0.113 ns, `tck` 0.065 ns |
| TopMetal2 spacing | 5 um between wide lines side by side over 50 um | no violation |
| Monitor keep-out | no cells, no routing below TopMetal1, no fill | none in the filled GDS |
| Bench coverage | 90% lines and branches | 99.58% lines, 97.52% branches |
| Mutants | 26 of 30, 14 of 20 control | 30 of 30, 20 of 20 control |
| Hand-off views | LEF, Liberty, SPEF, netlist, SDC, GDS | read back clean by `make check-views` |

## Known weaknesses

- The clock tree meets its targets only after the ECO stage sets it again
  on the routed database. The tree stage balances on placement estimates,
  which put the branches up to 0.2 ns apart from where routing leaves them.
- The paths from the iteration controller across the handover bus into the
  engines are the slowest (+0.884 ns). An `a22oi_1` on that bus drives
  0.14 pF with a 1.3 ns slew.
- The bond pads meet their pad cells as the kit's own arrangement places
  them, and the kit's recommended rule Pad.fR marks all 73 pads. LVS takes
  the pad cells as black boxes, so that join is not checked here.
- The SPEF views scale nominal extraction by 1.12 and 0.88. The timing
  models' arc from `spi_cs_n` to `spi_miso` is pessimistic by up to 0.05 ns.
- Release 1.0 only: a refused start during a BIST run shows in BIST_STATUS
  only when the run ends. Release 1.1 refuses it on the `tck` side and shows
  it at the next capture.
- Release 1.1: a start in the two or three TCK edges after a run ends is
  refused although the controller is idle (*Interface*, BIST status in the
  TAP), and after a start refused during a run BIST_STATUS reads done with
  `refused` (0x0C00) while BIST_RESULT reads 0x0400. A program that polls
  bit 13 before its next start never meets the first case.
- The SPI MISO enable follows `spi_cs_n` combinationally.
- The bench checks the enable hold around a BIST run's entry and exit only
  for enables that leak. No functional request comes near those edges in
  any run, so it cannot show that the collar gates one.
- The `bist_busy` run starts its second BIST only with the decoder idle and
  disabled, not during traffic or with `CTRL.ENABLE` at 1.
- The spare groups are thin over the small units (output formatter 2,
  TAP cluster 4, capture 5 groups), and many spares are hard to reach: the
  outputs were never routed, so neighbours' Metal2 runs over them, and a tie
  net often runs on past a spare to the next one. Of the 1,130 gate spares,
  597 pass the revision's reach test (run 010), and 17 of the 40 in the TAP
  cluster. Release 1.2 found no
  reachable NOR2 and O21AI pair beside the SPI read multiplexer and took
  one 100 um away, so three of its branches run about 100 um on Metal3.
- The reach test (a free Via1 place on a Metal2 track on each pin) is
  looser than the router's pin access: it passed the O21AI beside the read
  multiplexer, which the router reached only across a neighbour's Metal2 in
  a trial, and that spare is listed as unreachable by name.
- Release 1.2 leaves three old gates in place without their loads: the
  IDCODE bit 28 term (`o21ai_1`, its output net keeps a stub up to Metal4),
  the bit 29 term (`nand3_1`) and the SPI read gate (`nand2_1`, output
  open). Their inputs still load their nets.
- The bit 29 term of release 1.2 is an O21AI from an engine 0 group, the
  nearest reachable one, and its inputs run up to 90 um on Metal3 from the
  TAP.
- The bench checks that `REVISION` reads 0x0002 after writes to it, but not
  that such a write leaves every other register alone.
- The mask digest does not merge polygons, so the same area drawn as other
  polygons counts as a change. A new KLayout or kit release that redraws
  fill the same way but in another polygon split fails the check of the
  rebuilt 1.1 GDS.

## Release 1.0

Release 1.0 of `navelwort` is built by run 008. Its design, flow and
sign-off files are those of commit f6c64cc. Later commits change documents
and add the SDC read-back to `make check-views`.

| Step | Commit | Verdict |
|---|---|---|
| `make signoff THREADS=8` on a clean clone with an empty build folder | 261753c, moved to f963835 during detailed routing, before make reached the ECO stage (f963835 changes only the ECO script and the clocking document) | SIGNOFF PASS, 30 checks pass, frozen, rebuilt, levels and record not applicable; every own check passes; 116 minutes |
| `signoff run signoff/navelwort.toml --release` on the same build | f6c64cc (the pending list emptied, `runs/signoff.csv` of run 008) | SIGNOFF PASS, 31 checks pass (record: 22 of 22 figures within 2% of `runs/signoff.csv`), frozen, rebuilt and levels not applicable; 20 minutes |

Both runs give the figures of the table above. Nothing stays listed: the
pending list is empty. The known weaknesses above are not sign-off items
and stay as stated.

Release 1.0 is built by `make signoff-1.0` (`RELEASE=1.0`, the default of
every other target): the flow into `build/navelwort` and the sign-off of
`signoff/navelwort.toml`. Its RTL, constraints and flow scripts have not
changed since, and run 009 rebuilt its routed database byte for byte.

The hand-off views are built by `make views` into `build/navelwort/views`
and read back by `make check-views`, which `make signoff` runs:

| View | Read back with |
|---|---|
| GDS with seal ring and fill (`navelwort_chip.gds`, a copy of the GDS that sign-off's DRC and LVS read) | KLayout (`checks/views/layout.py`): outline as the LEF's, seal ring and fill present, every LEF pin labelled, covered by its metal and opened in the passivation |
| LEF (`navelwort_chip.lef`) | OpenROAD (`checks/views/abstract.py`): class BLOCK, one pin for each netlist port with its direction, supplies as POWER and GROUND, pins free of obstruction, every routing layer covered |
| Netlist (`navelwort_chip.v`) | OpenROAD (ports against the LEF) and OpenSTA (the port check below) |
| Liberty per corner, late and early (`navelwort_chip_CORNER.lib`, `_early.lib`) | OpenSTA (`checks/views/timing_model.py`): each port's arcs and checks against the full design on its SPEF, within 0.174 ns |
| SPEF per corner (`navelwort_chip_CORNER.spef`) | OpenSTA in the port check, and the clock-tree check |
| SDC per mode (`navelwort_chip_MODE.sdc`) | OpenSTA (`checks/views/sdc.py`): loads on the view netlist with no missing object, and gives the same clocks, worst slacks and twenty worst endpoints a path type as the mode's constraints; added after run 008's `make signoff`, and passed by `make check-views` on run 008's views at commit 97edb2e |

## Release 1.1

Release 1.1 of `navelwort` is built by run 009 (`runs/009_release_1p1_eco.rst`)
as an ECO on release 1.0's layout, with the sign-off configuration
`signoff/navelwort_1p1.toml`. It includes the same locked limits, and adds a
`[frozen]` table that starts from release 1.0's routed database before fill
and its own targets as `[[goal]]` entries. Its design, patch, flow and
sign-off files are those of commit 560268a. Later commits change documents
only.

What changed:

- RTL, bench and *Interface*, as the patch `eco/release_1p1.patch`, which
  make applies to a copy under `build/navelwort_1p1/source`. A BIST start
  during a run is refused on the `tck` side and reads 0x2800 at the next
  capture, where release 1.0 showed the refusal only when the run ended. The
  bench run `bist_busy` checks it, and fails on release 1.0's RTL.
- Layout, by `flow/eco_release_1p1.py` on release 1.0's `6_5_hold.odb`: one
  `nor2_1` of the BIST request becomes a `nor3_1` with the synchronized
  running flag on its third input, 113 spare groups of ten gates and two tie
  cells go into free sites over every unit (`flow/eco_spares.py`), the 230
  nets whose pins changed are routed again incrementally, and fill, GDS and
  views follow with release 1.0's scripts.

`make picture-eco RELEASE=1.1` draws the spare groups by region and the
changed cell (`doc/images/navelwort_eco.png`, from run 009's final DEF).

| Figure | Target | Run 009 |
|---|---|---|
| Cells added, removed, resized, moved (without fill) | 1,357 to 1,367; 1; 0; 0 | 1,357; 1; 0; 0 |
| Nets rerouted | 230 to 1,000 | 612 |
| Outline, pins, pin order, placement, clock tree | unchanged from release 1.0 | unchanged (frozen check) |
| Setup, slow corner | within 20 ps of run 008 | func and bist +0.878 ns (run 008 +0.884), shift and capture +0.982 ns |
| Hold | within 20 ps of run 008 | +0.049 ns fast, +0.095 ns slow |
| Spare cells | about 1% of cell area, none in a pin channel or the keep-out | 1.27% (11,071 um2); floorplan check passes |
| ECO run time | | 4 min 48 s, and 8 min from release 1.0's database to the views |

Every other figure of the targets table above is unchanged or moved within
its rounding: utilization 50.5%, scan wire 3.35%, hold buffers 1.69%, `clk`
registers 3.668 to 4.140 ns, IR drop 1.024% and 0.557% at 1.25 times
decoding, chains and lockup latches as in release 1.0.

| Step | Commit | Verdict |
|---|---|---|
| `make eco THREADS=8` on a fresh clone with an empty build folder (release 1.0 up to its routed database) | f601525 | `6_5_hold.odb` byte for byte equal to run 008's, 45 minutes |
| `make RELEASE=1.1 views THREADS=8` in the same clone (patched copy, ECO, fill, GDS, views) | 06afe92 | built in 8 minutes |
| `make signoff THREADS=8` in the same clone | d7bba7b | SIGNOFF FAIL on faults alone: the revert fault was caught by `bist_busy`, but the configuration named the item wrongly; 29 checks pass; every own check passes; 76 minutes |
| `make signoff THREADS=8` in a second clone on a copy of that build folder (make restreamed the GDS from the same DEF and rebuilt nothing else) | 560268a (the item name corrected, `runs/signoff.csv` of run 009) | SIGNOFF PASS, 30 checks pass, lock (no locked copy beside the clone), rebuilt, levels and record not applicable; every own check passes; make ended without an error after 78 minutes |
| `signoff run signoff/navelwort_1p1.toml --release` on the first clone's build | 560268a | SIGNOFF PASS, 32 checks pass (lock, and record: 22 of 22 figures within 2% of `runs/signoff.csv`), rebuilt and levels not applicable; 34 minutes |

Nothing stays listed for release 1.1: the pending list is empty. The known
weaknesses above stay as stated.

Release 1.1 is built by `make signoff-1.1` (`RELEASE=1.1`): it brings
release 1.0's routed database up to date with its own make, then applies the
patch and the ECO into `build/navelwort_1p1`, and runs the sign-off of
`signoff/navelwort_1p1.toml` and every own check on the 1.1 database. Run 009
ran it under its earlier name, `make signoff`, which now builds release 1.2.
`make RELEASE=1.1 TARGET` builds any later stage of 1.1 (`gds`, `views`,
`check-views`, the own checks, `picture-eco`).

## Release 1.2

Release 1.2 of `navelwort` is built by run 010
(`runs/010_release_1p2_revision.rst`) as a metal-only revision of release
1.1's final layout, with the sign-off configuration
`signoff/navelwort_1p2.toml`. It includes the same locked limits, and adds a
`[frozen]` table that starts from release 1.1's final database, fill cells
included, keeps outline, pins, pin order, placement, base layers and clock
tree, and holds every layer from Via3 up. Its own targets are `[[goal]]`
entries written before the run.

What changed:

- RTL, bench, *Interface* and *Test description*, as the second patch
  `eco/release_1p2.patch`, which make applies after 1.1's to a copy under
  `build/navelwort_1p2/source`. IDCODE reads 0x25CCC001 (version 2), and a
  read-only SPI register `REVISION` at 0x0B reads 0x0002. Releases 1.0 and
  1.1 read 0 there. The bench's `tap` and `spi` runs check both and fail on
  release 1.1's RTL.
- Layout, by `flow/eco_release_1p2.py` on release 1.1's `6_final.odb`: six
  spare gates take the new terms (bit 28 and bit 29 of IDCODE's data
  register, and address 0x0B into read bit 1), 21 nets change their pins,
  cuts remove old wiring on Metal1 to Metal3 only, and the new branches are
  routed in a scratch session with every other shape held
  (`flow/eco_branches.py`) and joined to the old wiring. No cell is added,
  removed, resized or moved. The used spares keep their names and are
  listed in `reports/spares_used.txt`, which the floorplan check reads.
- Masks: the revision needs five new masks, Metal1, Via1, Metal2, Via2 and
  Metal3. `checks/gds_masks.py` checks the rebuilt 1.1 GDS against the
  committed digest of run 009's masks (`eco/release_1p1_masks.txt`) before
  the revision starts, and compares the 1.2 GDS with 1.1's on every other
  layer and datatype, base-layer fill included.

`make picture-revision RELEASE=1.2` draws the used spares and the new
branches (`doc/images/navelwort_revision.png`, from run 010's final DEF).

| Figure | Target | Run 010 |
|---|---|---|
| Cells added, removed, resized, moved (fill included) | 0, 0, 0, 0 | 0, 0, 0, 0 |
| Nets rerouted | exactly the 21 nets whose pins change | 21 |
| Outline, pins, pin order, placement, base layers, clock tree | unchanged from release 1.1 | unchanged (frozen check) |
| Via3, Metal4, Via4, Metal5, TopVia1, TopMetal1, TopVia2, TopMetal2 | unchanged | unchanged (frozen check); Metal4 479,279.5 um and Metal5 262,312.7 um of wire, as in run 009 |
| Masks outside Metal1 to Metal3, Via1, Via2 and their fill | equal to release 1.1's GDS | 49 of 49 layers and datatypes equal (`check-masks`) |
| New wiring | Metal1 to Metal3 only | +244.6 um Metal2, +786.7 um Metal3, +43 vias (sign-off's wire figures against run 009) |
| Setup and hold, every mode and corner | within 20 ps of run 009 | within 0.04 ps: setup func and bist +0.878 ns, shift and capture +0.982 ns; hold +0.049 ns fast, +0.095 ns slow |
| Paths through the rewired gates (func, slow corner setup, fast corner hold) | slack reported | `dr_shift[28]` +19.414 and +0.246 ns, `dr_shift[29]` +19.732 and +0.262 ns, `shift_out[1]` +4.416 and +0.252 ns |
| Antenna | wiring alone, no diode | sign-off's check passes; worst changed net at 22% of its ratio |
| Power, decoding window | | 148.0 mW, as run 009 |

| Step | Commit | Verdict |
|---|---|---|
| `make RELEASE=1.1 gds THREADS=8`, then `make signoff THREADS=8`, in a first fresh clone with an empty build folder | fd12450, then b12367b to 8655e00 | 1.0's `6_5_hold.odb` byte for byte equal to run 009's; the 1.1 GDS equal to the committed digest; the revision script failed or sign-off found faults three times (the 1.2 synthesis not built, a net left without pins, two buffers at nine loads), each fixed in the next commit |
| `make signoff THREADS=8` in a second clone on a copy of that build folder | 2e252d9 | make rebuilt nothing of 1.0 and 1.1, the GDS included, although the checkout was newer than the build; sign-off failed `routing` and `lvs` on shorts of the new branches with other changed nets' old wiring; stopped by hand |
| `make signoff THREADS=8` in a third fresh clone with an empty build folder | 2e252d9, moved to 0b1957b while make built 1.0's routed database (the later commits change only the revision scripts and `make ci`) | SIGNOFF PASS for `navelwort_1p2`, 30 checks pass, lock, rebuilt, levels and record not applicable; every own check passes, the mask comparison included; make ended without an error 3 hours 3 minutes after it started, releases 1.0 and 1.1 rebuilt |
| `signoff run signoff/navelwort_1p2.toml --release` on that build | 0b1957b with its `runs/signoff.csv` | no verdict: stopped by hand after 30 minutes, with 23 checks passed and none failed (record, DRC, power, IR, gatesim, mutants and faults not yet reached), to leave the machine to CI before the landing |
| `signoff run signoff/navelwort_1p2.toml --release -j 8` again on that build, from the project's checkout | e20f697 (design, flow and sign-off files of 0b1957b; `runs/signoff.csv` of run 010) | SIGNOFF PASS, 32 checks pass (lock, and record: 22 of 22 figures within 2% of `runs/signoff.csv`), rebuilt and levels not applicable; 42 minutes |

Release 1.2 is built by `make signoff` (`RELEASE=1.2`): it brings release
1.0's routed database and release 1.1's final database and GDS up to date
with their own make, checks the 1.1 masks, applies the second patch and the
revision into `build/navelwort_1p2`, and runs the sign-off of
`signoff/navelwort_1p2.toml` and every own check, the mask comparison
included. `make RELEASE=1.2 TARGET` builds any later stage of 1.2.

## Use

The tools come with the machine image: Yosys (with read_slang), OpenROAD,
Verilator, Icarus Verilog, KLayout, and the IHP SG13G2 kit in `$PDK_ROOT`. The
project's sign-off is the installed command `signoff`, which the repository
needs and does not contain; its configurations are `signoff/navelwort.toml`
(release 1.0), `signoff/navelwort_1p1.toml` (release 1.1) and
`signoff/navelwort_1p2.toml` (release 1.2), which all include the
specification's locked limits in `signoff/navelwort.limits.toml`.

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff lock`, then three lanes side by side, each on the threads
that `THREADS` gives (four in `.ci/run`): the sign-off checks lock, design,
bench, coverage and mutants of `signoff/navelwort.toml`; the patched copies
of releases 1.1 and 1.2 with the checks lock, design and bench of
`signoff/navelwort_1p1.toml` and `signoff/navelwort_1p2.toml`; and the flow
through detailed placement with scan stitching, `signoff run --early` on the
global placement, the floorplan check, the bad-input tests of the project's
own checks (the mask comparison's among them) and the unit benches
(`make unit`). Each lane's output is printed whole when the lane ends, with
its start and end times. From a clean clone with an empty HOME on an
otherwise idle machine it passed in 15 minutes 7 seconds at commit a02abcb
(lanes: 15 min 6 s, 11 min 41 s and 9 min 21 s). With the three parts one
after another it had taken 36 minutes 47 seconds at e20f697, 35 minutes 2
seconds at 024b455 on a machine shared with a sign-off run, and 15 minutes
46 seconds on an idle machine before release 1.2 added its bench (commit
cecdccc).

The project's own checks stand beside the sign-off, for targets that
`signoff` does not measure: scan chains and scan wire
(`checks/scan_chains.py`), the scan shift simulation (`checks/scan_shift`),
the four-state simulation (`checks/xcheck`), utilization
(`checks/floorplan_check.py`), the keep-out (`checks/keepout_gds.py`), hold
buffers, grid current density, TopMetal2 spacing, the clock trees
(`checks/clock_tree`), the hand-off views (`checks/views`), the
comparison of the two power workloads (`checks/power_compare`), and the
masks of a metal revision against release 1.1's (`checks/gds_masks.py`). The SDC sets no clock slew
limit of its own (`set_max_transition -clock_path`), so no own clock slew
check is needed beside sign-off's 150 ps at the typical corner.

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
| `make signoff` | release 1.2: release 1.0's routed database, release 1.1's final database and GDS, the mask check of that GDS, the revision, its GDS and views, the whole sign-off run of `signoff/navelwort_1p2.toml` with `--record` (`runs/signoff.csv`), and every own check with the mask comparison |
| `make signoff-1.1`, `make signoff-1.0` | the same for release 1.1 with `signoff/navelwort_1p1.toml`, and for release 1.0 with `signoff/navelwort.toml` |
| `make eco-source` | the patched copies of the sources for releases 1.1 and 1.2 and their `design.json` |
| `make picture-eco RELEASE=1.1` | the spare groups and the changed cell of release 1.1 |
| `make picture-revision RELEASE=1.2` | the used spares and the new branches of release 1.2 |
| `make check-masks RELEASE=1.2` | the 1.2 GDS against release 1.1's on every layer and datatype but the five revision layers and their fill |
| `make check-power` | the decoding and BIST windows and one frame period on the final netlist, the energy of a frame and of decoding, and the drop at 1.25 times the heavier workload |
| `make power-breakdown` | after `make check-power`, the power of the decoding window and the frame period by unit, by kind and by register, in `reports/power_breakdown` |
| `make picture`, `make picture-units` | the layout pictures from the final DEF |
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
- `doc/integration.rst`: supplies and pads, power-up and resets, clocks,
  board loads, bus and SPI timing, the monitor keep-out, power and IR drop,
  and what is not met, for the board.
- `doc/clocking.rst`: the clock trees, their targets and the repair stages.
- `doc/design_review.rst`: review findings, fixes and the tests that cover
  them.
- `runs/`: the run table and a record of each run that decided something.
