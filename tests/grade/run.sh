#!/bin/sh
# Row arbiter of the grade against stepping A's at one, two and three lanes: exits 1 when the proof fails, 2 when it cannot run
#
#   tests/grade/run.sh                           grade/arbiter_room.patch alone on a copy of rtl/ and tb/
#   GRADE_OUT=DIR                                build folder, build/grade/arbiter_equiv by default
#   GRADE_PATCH=FILE                             patch to check instead, for a changed copy
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/grade
out=${GRADE_OUT:-$root/build/grade/arbiter_equiv}
patch_file=${GRADE_PATCH:-$root/grade/arbiter_room.patch}

cannot_run() {
  echo "GRADE FAIL cannot run: $*"
  exit 2
}

for tool in yosys patch timeout; do
  command -v $tool > /dev/null || cannot_run "$tool is not installed"
done
[ -s "$here/arbiter_equiv.ys" ] || cannot_run "no $here/arbiter_equiv.ys"
[ -s "$patch_file" ] || cannot_run "no patch $patch_file"
patch_file=$(cd "$(dirname "$patch_file")" && pwd)/$(basename "$patch_file")
mkdir -p "$out" || cannot_run "$out is not writable"
out=$(cd "$out" && pwd)

# Stepping A's sources as gold, the patched copy as gate
rm -rf "$out/gold" "$out/gate"
mkdir -p "$out/gold" "$out/gate" || cannot_run "$out is not writable"
cp -r "$root/rtl" "$root/tb" "$out/gold/" || cannot_run "cannot copy rtl/ and tb/"
cp -r "$root/rtl" "$root/tb" "$out/gate/" || cannot_run "cannot copy rtl/ and tb/"
patch -d "$out/gate" -p1 --fuzz=0 --no-backup-if-mismatch -i "$patch_file" > "$out/patch.log" 2>&1 \
  || cannot_run "$(basename "$patch_file") does not apply, see $out/patch.log"
if cmp -s "$out/gold/rtl/pyr_row_arbiter.sv" "$out/gate/rtl/pyr_row_arbiter.sv"; then
  cannot_run "$(basename "$patch_file") leaves the row arbiter as it is"
fi

failed=0
for lanes in 1 2 3; do
  work=$out/lanes_$lanes
  rm -rf "$work"
  mkdir -p "$work" || cannot_run "$work is not writable"
  ln -s ../gold "$work/gold"
  ln -s ../gate "$work/gate"
  echo "-G LANES=$lanes" > "$work/lanes.f"
  log=$work/equiv.log
  (cd "$work" && timeout 1800 yosys -q -l equiv.log -s "$here/arbiter_equiv.ys") > /dev/null 2>&1
  status=$?

  # Both sides must hold the same register bits under the same names
  for side in gold gate; do
    [ -s "$work/${side}_registers.txt" ] || cannot_run "LANES $lanes: no register list of $side, see $log"
    sed "s,^$side/,," "$work/${side}_registers.txt" | sort > "$work/${side}_registers.sorted"
  done
  bits=$(wc -l < "$work/gold_registers.sorted")
  if ! cmp -s "$work/gold_registers.sorted" "$work/gate_registers.sorted"; then
    echo "GRADE FAIL LANES $lanes: the register bits differ"
    diff "$work/gold_registers.sorted" "$work/gate_registers.sorted" | head -12
    failed=1
    continue
  fi

  if [ $status -eq 0 ] && grep -q "SAT proof finished - no model found: SUCCESS" "$log"; then
    echo "GRADE PASS LANES $lanes: $bits register bits matched, every next state, reset value, clock and output equal"
  elif grep -q "SAT proof finished - model found: FAIL" "$log"; then
    echo "GRADE FAIL LANES $lanes: the designs differ, see the counterexample in $log"
    awk '/model found: FAIL/ { model = 1 }
      model && $1 ~ /^\\gold_/ { gold[substr($1, 7)] = $NF }
      model && $1 ~ /^\\gate_/ { gate[substr($1, 7)] = $NF }
      END { for (name in gold) if (name in gate && gold[name] != gate[name]) print "  " name ": A " gold[name] ", grade " gate[name] }' \
      "$log" | sort | head -12
    failed=1
  else
    cannot_run "LANES $lanes: no proof (yosys exit $status), see $log"
  fi
done

[ $failed -eq 0 ] || exit 1
exit 0
