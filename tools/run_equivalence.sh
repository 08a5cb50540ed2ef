#!/bin/bash
# Proves the last netlist of the flow at each level equal to its RTL with eqcheck.
set -uo pipefail
cd "$(dirname "$0")/.."

levels=${LEVELS:-xpic_beam xpic_top}
stage=${NETLIST_STAGE:-final}
out=${OUT_DIR:-build/eqcheck}
rtl=${RTL_DIR:-rtl}
wall=${EQ_WALL_S:-1200}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
libs="$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
$kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
$kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib"

status=0
for level in $levels; do
  case $level in
    xpic_beam)
      sources="$(ls "$rtl"/common/*.sv "$rtl"/beam/*.sv | sort)"
      boxes=""
      clocks="'core_clk', 'fb_clk'" ;;
    xpic_top)
      sources="$(ls "$rtl"/common/*.sv "$rtl"/top/*.sv | sort) $rtl/beam/xpic_beam.sv"
      boxes="--blackbox xpic_beam"
      clocks="'core_clk', 'cfg_clk', 'fb_clk0', 'fb_clk1', 'fb_clk2', 'fb_clk3'" ;;
    *) echo "EQCHECK FAIL $level: unknown level"; status=1; continue ;;
  esac
  netlist=${NETLIST:-build/$level/$stage.v}
  if [ ! -f "$netlist" ]; then
    echo "EQCHECK FAIL $level: missing $netlist"
    status=1
    continue
  fi

  # The checker refuses inputs in its working folder and paths through a
  # symbolic link, so it runs in the real folder with its inputs one below.
  mkdir -p "$out/$level"
  dir=$(cd "$out/$level" && pwd -P)
  rm -rf "$dir/in" "$dir/report.json" "$dir/eqcheck.log"
  mkdir -p "$dir/in"

  # REFERENCE
  # The chains' outputs are tied low in the RTL and stitched in the layout,
  # so they leave both designs, and scan_en is held low.
  if ! gatesyn ref --top "$level" $boxes $(for lib in $libs; do echo --lib "$lib"; done) \
      --remove-port scan_out -o "$dir/in/reference.v" --findings "$dir/in/findings.txt" $sources \
      > "$dir/reference.log" 2>&1; then
    echo "EQCHECK FAIL $level: reference not written (see $dir/reference.log)"
    status=1
    continue
  fi

  # NETLIST WITHOUT THE CHAIN OUTPUTS
  if ! python3 - "$netlist" "$dir/in/netlist.v" <<'EOF'
import re
import sys
text = open(sys.argv[1]).read()
head, separator, body = text.partition(");")
ports = re.subn(r",\s*\n\s*scan_out\b", "", head, count=1)
declaration = re.subn(r"^ output (\[[0-9]+:0\]) scan_out;", r" wire \1 scan_out;", body, count=1, flags=re.M)
if not separator or ports[1] != 1 or declaration[1] != 1:
    sys.exit("scan_out not found in the port list and declarations")
open(sys.argv[2], "w").write(ports[0] + separator + declaration[0])
EOF
  then
    echo "EQCHECK FAIL $level: netlist copy not written"
    status=1
    continue
  fi

  # JOB
  # Registers may be paired freely and the designs must agree after a few
  # clock ticks. Several clocks need control_rule off, so glitches and
  # crossings are left to timing and the crossing checks.
  {
    echo "input_paths:"
    echo "  - ['in/reference.v', 'in/reference.v.boxes']"
    echo "  - ['in/netlist.v', 'in/reference.v.boxes']"
    echo "verilog_design1_top: '$level'"
    echo "verilog_design2_top: '$level'"
    echo "liberty_files: [$(echo $libs | sed "s/\([^ ]*\)/'\1'/g; s/ /, /g")]"
    echo "mode: settled"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: [$clocks]"
    echo "constants: {scan_en: 0}"
    echo "control_rule: off"
    echo "budget_wall_s: $wall"
    echo "threads: 4"
    echo "report_json: 'report.json'"
    echo "log_file: 'eqcheck.log'"
  } > "$dir/job.yaml"

  (cd "$dir" && eqcheck --config job.yaml > run.log 2>&1)
  code=$?
  verdict=$(grep -o 'Verdict: .*' "$dir/run.log" | tail -1)
  if [ $code -eq 0 ]; then
    echo "EQCHECK PASS $level: $netlist, ${verdict:-no verdict line}"
  else
    echo "EQCHECK FAIL $level: exit $code, ${verdict:-no verdict line} ($dir/run.log)"
    status=1
  fi
done
exit $status
