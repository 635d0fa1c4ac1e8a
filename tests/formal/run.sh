#!/bin/sh
# Proof that no row of pyr_row_arbiter meets the top limit's branch with middle source row 4:
# exits 1 on a counterexample, 2 when the proof does not finish or cannot run
#
#   tests/formal/run.sh                          the arbiter in rtl/
#   FORMAL_OUT=DIR                               build folder, build/formal by default
#   FORMAL_SBY=FILE                              another task file, for a proof on a changed copy
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${FORMAL_OUT:-$root/build/formal}
task=${FORMAL_SBY:-$root/tests/formal/row_middle.sby}

cannot_run() {
  echo "FORMAL FAIL cannot run: $*"
  exit 2
}

command -v sby > /dev/null || cannot_run "sby is not installed"
command -v z3 > /dev/null || cannot_run "z3 is not installed"
[ -f "$task" ] || cannot_run "no task file $task"
mkdir -p "$out" || cannot_run "$out is not writable"
out=$(cd "$out" && pwd)

# k-induction on z3 over 8 steps, which is 4 clk_core cycles. sby takes the task's file paths from
# the folder it runs in, so it runs in the task's own folder.
(cd "$(dirname "$task")" && timeout 3600 sby -f -d "$out/row_middle" "$(basename "$task")") > "$out/row_middle.log" 2>&1
status=$?
verdict=$(grep -o "DONE ([A-Z]*" "$out/row_middle.log" | tail -1)
case "$verdict" in
  "DONE (PASS") echo "FORMAL PASS row_middle: proved by induction" ;;
  "DONE (FAIL")
    echo "FORMAL FAIL row_middle: $(grep -m 1 "failed assertion\|Assert failed" "$out/row_middle.log")"
    exit 1 ;;
  *) cannot_run "no proof (sby exit $status${verdict:+, $verdict}), see $out/row_middle.log" ;;
esac
