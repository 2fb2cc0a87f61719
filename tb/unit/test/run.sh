#!/usr/bin/env bash
set -u

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
OUT=${BUILD:-$ROOT/build/test}
TB=$ROOT/tb/unit/test
RTL=${RTL:-$ROOT/rtl}
JOBS=${JOBS:-4}
ONLY=${1:-all}

if [ -z "${PDK_ROOT:-}" ] || [ ! -d "$PDK_ROOT/ihp-sg13g2" ]; then
  echo "PDK_ROOT does not point at the IHP SG13G2 kit"
  echo "0 passed, 1 failed"
  exit 1
fi

KIT=$PDK_ROOT/ihp-sg13g2/libs.ref
CELLS="-v $KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v -v $KIT/sg13g2_stdcell/verilog/sg13g2_udp.v"
SRAM=$KIT/sg13g2_sram/verilog
KIT_SRAM="$SRAM/RM_IHPSG13_2P_256x32_c2_bm_bist.v $SRAM/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  $SRAM/RM_IHPSG13_1P_512x64_c2_bm_bist.v $SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
TAP="$RTL/jtag_tap.sv $RTL/bist_request.sv $RTL/tck_clock.sv $RTL/sync_2ff.sv $RTL/reset_sync.sv"
MEMORY="$RTL/mbist_collar.sv $RTL/sram_2p.sv $RTL/sram_1p.sv"
BIST="$TAP $MEMORY $RTL/mbist_ctrl.sv"
VERILATOR="verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -j $JOBS -I$TB"

mkdir -p "$OUT"
passed=0
failed=0

build() {
  local name=$1
  shift
  if ! "$@" > "$OUT/$name.build.log" 2>&1; then
    echo "BUILD FAILED $name, see $OUT/$name.build.log"
    failed=$((failed + 1))
    return 1
  fi
}

# Bench groups: tap, sram, bist, or all of them
selected() {
  [ "$ONLY" = all ] || [ "$ONLY" = "$1" ]
}

# A run passes when it exits 0 and prints its own pass line.
run() {
  local name=$1
  shift
  "$@" > "$OUT/$name.log" 2>&1
  local status=$?
  if [ $status -eq 0 ] && grep -q ": 1 passed, 0 failed" "$OUT/$name.log"; then
    echo "PASS $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name, see $OUT/$name.log"
    grep -m 3 -E "^ERROR|%Error" "$OUT/$name.log" | sed 's/^/  /'
    failed=$((failed + 1))
  fi
}

# A run that must stop on an RTL assertion.
run_expect_assertion() {
  local name=$1
  shift
  "$@" > "$OUT/$name.log" 2>&1
  local status=$?
  if [ $status -ne 0 ] && grep -q "Assertion failed" "$OUT/$name.log"; then
    echo "PASS $name (assertion fired)"
    passed=$((passed + 1))
  else
    echo "FAIL $name, no assertion, see $OUT/$name.log"
    failed=$((failed + 1))
  fi
}

# TAP, two-state with assertions and four-state with the TDO pad
if selected tap && build tap $VERILATOR -Mdir "$OUT/tap" --top-module tb_jtag_tap "$TB/tb_jtag_tap.sv" $TAP $CELLS; then
  run tap "$OUT/tap/Vtb_jtag_tap"
fi
if selected tap && build tap_four_state iverilog -g2012 -gsupported-assertions -DFOUR_STATE -I"$TB" -o "$OUT/tap_four_state.vvp" \
    "$TB/tb_jtag_tap.sv" $TAP -l "$KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
    -l "$KIT/sg13g2_stdcell/verilog/sg13g2_udp.v" -l "$KIT/sg13g2_io/verilog/sg13g2_io.v"; then
  run tap_four_state vvp -n "$OUT/tap_four_state.vvp"
fi

# Wrapper functional ports
if selected sram && build sram $VERILATOR -Mdir "$OUT/sram" --top-module tb_sram "$TB/tb_sram.sv" "$TB/sram_models.sv" $MEMORY; then
  run sram "$OUT/sram/Vtb_sram" +test=functional
  run_expect_assertion sram_collision "$OUT/sram/Vtb_sram" +test=collision
fi

# BIST on the kit's behavioural macros
if selected bist && build bist_kit $VERILATOR -Mdir "$OUT/bist_kit" +define+FUNCTIONAL --top-module tb_bist "$TB/tb_bist.sv" $BIST $KIT_SRAM $CELLS; then
  run bist_kit_pass "$OUT/bist_kit/Vtb_bist" +test=pass
  run bist_kit_hold "$OUT/bist_kit/Vtb_bist" +test=hold
fi

# The same runs four-state, for unknowns after reset and at the hold
if selected bist && build bist_kit_four_state iverilog -g2012 -gsupported-assertions -DFUNCTIONAL -I"$TB" -o "$OUT/bist_kit_four_state.vvp" \
    -s tb_bist "$TB/tb_bist.sv" $BIST $KIT_SRAM -l "$KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
    -l "$KIT/sg13g2_stdcell/verilog/sg13g2_udp.v"; then
  run bist_kit_four_state_pass vvp -n "$OUT/bist_kit_four_state.vvp" +test=pass
  run bist_kit_four_state_hold vvp -n "$OUT/bist_kit_four_state.vvp" +test=hold
fi

# BIST on the testbench macros, with faults and resets
if selected bist && build bist_model $VERILATOR -Mdir "$OUT/bist_model" --top-module tb_bist "$TB/tb_bist.sv" "$TB/sram_models.sv" $BIST $CELLS; then
  SIM=$OUT/bist_model/Vtb_bist
  run bist_pass $SIM +test=pass
  run bist_hold $SIM +test=hold
  run bist_hold_fault_ch0 $SIM +test=hold +stuck=u_ch0 +stuck_word=5 +stuck_bit=40 +stuck_value=0 +expect_fail=0100
  run bist_fault_ex2 $SIM +test=fault +stuck=u_ex2 +stuck_word=300 +stuck_bit=17 +stuck_value=1 +expect_fail=0040
  run bist_fault_sv1 $SIM +test=fault +stuck=u_sv1 +stuck_word=255 +stuck_bit=0 +stuck_value=0 +expect_fail=0002
  run bist_fault_ch1 $SIM +test=fault +stuck=u_ch1 +stuck_word=0 +stuck_bit=63 +stuck_value=1 +expect_fail=0200
  run bist_fault_ex3_port_b $SIM +test=fault +stuck=u_ex3 +stuck_word=511 +stuck_bit=5 +stuck_value=0 +stuck_port=b +expect_fail=0080
  run bist_start_in_reset $SIM +test=start_in_reset
  run bist_refused $SIM +test=refused
  run bist_abort $SIM +test=abort
  run bist_reset_sweep $SIM +test=reset_sweep
  run bist_rst_run $SIM +test=rst_run
  run bist_trst_run $SIM +test=trst_run
  run bist_trst_request $SIM +test=trst_request
fi

grep -h "BIST run:" "$OUT/bist_kit_pass.log" 2>/dev/null
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
