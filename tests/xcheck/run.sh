#!/bin/sh
# Four-state reset check of pyr_top under Icarus: exits non-zero on an unknown control output or when it cannot run
#
#   tests/xcheck/run.sh                 the RTL that design.json names
#   XCHECK_RTL=DIR tests/xcheck/run.sh  the same file names taken from DIR instead of rtl/
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/bench/xcheck
cells=${PDK_ROOT:-}/ihp-sg13g2/libs.ref
rtl=$(cd "${XCHECK_RTL:-$root/rtl}" 2> /dev/null && pwd)

fail() {
  echo "XCHECK FAIL $*"
  exit 1
}

[ -d "$cells" ] || fail "no IHP SG13G2 kit under PDK_ROOT"
[ -n "$rtl" ] || fail "no RTL folder ${XCHECK_RTL:-rtl}"
command -v yosys > /dev/null || fail "yosys is not installed"
command -v iverilog > /dev/null || fail "iverilog is not installed"
mkdir -p "$out" || fail "cannot make $out"

files=$(python3 -c "import json, sys; print(' '.join('$rtl/' + name.split('/')[-1] for name in json.load(sys.stdin)['files']))" \
  < "$root/design.json") || fail "cannot read the file list of design.json"

# Icarus lacks parts of SystemVerilog that the RTL uses (unpacked array arguments, properties),
# so Yosys first writes the RTL out as plain Verilog processes. Kit cells and the SRAM stay
# instances, and simulate on the kit's own models.
yosys -q -l "$out/yosys.log" -p "
  read_liberty -lib $cells/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
  read_liberty -lib $cells/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib
  read_slang --ignore-assertions $files --top pyr_top
  proc
  bwmuxmap
  demuxmap
  opt_clean
  write_verilog -noattr $out/pyr_top.v" > /dev/null 2>&1 \
  || fail "Yosys does not read the RTL, see build/bench/xcheck/yosys.log: $(grep -m 1 -i error "$out/yosys.log")"

iverilog -g2012 -DFUNCTIONAL -o "$out/xcheck.vvp" -s pyr_xcheck_tb "$out/pyr_top.v" \
  "$cells/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$cells/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  "$cells/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
  "$cells/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$root/tests/xcheck/pyr_xcheck_tb.sv" > "$out/build.log" 2>&1 \
  || fail "Icarus does not build the design, see build/bench/xcheck/build.log: $(grep -v 'sorry: ifnone' "$out/build.log" | head -1)"

timeout 900 vvp -n "$out/xcheck.vvp" > "$out/xcheck.log" 2>&1
status=$?
grep "XCHECK FAIL" "$out/xcheck.log" && exit 1
[ $status -eq 0 ] || fail "the simulation crashed or timed out, see build/bench/xcheck/xcheck.log"
last=$(grep "XCHECK" "$out/xcheck.log" | tail -1)
case "$last" in
  "XCHECK PASS"*) echo "$last" ;;
  *) fail "no verdict, see build/bench/xcheck/xcheck.log" ;;
esac
