include = "signoff/navelwort.limits.toml"
design = "design.json"

[files]
synth = "build/navelwort/1_synth.v"
odb = "build/navelwort/6_final.odb"
gds = "build/navelwort/6_final.gds"

# PAD VIEWS
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/sram_fault/RM_IHPSG13_2P_256x32_c2_bm_bist.sv", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/sram_fault/RM_IHPSG13_2P_512x32_c2_bm_bist.sv", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/sram_fault/RM_IHPSG13_1P_512x64_c2_bm_bist.sv", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

# OUTPUT PADS
[[timing.macro_pin]]
name = ["u_pad_out_clk/pad", "u_pad_out_data_*/pad", "u_pad_out_valid/pad", "u_pad_out_last/pad", "u_pad_out_crc_ok/pad",
        "u_pad_spi_miso/pad", "u_pad_irq/pad", "u_pad_tdo/pad", "u_pad_scan_out_*/pad"]
reason = "the 10 pF board load lies above the 16 mA pad's Liberty capacitance limit (2.1 to 2.2 pF at the slow corner) and inside its delay tables, which reach 15 pF"

# ASYNCHRONOUS INPUTS
[[crossing]]
scheme = "synchroniser"
from = ["spi_sclk", "spi_cs_n", "spi_mosi"]
reason = "SPI pins sampled in clk through two-stage synchronizers"

# CHANNEL INPUT
# The pins are registered in ch_clk and cross to clk through the symbol FIFO.
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_capture.u_symbol_fifo.wr_gray*", "u_core.u_capture.u_symbol_fifo.rd_gray*"]
reason = "Gray-coded FIFO pointers, each bit through its own two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_capture.u_symbol_fifo.storage*"]
reason = "FIFO words, read only behind the synchronized write pointer"

# BIST HANDSHAKE
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_tap.u_request.bist_req*", "u_core.u_mbist.bist_ack*"]
reason = "four-phase request and acknowledge between tck and clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_mbist.bist_running*"]
reason = "BIST running flag, the one bit of the result synchronized into tck, which qualifies the rest of the result word"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_mbist.result*"]
reason = "BIST result word, loaded into tck as a whole only while the synchronized running flag is low and no request is in flight; the clk side changes it only while running is high or while it answers a request"

# RESETS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "core reset, asserted asynchronously and released through a synchronizer in each of clk, ch_clk and tck"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "test_mode bypasses the reset synchronizers so that the tester drives every reset pin directly"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "TAP reset as IEEE 1149.1 has it, released while TMS is held high so that no TAP register changes at the release"

# SCAN
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another; transparent while the launching clock is low"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis, and the scan ports are tied off in the RTL until then"

# POWER
# Decoding is the heavier of the two power workloads, and its window runs
# from the start of the first inner pass to the end of the last outer pass of
# the workload's second frame.
[power]
workload = "test=workload"
from_ns = "decode_start_ns"
to_ns = "decode_end_ns"

# FAULTS
[[fault]]
name = "crc_polynomial_bit"
patch = "tests/faults/crc_polynomial_bit.patch"
fails = "bench"

[[fault]]
name = "collar_compare_stuck"
patch = "tests/faults/collar_compare_stuck.patch"
fails = "bench"

# Verilator starts the divider at 0, so the bench cannot see a lost reset.
# The four-state X check of the RTL can.
[[fault]]
name = "divider_reset_dropped"
patch = "tests/faults/divider_reset_dropped.patch"
command = "python3 checks/xcheck/run.py --build faults_work/xcheck"
says = "out_clk unknown"

[[fault]]
name = "scan_chain_cut"
build = "python3 tests/faults/break_chain.py build/navelwort/6_final.v build/navelwort/6_final.v"
command = "python3 checks/scan_shift/run.py build/navelwort/6_final.v --build faults_work/scan_shift"
says = "SCAN SHIFT FAIL"
needs = ["build/navelwort/6_final.v"]

# A zero-delay shift passes without the latch, so the chain trace judges it.
[[fault]]
name = "lockup_latch_removed"
build = "python3 tests/faults/drop_lockup.py build/navelwort/6_final.v build/navelwort/6_final.v"
command = "python3 checks/scan_chains.py build/navelwort/6_final.v"
says = "with 0 latches"
needs = ["build/navelwort/6_final.v"]

# The changes of releases 1.1 and 1.2 and silicon revision 3, each taken
# back on the tree, once for each bench run that must see it.
[[fault]]
name = "tck_refusal_reverted"
patch = "tests/faults/tck_refusal_reverted.patch"
fails = "bench:run/test=bist_busy"

[[fault]]
name = "revision_reverted_tap"
patch = "tests/faults/revision_reverted.patch"
fails = "bench:run/test=tap"

[[fault]]
name = "revision_reverted_spi"
patch = "tests/faults/revision_reverted.patch"
fails = "bench:run/test=spi"

# The chip never presents a functional request in a run's entry or exit, so
# only the BIST unit bench, which does, can see the collar's hold go.
[[fault]]
name = "collar_hold_dropped"
patch = "tests/faults/collar_hold_dropped.patch"
command = "env BUILD=faults_work/unit_test JOBS=2 tb/unit/test/run.sh bist"
says = "inside the hold"

# Checks added to the bench for release 2.0, each with the fault it must catch
[[fault]]
name = "bist_status_refusal_dropped"
patch = "tests/faults/bist_status_refusal_dropped.patch"
fails = "bench:run/test=bist_busy"

[[fault]]
name = "bist_accept_ignores_traffic"
patch = "tests/faults/bist_accept_ignores_traffic.patch"
fails = "bench:run/test=bist_busy"

[[fault]]
name = "bist_accept_ignores_enable"
patch = "tests/faults/bist_accept_ignores_enable.patch"
fails = "bench:run/test=bist_busy"

# Without the reset BIST_EN falls a few cycles after the release, inside the
# collars' hold of the enables, so only the macro pins show the fault.
[[fault]]
name = "collar_enable_reset_dropped"
patch = "tests/faults/collar_enable_reset_dropped.patch"
fails = "bench:run/test=resets"

[[fault]]
name = "decode_count_short"
patch = "tests/faults/decode_count_short.patch"
fails = "bench:run/test=workload"

[[fault]]
name = "ctrl_write_alias"
patch = "tests/faults/ctrl_write_alias.patch"
fails = "bench:run/test=spi"
