#!/bin/bash
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1
top_netlist=${TOP_NETLIST:-build/xpic_top/final.v}
beam_netlist=${BEAM_NETLIST:-build/xpic_beam/final.v}
top_log=${TOP_CTS_LOG:-build/xpic_top/5_cts.log}
beam_log=${BEAM_CTS_LOG:-build/xpic_beam/5_cts.log}
bench=${BENCH:-tests/scan/xpic_scan_tb.sv}
out=${OUT_DIR:-build/scan}
levels=${LEVELS:-xpic_beam xpic_top}
limit=${SCAN_TIMEOUT:-600}
cells=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$out"

fail() {
  echo "SCAN FAIL $1: $2"
  status=1
}

# Lines of "index length first last" from the stitching report, which must
# list exactly the wanted chains
chains() {
  local log=$1 wanted=$2 found reported
  if [ ! -f "$log" ]; then
    echo "missing $log"
    return 1
  fi
  found=$(sed -n -E 's/^scan chain ([0-9]+): ([0-9]+) flip-flops from ([^ ]+) to ([^ ]+)$/\1 \2 \3 \4/p' "$log" \
    | tr -d '\\')
  reported=$(echo $(echo "$found" | cut -d' ' -f1 | sort -n))
  if [ "$reported" != "$wanted" ]; then
    echo "$log reports chains ${reported:-none}, expected $wanted"
    return 1
  fi
  echo "$found"
}

status=0
for level in $levels; do
  dir=$out/$level
  mkdir -p "$dir"

  # INPUTS
  case $level in
    xpic_beam) netlists="$beam_netlist"; partition=1; scope=g_beam.dut ;;
    xpic_top)  netlists="$beam_netlist $top_netlist"; partition=0; scope=g_top.dut ;;
    *) fail "$level" "unknown level"; continue ;;
  esac
  missing=""
  for file in $netlists "$bench" "$cells/sg13g2_stdcell.v"; do
    [ -f "$file" ] || missing="$missing $file"
  done
  if [ -n "$missing" ]; then
    fail "$level" "missing$missing"
    continue
  fi

  # EXPECTED CHAINS
  # The top's chains 6b to 6b+5 run through partition b and take the
  # partition's report, with the instance name in front of the ends.
  if ! beam_chains=$(chains "$beam_log" "0 1 2 3 4 5"); then
    fail "$level" "$beam_chains"
    continue
  fi
  if [ "$level" = xpic_beam ]; then
    expected=$(echo "$beam_chains" | sed "s/^/$scope /")
  else
    if ! top_chains=$(chains "$top_log" "24 25 26 27 28"); then
      fail "$level" "$top_chains"
      continue
    fi
    expected=$(for beam in 0 1 2 3; do
      echo "$beam_chains" | while read -r index size first last; do
        echo "$scope.u_beam$beam $((6 * beam + index)) $size $first $last"
      done
    done; echo "$top_chains" | sed "s/^/$scope /")
  fi
  plusargs=""
  : > "$dir/xpic_scan_ends.svh"
  while read -r path index size first last; do
    plusargs="$plusargs +length$index=$size"
    echo "assign head_q[$index] = $path.\\$first .Q;" >> "$dir/xpic_scan_ends.svh"
    echo "assign tail_q[$index] = $path.\\$last .Q;" >> "$dir/xpic_scan_ends.svh"
  done <<< "$expected"

  # SOURCES
  {
    echo "+define+FUNCTIONAL"
    echo "+incdir+$dir"
    echo "$cells/sg13g2_udp.v"
    echo "$cells/sg13g2_stdcell.v"
    echo "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    echo "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
    echo "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
    for file in $netlists; do echo "$file"; done
    echo "$bench"
  } > "$dir/files.f"

  # RUN
  # Registers start unknown, which is Poppy's default. Timing paths and checks
  # are off, so every cell switches in zero time.
  start=$(date +%s.%N)
  timeout "$limit" poppy sim -f "$dir/files.f" --top xpic_scan_tb -G PARTITION=$partition \
    -nospecify --timescale 1ns/1ps --seed 1 $plusargs > "$dir/sim.log" 2>&1
  code=$?
  end=$(date +%s.%N)
  seconds=$(printf '%.1f' "$(echo "$end - $start" | bc)")

  grep -E '^chain [0-9]+:' "$dir/sim.log"
  verdict=$(grep -E '^SCAN (PASS|FAIL)' "$dir/sim.log" | tail -n 1)
  if [ $code -eq 124 ]; then
    fail "$level" "time-out after $limit s (see $dir/sim.log)"
  elif [ $code -ne 0 ] || [[ "$verdict" != "SCAN PASS"* ]]; then
    grep -i -E 'error' "$dir/sim.log" | head -20
    fail "$level" "${verdict#SCAN FAIL: }${verdict:+, }simulator exit $code in $seconds s (see $dir/sim.log)"
  else
    echo "SCAN PASS $level: ${verdict#SCAN PASS: } in $seconds s"
  fi
done
exit $status
