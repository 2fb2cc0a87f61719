# SETTINGS
BUILD ?= build/navelwort
THREADS ?= 4
DEPTH ?=

DESIGN_JSON := design.json
CONFIG := signoff/navelwort.toml
SIGNOFF_DIR ?= build/signoff/navelwort

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

# A DEPTH trial synthesizes a copy of the RTL with another RELIABILITY_DEPTH
# into its own folder. Later stages always build from the committed default.
ifneq ($(DEPTH),)
  ifneq ($(filter-out synth,$(or $(MAKECMDGOALS),place)),)
    $(error DEPTH is for synthesis trials only, as in 'make synth DEPTH=40')
  endif
  BUILD := build/synth/depth_$(DEPTH)
endif

export BUILD THREADS DEPTH DESIGN_JSON

LOGS := $(BUILD)/logs
REPORTS := $(BUILD)/reports
STAMPS := $(BUILD)/stamps

OPENROAD := openroad -exit -no_init -no_splash -threads $(THREADS)

# INPUTS
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
KIT_SETUP := flow/settings.tcl flow/load_kit.tcl flow/free_modes.tcl
CONSTRAINTS := $(wildcard constraints/*.sdc constraints/*.tcl)
SCAN_SCRIPT := $(firstword $(wildcard flow/scan_replace.tcl flow/scan_replace.py))

# A stage reruns when the content of its inputs changes. Each stamp holds
# their checksums and is rewritten only when those differ, so its date moves
# only then.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@echo "$(2)" >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# These lines in a stage's log stop the flow: names in the SDC that match
# nothing, and supply pins left off their nets.
STOP_LINES := \[WARNING STA-[0-9]+\] .*(not found|no valid objects)
STOP_LINES := $(STOP_LINES)|\[WARNING (PDN|ODB)-[0-9]+\] .*([Uu]nconnected|not connected)

define check_log
	@if grep -nE '$(STOP_LINES)' $(1) >&2; then echo "$(1): the flow stops on the lines above" >&2; exit 1; fi
endef

# An OpenROAD stage: its script, its log name.
define openroad_stage
	@mkdir -p $(LOGS) $(REPORTS)
	@echo "$(2): $(1)"
	@$(3) $(OPENROAD) $(1) > $(LOGS)/$(2).log 2>&1 || { tail -n 30 $(LOGS)/$(2).log >&2; echo "$(2) failed, see $(LOGS)/$(2).log" >&2; exit 1; }
	$(call check_log,$(LOGS)/$(2).log)
endef

.PHONY: ci-signoff ci-flow check-eco-tools mask-digest unit synth floorplan scan pdn gplace stitch dplace place report ci early check-floorplan check-scan check-x cts route eco final gds views signoff check-current-density check-hold-buffers check-tm2-spacing check-power check-own-tests check-clock-tree check-floorplan-final check-scan-final check-scan-shift-final scan-order check-x-final check-keepout picture picture-units clean FORCE

place: report

# 1 SYNTHESIS
# Synthesis reads only the top, the files and the include folders of
# design.json, so a change to its bench section does not rebuild the layout.
DESIGN_SYNTH := $(shell python3 -c 'import json; design = json.load(open("design.json")); print(json.dumps([design.get(key) for key in ("top", "files", "inc")]))' | sha256sum | cut -c1-64)

# The stitch reads only the clock ports.
DESIGN_CLOCKS := $(shell python3 -c 'import json; print(json.dumps(json.load(open("design.json"))["clocks"]))' | sha256sum | cut -c1-64)

$(STAMPS)/synth.sha: FORCE
	$(call stamp,$(RTL) flow/synth.tcl flow/synth_abc.script flow/settings.tcl,DEPTH=$(DEPTH) design=$(DESIGN_SYNTH))

$(BUILD)/1_synth.v: $(STAMPS)/synth.sha
	@mkdir -p $(LOGS) $(REPORTS)
	@echo "synth: flow/synth.tcl"
	@yosys -q -c flow/synth.tcl -l $(LOGS)/1_synth.log > /dev/null || { grep -E 'ERROR|rror:' $(LOGS)/1_synth.log | head -n 20 >&2; exit 1; }
	@sed -n '/^logic cells/,$$p' $(REPORTS)/synth_stat.txt

synth: $(BUILD)/1_synth.v

# 2 FLOORPLAN
$(STAMPS)/floorplan.sha: $(BUILD)/1_synth.v FORCE
	$(call stamp,$(filter-out FORCE,$^) $(KIT_SETUP) $(wildcard flow/floorplan.tcl flow/floorplan.py))

$(BUILD)/2_floorplan.odb: $(STAMPS)/floorplan.sha
	$(call openroad_stage,flow/floorplan.tcl,2_floorplan)

floorplan: $(BUILD)/2_floorplan.odb

# 3 SCAN FLOPS
$(STAMPS)/scan.sha: $(BUILD)/2_floorplan.odb FORCE
	$(call stamp,$(filter-out FORCE,$^) $(KIT_SETUP) $(SCAN_SCRIPT))

$(BUILD)/3_scan.odb: $(STAMPS)/scan.sha
	@test -n "$(SCAN_SCRIPT)" || { echo "no flow/scan_replace.tcl or flow/scan_replace.py" >&2; exit 1; }
ifeq ($(suffix $(SCAN_SCRIPT)),.py)
	@mkdir -p $(LOGS)
	@echo "3_scan: $(SCAN_SCRIPT)"
	@openroad -python -exit -no_splash $(SCAN_SCRIPT) > $(LOGS)/3_scan.log 2>&1 || { tail -n 30 $(LOGS)/3_scan.log >&2; exit 1; }
	$(call check_log,$(LOGS)/3_scan.log)
else
	$(call openroad_stage,$(SCAN_SCRIPT),3_scan)
endif

scan: $(BUILD)/3_scan.odb

# 4 POWER GRID
$(STAMPS)/pdn.sha: $(BUILD)/3_scan.odb FORCE
	$(call stamp,$(filter-out FORCE,$^) $(KIT_SETUP) flow/pdn.tcl)

$(BUILD)/4_pdn.odb: $(STAMPS)/pdn.sha
	$(call openroad_stage,flow/pdn.tcl,4_pdn)

pdn: $(BUILD)/4_pdn.odb

# 5 PLACEMENT
$(STAMPS)/gplace.sha: $(BUILD)/4_pdn.odb FORCE
	$(call stamp,$(filter-out FORCE,$^) $(KIT_SETUP) $(CONSTRAINTS) flow/global_place.tcl)

$(BUILD)/5_1_gplace.odb: $(STAMPS)/gplace.sha
	$(call openroad_stage,flow/global_place.tcl,5_1_gplace)

gplace: $(BUILD)/5_1_gplace.odb

# 5 SCAN STITCHING
# Chains are ordered from the global placement, before legalization.
$(STAMPS)/stitch.sha: $(BUILD)/5_1_gplace.odb FORCE
	$(call stamp,$(filter-out FORCE,$^) flow/settings.tcl flow/scan_stitch.py,clocks=$(DESIGN_CLOCKS))

$(BUILD)/5_1_stitch.odb: $(STAMPS)/stitch.sha
	@mkdir -p $(LOGS) $(REPORTS)
	@echo "5_1_stitch: flow/scan_stitch.py"
	@IN_DB=$(BUILD)/5_1_gplace.odb OUT_DB=$@ openroad -python -exit -no_splash flow/scan_stitch.py > $(LOGS)/5_1_stitch.log 2>&1 || { tail -n 30 $(LOGS)/5_1_stitch.log >&2; echo "5_1_stitch failed, see $(LOGS)/5_1_stitch.log" >&2; exit 1; }

stitch: $(BUILD)/5_1_stitch.odb

$(STAMPS)/dplace.sha: $(BUILD)/5_1_stitch.odb FORCE
	$(call stamp,$(filter-out FORCE,$^) $(KIT_SETUP) flow/detail_place.tcl)

$(BUILD)/5_2_dplace.odb: $(STAMPS)/dplace.sha
	$(call openroad_stage,flow/detail_place.tcl,5_2_dplace)

dplace: $(BUILD)/5_2_dplace.odb

# 6 PLACED TIMING
$(STAMPS)/report.sha: $(BUILD)/5_2_dplace.odb FORCE
	$(call stamp,$(filter-out FORCE,$^) $(KIT_SETUP) $(CONSTRAINTS) flow/report_place.tcl)

$(STAMPS)/report.done: $(STAMPS)/report.sha
	$(call openroad_stage,flow/report_place.tcl,6_report)
	@touch $@

report: $(STAMPS)/report.done

# 7 CLOCK TREES AND REPAIR
$(STAMPS)/cts.sha: $(BUILD)/5_2_dplace.odb FORCE
	$(call stamp,$(filter-out FORCE,$^) $(KIT_SETUP) $(CONSTRAINTS) flow/cts.tcl flow/clock_tree.tcl)

$(BUILD)/6_1_cts.odb: $(STAMPS)/cts.sha
	$(call openroad_stage,flow/cts.tcl,6_1_cts)

cts: $(BUILD)/6_1_cts.odb

# 8 ROUTING
$(STAMPS)/grt.sha: $(BUILD)/6_1_cts.odb FORCE
	$(call stamp,$(filter-out FORCE,$^) $(KIT_SETUP) $(CONSTRAINTS) flow/route.tcl)

$(BUILD)/6_2_grt.odb: $(STAMPS)/grt.sha
	$(call openroad_stage,flow/route.tcl,6_2_grt,ROUTE_STEP=global)

$(STAMPS)/drt.sha: $(BUILD)/6_2_grt.odb FORCE
	$(call stamp,$(filter-out FORCE,$^) $(KIT_SETUP) flow/route.tcl)

$(BUILD)/6_3_route.odb: $(STAMPS)/drt.sha
	$(call openroad_stage,flow/route.tcl,6_3_route,ROUTE_STEP=detail)

route: $(BUILD)/6_3_route.odb

# 9 ECO ON THE ROUTED DATABASE
# Hold in every mode, slew and port-register skew, repaired on extracted
# parasitics and routed again incrementally.
$(STAMPS)/eco.sha: $(BUILD)/6_3_route.odb FORCE
	$(call stamp,$(filter-out FORCE,$^) $(KIT_SETUP) $(CONSTRAINTS) flow/eco.tcl)

$(BUILD)/6_4_eco.odb: $(STAMPS)/eco.sha
	$(call openroad_stage,flow/eco.tcl,6_4_eco)

# A second pass repairs hold again on its own extraction, since rerouting
# the first pass's changes moved a few shift paths below zero (trial on run
# 006's placement: -0.065 ns, +0.043 ns after this pass).
$(STAMPS)/eco_hold.sha: $(BUILD)/6_4_eco.odb FORCE
	$(call stamp,$(filter-out FORCE,$^) $(KIT_SETUP) $(CONSTRAINTS) flow/eco.tcl)

$(BUILD)/6_5_hold.odb: $(STAMPS)/eco_hold.sha
	$(call openroad_stage,flow/eco.tcl,6_5_hold,ECO_PASS=hold IN_DB=$(BUILD)/6_4_eco.odb OUT_DB=$(BUILD)/6_5_hold.odb)

eco: $(BUILD)/6_5_hold.odb

# 10 FILL AND FINAL DATABASE
$(STAMPS)/final.sha: $(BUILD)/6_5_hold.odb FORCE
	$(call stamp,$(filter-out FORCE,$^) $(KIT_SETUP) flow/finish.tcl)

$(BUILD)/6_final.odb: $(STAMPS)/final.sha
	$(call openroad_stage,flow/finish.tcl,6_final)

# 10 GDS
$(STAMPS)/gds.sha: $(BUILD)/6_final.odb FORCE
	$(call stamp,$(BUILD)/6_final.def flow/gds.py flow/settings.tcl)

$(BUILD)/6_final.gds: $(STAMPS)/gds.sha
	@echo "6_gds: flow/gds.py"
	@klayout -n sg13g2 -zz -r flow/gds.py > $(LOGS)/6_gds.log 2>&1 || { tail -n 30 $(LOGS)/6_gds.log >&2; echo "6_gds failed, see $(LOGS)/6_gds.log" >&2; exit 1; }

final: $(BUILD)/6_final.odb
gds: $(BUILD)/6_final.gds

# 10 HAND-OFF VIEWS
# The netlist view is a copy of 6_final.v, the netlist without fill that the
# scan, BIST and X checks simulate. A netlist with supply pins would not run
# against the kit's Verilog models, which have none.
VIEWS := $(BUILD)/views
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_MODES := func bist shift capture
VIEW_SPEF := $(VIEW_CORNERS:%=$(VIEWS)/navelwort_chip_%.spef)
VIEW_LIBERTY := $(VIEW_CORNERS:%=$(VIEWS)/navelwort_chip_%.lib) $(VIEW_CORNERS:%=$(VIEWS)/navelwort_chip_%_early.lib)
VIEW_SDC := $(VIEW_MODES:%=$(VIEWS)/navelwort_chip_%.sdc)

$(STAMPS)/views.sha: $(BUILD)/6_final.odb FORCE
	$(call stamp,$(filter-out FORCE,$^) $(KIT_SETUP) flow/views.tcl)

$(STAMPS)/views_timing.sha: $(BUILD)/6_final.odb FORCE
	$(call stamp,$(filter-out FORCE,$^) $(KIT_SETUP) $(CONSTRAINTS) flow/views.tcl flow/model_liberty.py)

$(VIEWS)/navelwort_chip.lef: $(STAMPS)/views.sha
	$(call openroad_stage,flow/views.tcl,views_lef,VIEW=lef)

$(VIEWS)/navelwort_chip.v: $(BUILD)/6_final.odb
	@mkdir -p $(@D)
	cp $(BUILD)/6_final.v $@

$(VIEWS)/navelwort_chip.gds: $(BUILD)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

# One extraction writes the SPEF of every corner.
$(VIEW_SPEF) &: $(STAMPS)/views.sha
	$(call openroad_stage,flow/views.tcl,views_spef,VIEW=spef)

# Each corner's session writes the late model and its early twin.
$(VIEWS)/navelwort_chip_%.lib $(VIEWS)/navelwort_chip_%_early.lib: $(VIEWS)/navelwort_chip_%.spef $(STAMPS)/views_timing.sha
	$(call openroad_stage,flow/views.tcl,views_lib_$*,VIEW=liberty CORNER=$*)

$(VIEWS)/navelwort_chip_%.sdc: $(STAMPS)/views_timing.sha
	$(call openroad_stage,flow/views.tcl,views_sdc_$*,VIEW=sdc MODE=$*)

views: $(VIEWS)/navelwort_chip.gds $(VIEWS)/navelwort_chip.lef $(VIEWS)/navelwort_chip.v $(VIEW_SPEF) $(VIEW_LIBERTY) $(VIEW_SDC)

# Each view read back: the abstract with OpenROAD against the netlist's
# ports, the GDS with KLayout against the abstract, and the timing models
# with OpenSTA against the netlist on its parasitics at every corner, and
# each mode's SDC with OpenSTA on the netlist against the constraints. The
# test then feeds the same checks broken copies of the views.
.PHONY: check-views
check-views: views
	@mkdir -p $(BUILD)/check_views
	openroad -python -exit -no_splash checks/views/abstract.py $(VIEWS)/navelwort_chip.lef $(VIEWS)/navelwort_chip.v --json $(BUILD)/check_views/pins.json
	$${PYTHON_EXE:-python3} checks/views/layout.py $(VIEWS)/navelwort_chip.gds $(BUILD)/check_views/pins.json
	python3 checks/views/timing_model.py --views $(VIEWS) --corners $(VIEW_CORNERS) --build $(BUILD)/check_views/timing --threads $(THREADS)
	python3 checks/views/sdc.py --views $(VIEWS) --build $(BUILD)/check_views/sdc
	python3 tests/checks/test_views.py $(BUILD)/check_tests/views --views $(VIEWS)

# 11 SIGN-OFF
# The whole sign-off run, then the project's own checks on the final layout,
# one make each. The own checks run whatever the verdict. The last line
# names every part that failed, and any failure fails the target. The tests
# of the own checks print the output of each bad input indented under a
# case header, so only a failure on the design starts a line with 'FAIL:'.
OWN_CHECKS := check-floorplan-final check-scan-final check-scan-shift-final check-x-final check-keepout check-clock-tree check-views \
  check-hold-buffers check-tm2-spacing check-current-density check-power check-own-tests check-eco-tools

signoff: $(BUILD)/6_final.gds views
	@failed=""; \
	signoff run $(CONFIG) -j $(THREADS) --record || failed="signoff-run"; \
	for check in $(OWN_CHECKS); do \
	  echo "make signoff: $$check"; \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: FAIL:$$(printf ' %s' $$failed)" >&2; exit 1; fi; \
	echo "make signoff: PASS, signoff run and $(words $(OWN_CHECKS)) own checks"

# Insertion delay, register spread and SRAM offset of each clock at every
# corner and mode, on the final database with its extracted wires, judged
# against the targets of the clocking document at the slow corner.
CLOCK_REPORTS := $(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(VIEW_MODES),$(REPORTS)/clock_tree/$(corner)_$(mode).json))

$(REPORTS)/clock_tree/%.json: $(BUILD)/6_final.odb $(VIEW_SPEF) checks/clock_tree/measure.tcl
	@mkdir -p $(@D)
	@corner=$$(echo $* | sed -E 's/_(func|bist|shift|capture)$$//'); mode=$$(echo $* | sed -E 's/.*_//'); \
	CORNER=$$corner MODE=$$mode DB=$(BUILD)/6_final.odb SPEF=$(VIEWS)/navelwort_chip_$$corner.spef OUT=$@ \
	openroad -exit -no_init -no_splash -threads 1 checks/clock_tree/measure.tcl > $(@D)/$*.log 2>&1 || { tail -n 20 $(@D)/$*.log >&2; exit 1; }

check-clock-tree: $(CLOCK_REPORTS)
	python3 checks/clock_tree/judge.py $(REPORTS)/clock_tree --report $(REPORTS)/clock_tree.txt

# The monitor keep-out must hold no shape below TopMetal1 in the filled GDS.
check-keepout: $(BUILD)/6_final.gds
	$${PYTHON_EXE:-python3} checks/keepout_gds.py $(BUILD)/6_final.gds $(BUILD)/6_final.def

check-floorplan-final: $(BUILD)/6_final.odb
	openroad -python -exit -no_splash checks/floorplan_check.py $(BUILD)/6_final.odb

# The chain trace and the shift simulation are separate targets, so that
# a miss of the first (such as scan wire) does not skip the second.
check-scan-final: $(BUILD)/6_final.odb
	openroad -python -exit -no_splash checks/scan_chains.py $(BUILD)/6_final.odb --report $(REPORTS)/scan_chains_final.txt --json $(REPORTS)/scan_chains_final.json

check-scan-shift-final: $(BUILD)/6_final.odb
	python3 checks/scan_shift/run.py $(BUILD)/6_final.v

# The shift order of every chain, for the test house.
scan-order: $(BUILD)/6_final.odb
	@mkdir -p $(REPORTS)
	openroad -python -exit -no_splash flow/scan_order.py $(BUILD)/6_final.odb $(REPORTS)/scan_order.csv

check-x-final: $(BUILD)/6_final.odb
	python3 checks/xcheck/run.py $(BUILD)/6_final.v

# The decoding and BIST windows and one frame period on the final netlist,
# with the macros' clock pin power taken again from per-cycle enable states,
# the energy of a frame and of decoding, and the static drop at 1.25 times
# the heavier of decoding and BIST against the specification's 2%.
check-power: $(BUILD)/6_final.odb $(BUILD)/6_final.v
	python3 checks/power_compare/run.py --design $(BUILD) --signoff $(SIGNOFF_DIR) --threads $(THREADS)

# Power of the decoding window and the frame period by unit, by kind and by
# register. It reads the activity and parasitics that check-power leaves in
# build/power/compare, and fails if they come from another database.
.PHONY: power-breakdown
power-breakdown: $(BUILD)/6_final.odb $(BUILD)/6_final.v
	python3 checks/power_compare/breakdown.py --design $(BUILD) --reports $(REPORTS)/power_breakdown --threads $(THREADS)

# Current density reads the sign-off run's static IR output.
check-current-density:
	openroad -python -exit -no_splash checks/current_density.py $(SIGNOFF_DIR)

check-hold-buffers: $(BUILD)/6_final.odb
	openroad -python -exit -no_splash checks/hold_buffers.py $(BUILD)/6_final.odb

check-tm2-spacing: $(BUILD)/6_final.gds
	$${PYTHON_EXE:-python3} checks/tm2_spacing.py $(BUILD)/6_final.gds

# Each test feeds its check a bad input and a good one.
check-own-tests:
	openroad -python -exit -no_splash tests/checks/test_current_density.py $(BUILD)/check_tests
	openroad -python -exit -no_splash tests/checks/test_hold_buffers.py $(BUILD)/check_tests
	python3 tests/checks/test_clock_tree.py $(BUILD)/check_tests
	$${PYTHON_EXE:-python3} tests/checks/test_tm2_spacing.py $(BUILD)/check_tests
	python3 tests/checks/power_compare/check_bad_inputs.py --build $(BUILD)/check_tests/power_compare
	openroad -python -exit -no_splash tests/checks/test_floorplan_spares.py $(BUILD)/check_tests --start $(BUILD)/5_2_dplace.odb
	openroad -python -exit -no_splash tests/checks/test_scan_chains.py $(BUILD)/check_tests --start $(BUILD)/5_2_dplace.odb --threads $(THREADS)
	$${PYTHON_EXE:-python3} tests/checks/test_gds_masks.py $(BUILD)/check_tests

# A trial revision on a copy of the routed database before fill: the spare
# groups, a spare buffer spliced into a net ahead of one of its loads, that
# load cut off the net, and the list of used spares. The floorplan check and
# checks/eco_wiring.py judge it, then broken copies of it. The database is
# not a prerequisite, because the target runs inside make signoff, after the
# flow has built it.
ECO_START ?= $(BUILD)/6_5_hold.odb

check-eco-tools:
	openroad -python -exit -no_splash tests/checks/test_eco_tools.py $(BUILD)/check_eco_tools --start $(ECO_START) --threads $(THREADS)

# The digest of every layer of the final GDS. A release keeps it, so that a
# later metal-only revision can be held against it with checks/gds_masks.py.
mask-digest: $(BUILD)/6_final.gds
	@mkdir -p $(REPORTS)
	$${PYTHON_EXE:-python3} checks/gds_masks.py digest $(BUILD)/6_final.gds --out $(REPORTS)/masks.txt --source "$(BUILD)/6_final.gds of $$(git rev-parse --short HEAD)"

picture: $(BUILD)/6_final.odb
	klayout -zz -r flow/picture.py

# Cells coloured by unit, macros labelled. The labels are painted with Qt,
# which needs -z with the offscreen platform.
picture-units: $(BUILD)/6_final.odb
	QT_QPA_PLATFORM=offscreen klayout -z -r flow/picture_units.py

# CHECKS
early: $(BUILD)/5_1_gplace.odb
	signoff run $(CONFIG) --early $(BUILD)/5_1_gplace.odb

check-floorplan: $(BUILD)/5_2_dplace.odb
	openroad -python -exit -no_splash checks/floorplan_check.py $(BUILD)/5_2_dplace.odb

# The placed database has no routed wire, so the scan wire target (5% of
# routed signal wire) is not judged here and the check says so. It prints
# the spanning-tree estimate instead, which fails only at the limit. The
# target itself is judged by check-scan-final.
check-scan: $(BUILD)/5_2_dplace.odb
	openroad -python -exit -no_splash checks/scan_chains.py $(BUILD)/5_2_dplace.odb --report $(REPORTS)/scan_chains.txt --json $(REPORTS)/scan_chains.json
	python3 checks/scan_shift/run.py $(BUILD)/5_2_dplace.odb

check-x: $(BUILD)/5_2_dplace.odb
	python3 checks/xcheck/run.py $(BUILD)/5_2_dplace.odb

# The early run judges the globally placed database. Detailed placement
# follows only for its check_placement and for the floorplan check, since it
# takes seconds.
# Unit benches of the TAP, BIST, SRAM wrappers, peripherals and decoder.
unit:
	BUILD=$(abspath $(BUILD))/unit tb/unit/run.sh $(THREADS)

# The test command. Two lanes with no file in common run side by side,
# each on $(THREADS) threads: the mainline's sign-off checks that need no
# layout, and the flow to detailed placement with the floorplan and chain
# checks on it, the own checks' tests and the unit benches. Each lane's
# output is printed whole when it ends, and make stops with an error if
# either lane fails. The earlier releases are not built here.
ci:
	signoff lock
	$(MAKE) -j 2 --output-sync=recurse ci-signoff ci-flow

ci-signoff:
	@echo "ci-signoff started $$(date -u +%T)"
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS)
	@echo "ci-signoff ended $$(date -u +%T)"

ci-flow:
	@echo "ci-flow started $$(date -u +%T)"
	$(MAKE) early
	$(MAKE) check-floorplan
	$(MAKE) check-scan
	$(MAKE) check-own-tests
	$(MAKE) unit
	@echo "ci-flow ended $$(date -u +%T)"

# EARLIER RELEASES
# Each earlier release is built at the commit that signed it off, with that
# commit's own make signoff, in a detached git worktree under $(RELEASES).
#
#   release  commit   configuration                 sources first
#   1.0      f6c64cc  signoff/navelwort.toml        -
#   1.1      560268a  signoff/navelwort_1p1.toml    make eco-source
#   1.2      ed21b8a  signoff/navelwort_1p2.toml    make eco-source
#
# RELEASE_ONLY=design,bench runs only those groups of the release's own
# configuration instead. The worktrees must lie outside build/, because the
# sign-off's fault runs copy build/ whole. No locked copy lies beside a
# worktree, so the lock group is N/A there.
RELEASES ?= $(abspath ..)/navelwort-releases
RELEASE_ONLY ?=

RELEASE_COMMIT_1.0 := f6c64cc007d0d1554aea544a5bfc64eec077c5ef
RELEASE_COMMIT_1.1 := 560268a8bfa279cecd973206bc134d510ad121a4
RELEASE_COMMIT_1.2 := ed21b8ae15aefcb8e3477d06c7d72f84ef64bf36
RELEASE_CONFIG_1.0 := signoff/navelwort.toml
RELEASE_CONFIG_1.1 := signoff/navelwort_1p1.toml
RELEASE_CONFIG_1.2 := signoff/navelwort_1p2.toml
RELEASE_SOURCE_1.1 := eco-source
RELEASE_SOURCE_1.2 := eco-source

# The release's make gets a clean environment, since this make's exported
# BUILD and command-line variables would otherwise reach it.
RELEASE_MAKE := env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL -u MAKEOVERRIDES -u BUILD -u DESIGN_JSON -u DEPTH -u THREADS $(MAKE)

.PHONY: release-1.0 release-1.1 release-1.2
release-1.0 release-1.1 release-1.2: release-%:
	@tree=$(RELEASES)/$*; commit=$(RELEASE_COMMIT_$*); \
	case "$$(realpath -m $$tree)/" in "$$(realpath -m build)"/*) \
	  echo "release-$*: $$tree lies under build/, which the fault runs copy; set RELEASES elsewhere" >&2; exit 1;; esac; \
	git cat-file -e "$$commit^{commit}" 2> /dev/null || \
	  { echo "release-$*: commit $${commit:0:7} is not in this clone (a shallow clone?); fetch the full history first" >&2; exit 1; }; \
	if [ -e $$tree ]; then \
	  [ "$$(git -C $$tree rev-parse --show-toplevel 2> /dev/null)" = "$$(realpath $$tree)" ] && \
	  [ "$$(git -C $$tree rev-parse HEAD)" = "$$commit" ] || \
	    { echo "release-$*: $$tree exists but is not a worktree at $${commit:0:7}; remove it or set RELEASES" >&2; exit 1; }; \
	  echo "release-$*: reusing the worktree $$tree at $${commit:0:7}"; \
	else \
	  mkdir -p $(RELEASES); \
	  git worktree add --quiet --detach $$tree $$commit; \
	  echo "release-$*: worktree $$tree at $${commit:0:7}"; \
	fi; \
	cd $$tree; \
	if [ -z "$(RELEASE_ONLY)" ]; then \
	  $(RELEASE_MAKE) signoff THREADS=$(THREADS); \
	else \
	  $(if $(RELEASE_SOURCE_$*),$(RELEASE_MAKE) $(RELEASE_SOURCE_$*);) \
	  signoff run $(RELEASE_CONFIG_$*) --only $(RELEASE_ONLY) -j $(THREADS); \
	fi

clean:
	rm -rf $(BUILD)

FORCE:
