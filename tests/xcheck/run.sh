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
command -v iverilog > /dev/null || fail "iverilog is not installed"
mkdir -p "$out/rtl" || fail "cannot make $out"

# Icarus has no concurrent assertions, so each RTL file is copied without them
files=$(python3 - "$root/design.json" "$rtl" "$out/rtl" <<'PYTHON'
import json, os, re, sys

design, source, target = sys.argv[1:]
names = []
for path in json.load(open(design))["files"]:
    text = open(os.path.join(source, os.path.basename(path))).read()
    while True:
        found = re.search(r"(\w+\s*:\s*)?\bassert\s+property\s*\(", text)
        if not found:
            break
        depth, end = 1, found.end()
        while depth:
            depth += {"(": 1, ")": -1}.get(text[end], 0)
            end += 1
        end = text.index(";", end) + 1
        text = text[:found.start()] + "\n" * text.count("\n", found.start(), end) + text[end:]
    name = os.path.join(target, os.path.basename(path))
    open(name, "w").write(text)
    names.append(name)
print(" ".join(names))
PYTHON
) || fail "cannot read the RTL that design.json names"

iverilog -g2012 -gno-assertions -DFUNCTIONAL -o "$out/xcheck.vvp" -s pyr_xcheck_tb $files \
  "$cells/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$cells/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  "$cells/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
  "$cells/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$root/tests/xcheck/pyr_xcheck_tb.sv" > "$out/build.log" 2>&1 \
  || fail "Icarus does not build the design, see build/bench/xcheck/build.log: $(grep -v 'sorry: ifnone' "$out/build.log" | head -1)"

timeout 900 vvp -n "$out/xcheck.vvp" > "$out/xcheck.log" 2>&1 || fail "the simulation crashed or timed out, see build/bench/xcheck/xcheck.log"
grep "XCHECK FAIL" "$out/xcheck.log" && exit 1
last=$(grep "XCHECK" "$out/xcheck.log" | tail -1)
case "$last" in
  "XCHECK PASS"*) echo "$last" ;;
  *) fail "no verdict, see build/bench/xcheck/xcheck.log" ;;
esac
