ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/periph
RTL ?= $(ROOT)/rtl

VERILATOR ?= verilator
JOBS ?= 4
VERILATOR_FLAGS := --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j $(JOBS)

WRAPPERS := $(RTL)/sync_2ff.sv $(RTL)/reset_sync.sv

channel_capture_FILES := $(WRAPPERS) $(RTL)/async_fifo.sv $(RTL)/channel_capture.sv channel_memory_model.sv tb_channel_capture.sv
channel_capture_RUNS := +ch_period_ps=34720 +ch_period_ps=34500 +ch_period_ps=35000

output_formatter_FILES := $(WRAPPERS) $(RTL)/output_formatter.sv tb_output_formatter.sv
output_formatter_RUNS := +verilator+seed+1 +verilator+seed+2

spi_csr_FILES := $(WRAPPERS) $(RTL)/spi_target.sv $(RTL)/csr.sv tb_spi_csr.sv
spi_csr_RUNS := +verilator+seed+1 +verilator+seed+2

BENCHES := channel_capture output_formatter spi_csr

.PHONY: all clean $(BENCHES)

all: $(BENCHES)
	@passed=$$(cat $(addprefix $(BUILD)/,$(addsuffix /results,$(BENCHES))) | grep -c PASS); \
	failed=$$(cat $(addprefix $(BUILD)/,$(addsuffix /results,$(BENCHES))) | grep -c FAIL); \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

$(BENCHES): %: $(BUILD)/%/sim
	@rm -f $(BUILD)/$*/results
	@for run in $($*_RUNS); do \
	  log=$(BUILD)/$*/$$(echo $$run | tr -d '+' | tr -c 'a-zA-Z0-9_\n' '_').log; \
	  (cd $(ROOT) && timeout 300 $(BUILD)/$*/sim $$run) > $$log 2>&1; \
	  if grep -q '^BENCH PASS' $$log && ! grep -q -e 'BENCH FAIL' -e 'Assertion failed' -e '%Error' $$log; then \
	    echo "PASS $* $$run" | tee -a $(BUILD)/$*/results; \
	  else \
	    echo "FAIL $* $$run (see $$log)" | tee -a $(BUILD)/$*/results; \
	  fi; \
	done

.SECONDEXPANSION:
$(BUILD)/%/sim: $$($$*_FILES)
	@mkdir -p $(BUILD)/$*
	$(VERILATOR) $(VERILATOR_FLAGS) --top-module tb_$* -Mdir $(BUILD)/$* -o sim $^ > $(BUILD)/$*/build.log 2>&1 || (tail -n 20 $(BUILD)/$*/build.log; exit 1)

clean:
	rm -rf $(BUILD)
