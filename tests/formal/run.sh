#!/bin/sh
# Proofs on the RTL: exits 1 when a task has a counterexample, 2 when a task does not finish or cannot run
#
#   tests/formal/run.sh                          every task: row_middle, counters, writer and done_after_grants
#   FORMAL_OUT=DIR                               build folder, build/formal by default
#   FORMAL_SBY="FILE ..."                        task files to run instead, for one task or a changed copy
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/formal
out=${FORMAL_OUT:-$root/build/formal}
tasks=${FORMAL_SBY:-"$here/row_middle.sby $here/counters.sby $here/writer.sby $here/done_after_grants.sby"}

cannot_run() {
  echo "FORMAL FAIL cannot run: $*"
  exit 2
}

command -v sby > /dev/null || cannot_run "sby is not installed"
command -v z3 > /dev/null || cannot_run "z3 is not installed"
command -v yices-smt2 > /dev/null || cannot_run "yices-smt2 is not installed"
for task in $tasks; do
  [ -f "$task" ] || cannot_run "no task file $task"
done
mkdir -p "$out" || cannot_run "$out is not writable"
out=$(cd "$out" && pwd)

# k-induction, two steps to a clk_core cycle, on z3 except for done_after_grants, which runs on
# Yices (see its task file). sby takes the task's file paths from the folder it runs in, so each
# task runs in its own folder.
counterexample=0
undecided=0
for task in $tasks; do
  name=$(basename "$task" .sby)
  log=$out/$name.log
  started=$(date +%s)
  (cd "$(dirname "$task")" && timeout 3600 sby -f -d "$out/$name" "$(basename "$task")") > "$log" 2>&1
  status=$?
  seconds=$(($(date +%s) - started))
  verdict=$(grep -o "DONE ([A-Z]*" "$log" | tail -1)
  failed=$(grep -m 1 -o "failed assertion .*" "$log" || grep -m 1 -o "Assert failed .*" "$log")

  case "$verdict" in
    "DONE (PASS")
      echo "FORMAL PASS $name: proved by induction in $seconds s" ;;
    "DONE (FAIL")
      echo "FORMAL FAIL $name: $failed"
      counterexample=1 ;;
    "DONE (UNKNOWN")
      # The induction step failed in a state that the base case did not reach within its depth
      echo "FORMAL FAIL $name: undecided, induction step fails${failed:+: $failed}, see $log"
      undecided=1 ;;
    *)
      echo "FORMAL FAIL $name: no proof (sby exit $status${verdict:+, $verdict}), see $log"
      undecided=1 ;;
  esac
done

[ $counterexample -eq 0 ] || exit 1
[ $undecided -eq 0 ] || exit 2
exit 0
