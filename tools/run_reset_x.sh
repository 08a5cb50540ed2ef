#!/bin/bash
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1
rtl=${RTL_DIR:-rtl}
bench=${BENCH:-tests/reset_x/xpic_reset_x_tb.sv}
out=${OUT_DIR:-build/reset_x}
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$out"

# SOURCES
{
  echo "+define+FUNCTIONAL"
  echo "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  echo "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  echo "tb/models/sg13g2_slgcp_1.v"
  ls "$rtl"/common/*.sv "$rtl"/beam/*.sv "$rtl"/top/*.sv
  echo "$bench"
} > "$out/files.f"

# RUN
# Registers start unknown, which is Poppy's default, so no initial-value option is given.
start=$(date +%s.%N)
timeout 600 poppy sim -f "$out/files.f" --top xpic_reset_x_tb --timescale 1ns/1ps --seed 1 > "$out/sim.log" 2>&1
status=$?
end=$(date +%s.%N)

verdict=$(grep -E '^RESET-X (PASS|FAIL)' "$out/sim.log" | tail -n 1)
grep -i -E 'error' "$out/sim.log" | head -40
if [ $status -ne 0 ] || [[ "$verdict" != "RESET-X PASS"* ]]; then
  echo "${verdict:-RESET-X FAIL: no verdict, simulator exit $status (see $out/sim.log)}"
  printf 'reset-x check: FAIL in %.1f s\n' "$(echo "$end - $start" | bc)"
  exit 1
fi
echo "$verdict"
printf 'reset-x check: PASS in %.1f s\n' "$(echo "$end - $start" | bc)"
