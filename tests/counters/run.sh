#!/bin/sh
# Counter ends of FRAME_COUNT and STALL_COUNT on the RTL: exits 1 when the run fails, 2 when it cannot run
#
#   tests/counters/run.sh                        the RTL that design.json names
#   COUNTERS_OUT=DIR                             build folder, build/bench/counters by default
#   COUNTERS_JOBS=N                              Verilator build jobs, 4 by default
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${COUNTERS_OUT:-$root/build/bench/counters}
jobs=${COUNTERS_JOBS:-4}
refs=${PDK_ROOT:-}/ihp-sg13g2/libs.ref

cannot_run() {
  echo "COUNTERS FAIL cannot run: $*"
  exit 2
}

[ -d "$refs" ] || cannot_run "no IHP SG13G2 kit under PDK_ROOT"
command -v verilator > /dev/null || cannot_run "verilator is not installed"
command -v yosys > /dev/null || cannot_run "yosys is not installed"
mkdir -p "$out" || cannot_run "$out is not writable"
cd "$root" || cannot_run "no project root"
files=$(python3 -c "import json, sys; print(' '.join(json.load(sys.stdin)['files']))" < design.json) \
  || cannot_run "cannot read the file list of design.json"

# Kit cells that the RTL instantiates, from the typical Liberty; the clock gates come from the scan check's
# own models, because read_liberty leaves them out
yosys -q -p "read_liberty -ignore_miss_func $refs/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib;
  write_verilog -noattr $out/cells.v" > "$out/cells.log" 2>&1 || cannot_run "Yosys does not write the cell models"

# The run presets counters inside the design by their RTL names, which no netlist keeps, so it is built
# with its own define and only on the RTL.
verilator --binary --timing --timescale 1ns/1ps -j "$jobs" -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= -DPYR_COUNTER_PRESET --x-initial unique --x-assign unique \
  --top-module pyr_tb --Mdir "$out/obj" -o bench \
  "$refs/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
  "$refs/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$out/cells.v" scripts/checks/scan_cells.v $files tb/pyr_tb.sv > "$out/build.log" 2>&1 \
  || cannot_run "Verilator does not build the bench, see $out/build.log: $(grep -m 1 '%Error' "$out/build.log")"

timeout 300 "$out/obj/bench" +verilator+seed+1 +test=counters +period_ns=8.333 > "$out/run.log" 2>&1
status=$?
if grep -q "BENCH FAIL" "$out/run.log" || grep -q "%Error" "$out/run.log"; then
  echo "COUNTERS FAIL $(grep -m 1 "BENCH FAIL\|%Error" "$out/run.log")"
  exit 1
fi
[ $status -eq 0 ] || cannot_run "the run crashed or timed out, see $out/run.log"
[ "$(grep -v '^- ' "$out/run.log" | tail -1)" = "BENCH PASS" ] || cannot_run "no verdict, see $out/run.log"
echo "COUNTERS PASS $(grep '^Run counters' "$out/run.log")"
