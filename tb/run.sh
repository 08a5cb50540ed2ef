#!/bin/sh
set -u

ROOT=$(cd "$(dirname "$0")/.." && pwd)
BUILD=${TB_BUILD:-$ROOT/build/tb}
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
# a run named test,mute adds the beam mute sequences after its own test
RUNS="workload adapt resets handshake,mute enable,mute lanes pages realign collide elastic_reset_sweep cfg_reset_sweep all_resets"
cd "$ROOT" || exit 1

# start state of every register, memory and unset bench variable
SEED=${2:-1}
case ${1:-zero} in
  zero)   START="+verilator+rand+reset+0" ;;
  ones)   START="+verilator+rand+reset+1" ;;
  random) START="+verilator+rand+reset+2 +verilator+seed+$SEED" ;;
  *)      echo "usage: $0 [zero | ones | random [SEED]]"; exit 2 ;;
esac

# all_resets starts from random values in every mode
RANDOM_START="+verilator+rand+reset+2 +verilator+seed+$SEED"
mkdir -p "$BUILD"

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
  --top-module xpic_model_test -Mdir "$BUILD/model_obj" -o model_test \
  tb/xpic_model_pkg.sv tb/xpic_model_test.sv > "$BUILD/model_build.log" 2>&1 \
  || { echo "model self-test: BUILD FAILED (see $BUILD/model_build.log)"; exit 1; }
"$BUILD/model_obj/model_test" > "$BUILD/model_test.log" 2>&1
echo "model self-test: $(grep -E "^MODEL (PASS|FAIL)" "$BUILD/model_test.log" || echo "no verdict")"

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  --top-module xpic_tb -Mdir "$BUILD/obj" -o xpic_tb --timescale 1ns/1ps \
  +define+FUNCTIONAL \
  "$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$SRAM/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$SRAM/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  tb/models/sg13g2_slgcp_1.v \
  rtl/common/*.sv rtl/beam/*.sv rtl/top/*.sv \
  tb/xpic_model_pkg.sv tb/xpic_tb.sv > "$BUILD/build.log" 2>&1 \
  || { echo "bench: BUILD FAILED (see $BUILD/build.log)"; exit 1; }

status=0
total_start=$(date +%s.%N)
for run in $RUNS; do
  start=$(date +%s.%N)
  test=${run%%,*}
  options=+test=$test
  case $run in *,mute) options="$options +mute" ;; esac
  run_start=$START
  [ "$test" = all_resets ] && run_start=$RANDOM_START
  "$BUILD/obj/xpic_tb" $options $run_start +period_ns=6.45 > "$BUILD/$run.log" 2> "$BUILD/$run.err"
  end=$(date +%s.%N)
  verdict=$(grep -v '^- ' "$BUILD/$run.log" | tail -n 1)
  if [ "$verdict" != "BENCH PASS" ] || grep -q -E 'BENCH FAIL|%Error' "$BUILD/$run.log" "$BUILD/$run.err"; then
    verdict="BENCH FAIL"
    status=1
  fi
  printf '%-20s %-12s %6.2f s\n' "$run" "$verdict" "$(echo "$end - $start" | bc)"
done
total_end=$(date +%s.%N)
printf '%-33s %6.2f s\n' 'all runs' "$(echo "$total_end - $total_start" | bc)"
exit $status
