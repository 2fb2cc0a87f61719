# Unit benches of the decoder: engine_unit_tb (one engine, step by step, on
# Icarus with the kit's cell models) and decoder_unit_tb (whole frames through
# all decoder units, on Verilator with assertions). Run from the project root:
#   make -f tb/unit/decoder.mk
# Builds, vectors and logs go to build/decoder.

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BUILD ?= $(ROOT)/build/decoder
PYTHON ?= python3
IVERILOG ?= iverilog
VVP ?= vvp
VERILATOR ?= verilator
JOBS ?= 4
KIT_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

ENGINE_RTL := $(ROOT)/rtl/siso_engine.sv $(ROOT)/rtl/acs_unit.sv $(ROOT)/rtl/reliability_pipe.sv $(ROOT)/rtl/clock_gate.sv
DECODER_RTL := $(ROOT)/rtl/iteration_ctrl.sv $(ROOT)/rtl/interleaver_agu.sv $(ROOT)/rtl/extrinsic_xbar.sv $(ENGINE_RTL)
VECTORS := $(ROOT)/tb/unit/decoder_vectors.py

# ENGINE RUNS
# Each run is engine:depth:iteration:pass. Iteration 1 has the zeroed a
# priori values, iteration 6 of 6 the hard decisions.
ENGINE_RUNS := $(foreach e,0 1 2 3,$(foreach p,1:inner 2:inner 1:outer 3:outer 6:outer,$(e):30:$(p))) \
               1:24:2:inner 1:24:6:outer 2:32:2:inner 2:32:3:outer 3:48:2:inner 3:48:6:outer

# FRAME RUNS
# Each run lists frame:iterations, decoded back to back. The expected outputs
# in tests/cases are for depth 30; the other depths rest on the bank images.
FRAME_DEPTHS := 30 24 32 48
FRAME_RUNS_30 := frame_0:6 frame_4:6 frame_1:1 frame_5:3
FRAME_RUNS_24 := frame_2:6 frame_3:2
FRAME_RUNS_32 := frame_4:6 frame_2:1
FRAME_RUNS_48 := frame_3:6 frame_2:1

.PHONY: all engine frame clean

all: engine frame
	@passed=$$(cat $(BUILD)/results/* | grep -c '^PASS'); \
	failed=$$(cat $(BUILD)/results/* | grep -c '^FAIL'); \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ENGINE BENCH

$(BUILD)/engine/engine_%.vvp: $(ROOT)/tb/unit/engine_unit_tb.sv $(ENGINE_RTL)
	@mkdir -p $(dir $@)
	$(IVERILOG) -g2012 -gsupported-assertions -Wno-timescale \
	  -P engine_unit_tb.ENGINE=$(word 1,$(subst _, ,$*)) -P engine_unit_tb.RELIABILITY_DEPTH=$(word 2,$(subst _, ,$*)) \
	  -o $@ $(ROOT)/tb/unit/engine_unit_tb.sv $(ENGINE_RTL) $(KIT_VERILOG)/sg13g2_udp.v $(KIT_VERILOG)/sg13g2_stdcell.v \
	  > $@.log 2>&1 || (tail -n 20 $@.log; exit 1)

engine: $(foreach r,$(ENGINE_RUNS),$(BUILD)/engine/engine_$(word 1,$(subst :, ,$(r)))_$(word 2,$(subst :, ,$(r))).vvp)
	@mkdir -p $(BUILD)/results $(BUILD)/vectors
	@rm -f $(BUILD)/results/engine
	@for run in $(ENGINE_RUNS); do \
	  set -- $$(echo $$run | tr ':' ' '); \
	  name=engine$$1_d$$2_it$$3_$$4; \
	  vectors=$(BUILD)/vectors/$$name.txt; log=$(BUILD)/engine/$$name.log; \
	  if ! (cd $(ROOT) && $(PYTHON) $(VECTORS) engine --engine $$1 --depth $$2 --iteration $$3 --pass $$4 --out $$vectors) > $$log 2>&1; then \
	    echo "FAIL $$name (vectors, see $$log)" | tee -a $(BUILD)/results/engine; continue; \
	  fi; \
	  (cd $(ROOT) && timeout 300 $(VVP) -n $(BUILD)/engine/engine_$$1_$$2.vvp +vectors=$$vectors) >> $$log 2>&1; \
	  if grep -q '^1 passed, 0 failed' $$log; then \
	    echo "PASS $$name" | tee -a $(BUILD)/results/engine; \
	  else \
	    echo "FAIL $$name (see $$log)" | tee -a $(BUILD)/results/engine; \
	  fi; \
	done

# FRAME BENCH

$(BUILD)/frame_%/sim: $(ROOT)/tb/unit/decoder_unit_tb.sv $(ROOT)/tb/unit/gating_cell_model.sv $(DECODER_RTL)
	@mkdir -p $(dir $@)
	$(VERILATOR) --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j $(JOBS) -GRELIABILITY_DEPTH=$* \
	  --top-module decoder_unit_tb -Mdir $(dir $@) -o sim $(filter %.sv,$^) > $(dir $@)build.log 2>&1 \
	  || (tail -n 20 $(dir $@)build.log; exit 1)

frame: $(foreach d,$(FRAME_DEPTHS),$(BUILD)/frame_$(d)/sim)
	@mkdir -p $(BUILD)/results $(BUILD)/vectors
	@rm -f $(BUILD)/results/frame
	@for depth in $(FRAME_DEPTHS); do \
	  case $$depth in 30) runs="$(FRAME_RUNS_30)";; 24) runs="$(FRAME_RUNS_24)";; 32) runs="$(FRAME_RUNS_32)";; 48) runs="$(FRAME_RUNS_48)";; esac; \
	  args=""; index=0; log=$(BUILD)/frame_$$depth/run.log; : > $$log; ok=1; \
	  for run in $$runs; do \
	    set -- $$(echo $$run | tr ':' ' '); \
	    banks=$(BUILD)/vectors/$$1.d$$depth.it$$2.banks.hex; \
	    (cd $(ROOT) && $(PYTHON) $(VECTORS) frame --frame $$1 --depth $$depth --iterations $$2 --out $$banks) >> $$log 2>&1 || ok=0; \
	    args="$$args +frame$$index=$$1 +iterations$$index=$$2 +banks$$index=$$banks"; \
	    index=$$((index + 1)); \
	  done; \
	  (cd $(ROOT) && timeout 300 $(BUILD)/frame_$$depth/sim $$args) >> $$log 2>&1; \
	  if [ $$ok -eq 1 ] && grep -q '^BENCH PASS' $$log && ! grep -q -e 'BENCH FAIL' -e 'Assertion failed' -e '%Error' $$log; then \
	    echo "PASS frames_d$$depth" | tee -a $(BUILD)/results/frame; \
	  else \
	    echo "FAIL frames_d$$depth (see $$log)" | tee -a $(BUILD)/results/frame; \
	  fi; \
	done

clean:
	rm -rf $(BUILD)/engine $(BUILD)/frame_* $(BUILD)/vectors $(BUILD)/results
