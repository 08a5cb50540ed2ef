#!/bin/bash
# Builds and runs the unit benches; exits non-zero unless every one prints PASS.
set -euo pipefail
root="$(cd "$(dirname "$0")/../.." && pwd)"
out="$root/build/unit"
sram="${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
mkdir -p "$out"

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 +define+FUNCTIONAL \
  --top-module tb_sched -Mdir "$out/sched" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$root/rtl/common/xpic_sync.sv" "$root/rtl/common/xpic_sram_256x32.sv" \
  "$root/rtl/top/xpic_dwell_sched.sv" "$root/tests/unit/xpic_dwell_sched_tb.sv" > "$out/sched.build.log" 2>&1 \
  || { tail -20 "$out/sched.build.log"; exit 1; }

"$out/sched/Vtb_sched" > "$out/sched.log" 2>&1 || true
grep -E "^(PASS|FAIL)" "$out/sched.log" || echo "FAIL: no verdict from the scheduler bench"
grep -q "^PASS" "$out/sched.log"
