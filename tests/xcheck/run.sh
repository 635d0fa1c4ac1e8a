#!/bin/sh
# Four-state reset check of pyr_top under Icarus: exits 1 on an unknown control output, 2 when it cannot run
#
#   tests/xcheck/run.sh                          the RTL that design.json names
#   XCHECK_RTL=DIR tests/xcheck/run.sh           the same file names taken from DIR instead of rtl/
#   XCHECK_NETLIST=FILE tests/xcheck/run.sh      a gate-level netlist of pyr_top instead of the RTL
#   XCHECK_OUT=DIR                               build folder, build/bench/xcheck by default
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${XCHECK_OUT:-$root/build/bench/xcheck}
cells=${PDK_ROOT:-}/ihp-sg13g2/libs.ref
netlist=${XCHECK_NETLIST:-}

cannot_run() {
  echo "XCHECK FAIL cannot run: $*"
  exit 2
}

[ -d "$cells" ] || cannot_run "no IHP SG13G2 kit under PDK_ROOT"
command -v iverilog > /dev/null || cannot_run "iverilog is not installed"
mkdir -p "$out" || cannot_run "$out is not writable"

if [ -n "$netlist" ]; then
  [ -s "$netlist" ] || cannot_run "no netlist $netlist"
  design=$netlist
else
  rtl=$(cd "${XCHECK_RTL:-$root/rtl}" 2> /dev/null && pwd)
  [ -n "$rtl" ] || cannot_run "no RTL folder ${XCHECK_RTL:-rtl}"
  command -v yosys > /dev/null || cannot_run "yosys is not installed"
  files=$(python3 -c "import json, sys; print(' '.join('$rtl/' + name.split('/')[-1] for name in json.load(sys.stdin)['files']))" \
    < "$root/design.json") || cannot_run "cannot read the file list of design.json"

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
    || cannot_run "Yosys does not read the RTL, see $out/yosys.log: $(grep -m 1 -i error "$out/yosys.log")"
  design=$out/pyr_top.v
fi

# The kit's flop and latch models change Q in the same time step as their clock, and their specify
# delays are all zero. Behind a zero-delay clock tree a flop at the end of a longer buffer chain
# could then take the new Q of the flop that feeds it, so a copy of the models gives every Q 50 ps.
models=$out/sg13g2_stdcell_q_delay.v
sed 's/^\([[:space:]]*\)buf (Q, int_fwire_IQ);/\1buf #0.05 (Q, int_fwire_IQ);/' \
  "$cells/sg13g2_stdcell/verilog/sg13g2_stdcell.v" > "$models" || cannot_run "$models is not writable"
grep -q 'buf #0.05 (Q, int_fwire_IQ);' "$models" || cannot_run "no flop output found in the kit's cell models"

iverilog -g2012 -DFUNCTIONAL -o "$out/xcheck.vvp" -s pyr_xcheck_tb "$design" \
  "$models" "$cells/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  "$cells/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
  "$cells/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$root/tests/xcheck/pyr_xcheck_tb.sv" > "$out/build.log" 2>&1 \
  || cannot_run "Icarus does not build the design, see $out/build.log: $(grep -v 'sorry: ifnone' "$out/build.log" | head -1)"

timeout --foreground 900 vvp -n "$out/xcheck.vvp" > "$out/xcheck.log" 2>&1
status=$?
grep "XCHECK FAIL" "$out/xcheck.log" && exit 1
[ $status -eq 0 ] || cannot_run "the simulation crashed or timed out, see $out/xcheck.log"
last=$(grep "XCHECK" "$out/xcheck.log" | tail -1)
case "$last" in
  "XCHECK PASS"*) echo "$last" ;;
  *) cannot_run "no verdict, see $out/xcheck.log" ;;
esac
