# SETTINGS
BUILD ?= build/navelwort
THREADS ?= 4
DEPTH ?=

# RELEASES
# Release 1.0 is the flow below, built into build/navelwort. Release 1.1 is
# an ECO on 1.0's routed database before fill: RELEASE=1.1 builds it into
# build/navelwort_1p1 from a copy of the sources with eco/release_1p1.patch
# applied, and the stages from fill on run there as in 1.0. Release 1.2 is a
# metal-only revision of 1.1's final database: RELEASE=1.2 builds it into
# build/navelwort_1p2, with eco/release_1p2.patch applied after 1.1's.
# 'make signoff' signs off 1.2, and 'make signoff-1.1' and 'make signoff-1.0'
# the earlier releases.
RELEASE ?= 1.0
BASE_BUILD := build/navelwort
ECO_BUILD := build/navelwort_1p1
REV_BUILD := build/navelwort_1p2
DESIGN_JSON := design.json
CONFIG := signoff/navelwort.toml
SIGNOFF_DIR ?= build/signoff/navelwort
ifeq ($(RELEASE),1.1)
  BUILD := $(ECO_BUILD)
  DESIGN_JSON := $(ECO_BUILD)/design.json
  CONFIG := signoff/navelwort_1p1.toml
  SIGNOFF_DIR := build/signoff/navelwort_1p1
else ifeq ($(RELEASE),1.2)
  BUILD := $(REV_BUILD)
  DESIGN_JSON := $(REV_BUILD)/design.json
  CONFIG := signoff/navelwort_1p2.toml
  SIGNOFF_DIR := build/signoff/navelwort_1p2
else ifneq ($(RELEASE),1.0)
  $(error RELEASE is 1.0, 1.1 or 1.2, not $(RELEASE))
endif
PATCHED := $(filter 1.1 1.2,$(RELEASE))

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
# The patch adds no file, so the patched copy holds the same RTL files.
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ifneq ($(PATCHED),)
  RTL := $(addprefix $(BUILD)/source/,$(RTL))
endif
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

.PHONY: ci-release ci-revisions ci-flow picture-eco picture-revision check-masks eco-source signoff-1.0 signoff-1.1 release-signoff unit synth floorplan scan pdn gplace stitch dplace place report ci early check-floorplan check-scan check-x cts route eco final gds views signoff check-current-density check-hold-buffers check-tm2-spacing check-power check-own-tests check-clock-tree check-floorplan-final check-scan-final check-scan-shift-final scan-order check-x-final check-keepout picture picture-units clean FORCE

place: report

# 1 SYNTHESIS
# Synthesis reads only the top, the files and the include folders of
# design.json, so a change to its bench section does not rebuild the layout.
DESIGN_SYNTH := $(shell python3 -c 'import json; design = json.load(open("design.json")); print(json.dumps([design.get(key) for key in ("top", "files", "inc")]))' | sha256sum | cut -c1-64)

# The stitch reads only the clock ports.
DESIGN_CLOCKS := $(shell python3 -c 'import json; print(json.dumps(json.load(open("design.json"))["clocks"]))' | sha256sum | cut -c1-64)

$(STAMPS)/synth.sha: $(if $(PATCHED),$(BUILD)/design.json) FORCE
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

# 9 RELEASE 1.1: ECO ON 1.0'S ROUTED DATABASE
# The patched copies of the sources, each with a design.json that points
# into it. Release 1.2's copy takes both patches in turn.
SOURCE_INPUTS := eco/make_source.py design.json $(shell find rtl tb doc model -type f | sort)

$(ECO_BUILD)/stamps/source.sha: FORCE
	$(call stamp,$(SOURCE_INPUTS) eco/release_1p1.patch)

$(ECO_BUILD)/design.json: $(ECO_BUILD)/stamps/source.sha
	python3 eco/make_source.py --patch eco/release_1p1.patch --source $(ECO_BUILD)/source --design $@

$(REV_BUILD)/stamps/source.sha: FORCE
	$(call stamp,$(SOURCE_INPUTS) eco/release_1p1.patch eco/release_1p2.patch)

$(REV_BUILD)/design.json: $(REV_BUILD)/stamps/source.sha
	python3 eco/make_source.py --patch eco/release_1p1.patch --patch eco/release_1p2.patch --source $(REV_BUILD)/source --design $@

eco-source: $(ECO_BUILD)/design.json $(REV_BUILD)/design.json

ifeq ($(RELEASE),1.1)

# The 1.0 database is brought up to date by its own make, then the change
# and the spare groups go in, and the touched nets are routed again. Timing
# after the ECO is read as the 1.0 ECO stage reads it, on its own extraction.
$(BASE_BUILD)/6_5_hold.odb: FORCE
	$(MAKE) RELEASE=1.0 BUILD=$(BASE_BUILD) eco

$(STAMPS)/eco_1p1.sha: $(BASE_BUILD)/6_5_hold.odb $(BUILD)/1_synth.v FORCE
	$(call stamp,$(filter-out FORCE,$^) $(KIT_SETUP) $(CONSTRAINTS) flow/eco_release_1p1.py flow/eco_spares.py flow/eco.tcl)

$(BUILD)/6_8_eco_route.odb: $(STAMPS)/eco_1p1.sha
	@mkdir -p $(LOGS) $(REPORTS)
	@echo "6_8_eco_route: flow/eco_release_1p1.py"
	@BASE_DB=$(BASE_BUILD)/6_5_hold.odb openroad -python -exit -no_splash -threads $(THREADS) flow/eco_release_1p1.py > $(LOGS)/6_8_eco_route.log 2>&1 || { tail -n 30 $(LOGS)/6_8_eco_route.log >&2; echo "6_8_eco_route failed, see $(LOGS)/6_8_eco_route.log" >&2; exit 1; }
	$(call check_log,$(LOGS)/6_8_eco_route.log)
	@ECO_EXTRACT=eco_1p1 IN_DB=$@ $(OPENROAD) flow/eco.tcl > $(LOGS)/6_8_eco_extract.log 2>&1 || { tail -n 30 $(LOGS)/6_8_eco_extract.log >&2; exit 1; }
	@ECO_REPORT=eco_1p1 IN_DB=$@ $(OPENROAD) flow/eco.tcl > $(LOGS)/6_8_eco_timing.log 2>&1 || { tail -n 30 $(LOGS)/6_8_eco_timing.log >&2; exit 1; }
	@grep -E '^after: ' $(LOGS)/6_8_eco_timing.log

endif

ifeq ($(RELEASE),1.1)
  PREFILL := $(BUILD)/6_8_eco_route.odb
else
  PREFILL := $(BUILD)/6_5_hold.odb
endif

# 9 RELEASE 1.2: METAL-ONLY REVISION OF 1.1'S FINAL DATABASE
# The rebuilt 1.1 GDS must match the committed digest of its masks before
# the revision starts. The revision rewires spares and existing cells and
# routes only the new branches on Metal1 to Metal3, so it writes the final
# database itself, fill cells and all.
MASKS_1P1 := eco/release_1p1_masks.txt
ECO_LAYERS := 8/0 8/22 19/0 10/0 10/22 29/0 30/0 30/22

ifeq ($(RELEASE),1.2)

$(ECO_BUILD)/6_final.gds: FORCE
	$(MAKE) RELEASE=1.1 gds

$(STAMPS)/masks_1p1.sha: $(ECO_BUILD)/6_final.gds FORCE
	$(call stamp,$(ECO_BUILD)/6_final.gds $(MASKS_1P1) checks/gds_masks.py)

$(STAMPS)/masks_1p1.done: $(STAMPS)/masks_1p1.sha
	$${PYTHON_EXE:-python3} checks/gds_masks.py check $(ECO_BUILD)/6_final.gds --digest $(MASKS_1P1)
	@touch $@

$(STAMPS)/revision.sha: $(ECO_BUILD)/6_final.gds $(STAMPS)/masks_1p1.done FORCE
	$(call stamp,$(ECO_BUILD)/6_final.odb $(KIT_SETUP) $(CONSTRAINTS) flow/eco_release_1p2.py flow/eco_branches.py flow/eco_wires.py flow/eco.tcl)

$(BUILD)/6_final.odb: $(STAMPS)/revision.sha
	@mkdir -p $(LOGS) $(REPORTS)
	@echo "6_final: flow/eco_release_1p2.py"
	@START_DB=$(ECO_BUILD)/6_final.odb openroad -python -exit -no_splash -threads $(THREADS) flow/eco_release_1p2.py > $(LOGS)/6_final.log 2>&1 || { tail -n 30 $(LOGS)/6_final.log >&2; echo "6_final failed, see $(LOGS)/6_final.log" >&2; exit 1; }
	$(call check_log,$(LOGS)/6_final.log)
	@ECO_EXTRACT=eco_1p2 IN_DB=$@ $(OPENROAD) flow/eco.tcl > $(LOGS)/6_final_extract.log 2>&1 || { tail -n 30 $(LOGS)/6_final_extract.log >&2; exit 1; }
	@ECO_REPORT=eco_1p2 IN_DB=$@ $(OPENROAD) flow/eco.tcl > $(LOGS)/6_final_timing.log 2>&1 || { tail -n 30 $(LOGS)/6_final_timing.log >&2; exit 1; }
	@grep -E '^after: ' $(LOGS)/6_final_timing.log

# Every layer and datatype of the revision's GDS but the five ECO layers
# and their fill must equal 1.1's.
check-masks: $(BUILD)/6_final.gds $(STAMPS)/masks_1p1.done
	$${PYTHON_EXE:-python3} checks/gds_masks.py compare $(ECO_BUILD)/6_final.gds $(BUILD)/6_final.gds --may-change $(ECO_LAYERS)

else

# 10 FILL AND FINAL DATABASE
$(STAMPS)/final.sha: $(PREFILL) FORCE
	$(call stamp,$(filter-out FORCE,$^) $(KIT_SETUP) flow/finish.tcl)

$(BUILD)/6_final.odb: $(STAMPS)/final.sha
	$(call openroad_stage,flow/finish.tcl,6_final,IN_DB=$(PREFILL))

endif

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
# The whole sign-off run, then the project's own checks on the final layout.
# The own checks run whatever the verdict, and either failure fails the
# target.
OWN_CHECKS := check-floorplan-final check-scan-final check-scan-shift-final check-x-final check-keepout check-clock-tree check-views \
  check-hold-buffers check-tm2-spacing check-current-density check-power check-own-tests $(if $(filter 1.2,$(RELEASE)),check-masks)

signoff:
	$(MAKE) RELEASE=1.0 release-signoff

signoff-1.1:
	$(MAKE) RELEASE=1.1 release-signoff

signoff-1.0:
	$(MAKE) RELEASE=1.0 release-signoff

# A patched release also needs the synthesis of its RTL, which the
# sign-off's equivalence check reads.
release-signoff: $(BUILD)/6_final.gds views $(if $(PATCHED),$(BUILD)/1_synth.v)
	@status=0; \
	signoff run $(CONFIG) -j $(THREADS) --record || status=1; \
	$(MAKE) -k $(OWN_CHECKS) || status=1; \
	exit $$status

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
	openroad -python -exit -no_splash checks/floorplan_check.py $(BUILD)/6_final.odb $(if $(PATCHED),--spares) $(if $(filter 1.2,$(RELEASE)),--used-spares $(REPORTS)/spares_used.txt)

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
	openroad -python -exit -no_splash tests/checks/test_floorplan_spares.py $(BUILD)/check_tests --start $(BASE_BUILD)/5_2_dplace.odb
	$${PYTHON_EXE:-python3} tests/checks/test_gds_masks.py $(BUILD)/check_tests

picture: $(BUILD)/6_final.odb
	klayout -zz -r flow/picture.py

# Cells coloured by unit, macros labelled. The labels are painted with Qt,
# which needs -z with the offscreen platform.
picture-units: $(BUILD)/6_final.odb
	QT_QPA_PLATFORM=offscreen klayout -z -r flow/picture_units.py

# Release 1.1: spare groups by region and the changed cell.
picture-eco: $(BUILD)/6_final.odb
	QT_QPA_PLATFORM=offscreen klayout -z -r flow/picture_eco.py

# Release 1.2: the used spares and the new branches.
picture-revision: $(BUILD)/6_final.odb
	QT_QPA_PLATFORM=offscreen klayout -z -r flow/picture_revision.py

# CHECKS
early: $(BUILD)/5_1_gplace.odb
	signoff run $(CONFIG) --early $(BUILD)/5_1_gplace.odb

check-floorplan: $(BUILD)/5_2_dplace.odb
	openroad -python -exit -no_splash checks/floorplan_check.py $(BUILD)/5_2_dplace.odb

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

# The test command. Three lanes with no file in common run side by side,
# each on $(THREADS) threads: release 1.0's sign-off checks, the patched
# releases 1.1 and 1.2, and the flow to detailed placement with the own
# checks' tests and the unit benches. Each lane's output is printed whole
# when it ends; make stops with an error if any lane fails.
ci:
	signoff lock
	$(MAKE) -j 3 --output-sync=recurse ci-release ci-revisions ci-flow

ci-release:
	@echo "ci-release started $$(date -u +%T)"
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS)
	@echo "ci-release ended $$(date -u +%T)"

ci-revisions:
	@echo "ci-revisions started $$(date -u +%T)"
	$(MAKE) eco-source
	signoff run signoff/navelwort_1p1.toml --only lock,design,bench -j $(THREADS)
	signoff run signoff/navelwort_1p2.toml --only lock,design,bench -j $(THREADS)
	@echo "ci-revisions ended $$(date -u +%T)"

ci-flow:
	@echo "ci-flow started $$(date -u +%T)"
	$(MAKE) early
	$(MAKE) check-floorplan
	$(MAKE) check-own-tests
	$(MAKE) unit
	@echo "ci-flow ended $$(date -u +%T)"

clean:
	rm -rf $(BUILD)

FORCE:
