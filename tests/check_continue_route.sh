#!/bin/bash
# Trial of the detailed-route continuation on a small design: the trial
# configuration is routed by the stock flow with a snapshot after every
# iteration; the router is then continued from the snapshot of iteration
# 0 and from that of iteration 1 (each must write its database, report
# each iteration it ran, and have drt::check_drc agree with the router),
# and from the snapshot of iteration 2, whose next iteration repairs only at
# violation markers, which must be refused. The flow's own detailed route
# is then run again on the snapshot of iteration 2 (make
# resume-route-snapshot) and must end with no violation.
# Usage: check_continue_route.sh WORK_DIR
set -uo pipefail
work=$(realpath "$1")
config=$(realpath tests/cases/continue_route/config.mk)
results=$work/results/asap7/gcd/base
logs=$work/logs/asap7/gcd/base
orfs=(make --no-print-directory -j1 --file="${FLOW_HOME:-/opt/orfs/flow}/Makefile" DESIGN_CONFIG="$config" WORK_HOME="$work" NUM_CORES=2)
fail() { echo "FAIL  continue-route trial: $*"; exit 1; }

rm -rf "$work"
mkdir -p "$work"
"${orfs[@]}" route > "$work/flow.log" 2>&1 || fail "the stock flow did not route the trial design (see $work/flow.log)"
for n in 0 1 2; do
  test -f "$results/drt_snapshots/drt_iter$n.odb" || fail "no snapshot of iteration $n: the trial design no longer needs three iterations"
done
stock=$(grep -c 'Start .* optimization iteration' "$logs/5_2_route.log")

for n in 0 1; do
  cp "$results/drt_snapshots/drt_iter$n.odb" "$results/5_2_route_start.odb"
  DRT_SNAPSHOT=$n "${orfs[@]}" run RUN_SCRIPT="$PWD/flow/continue_route.tcl" RUN_LOG_NAME_STEM=continue$n \
    > "$work/continue$n.log" 2>&1 || fail "continuation from iteration $n failed (see $work/continue$n.log)"
  grep -q '^continue_route: iteration count brought to 1 without routing' "$work/continue$n.log" || fail "iteration count not brought to 1"
  grep -q "^continue_route: iteration $((n + 1)) (mode 1), " "$work/continue$n.log" || fail "iteration $((n + 1)) not run"
  grep -q '^continue_route: drt::check_drc found 0 violations, the router reported 0' "$work/continue$n.log" \
    || fail "continuation from iteration $n: the routed design was not checked clean (see $work/continue$n.log)"
  grep -q '^continue_route: database written' "$work/continue$n.log" || fail "no database written"
  grep '^continue_route: ' "$work/continue$n.log"
done

cp "$results/drt_snapshots/drt_iter2.odb" "$results/5_2_route_start.odb"
if DRT_SNAPSHOT=2 "${orfs[@]}" run RUN_SCRIPT="$PWD/flow/continue_route.tcl" RUN_LOG_NAME_STEM=continue2 \
  > "$work/continue2.log" 2>&1; then
  fail "continuation from iteration 2 (next iteration repair-only) was not refused"
fi
grep -q 'repairs only at violation markers' "$work/continue2.log" || fail "continuation from iteration 2 failed for another reason (see $work/continue2.log)"
# The flow's own detailed route run again on the snapshot of iteration 2
# (make resume-route-snapshot): it must find the snapshot's violations in
# its incremental first iterations and end with none and a database
resume=$work/results/asap7/gcd/route_resume
mkdir -p "$resume"
cp "$results/drt_snapshots/drt_iter2.odb" "$resume/5_1_grt.odb"
cp "$results/5_1_grt.sdc" "$resume/"
"${orfs[@]}" FLOW_VARIANT=route_resume do-5_2_route > "$work/resume2.log" 2>&1 \
  || fail "the route resumed from iteration 2 failed (see $work/resume2.log)"
resume_log=$work/logs/asap7/gcd/route_resume/5_2_route.log
counts=$(sed -n 's/.*Number of violations = \([0-9][0-9]*\)\.$/\1/p' "$resume_log")
first=$(echo "$counts" | head -1)
last=$(echo "$counts" | tail -1)
test -n "$first" && test -n "$last" || fail "the resumed route reported no violation count (see $resume_log)"
test "$first" -gt 0 || fail "the resumed route found no violation on the snapshot of iteration 2"
test "$last" -eq 0 || fail "the resumed route ended with $last violations"
test -f "$resume/5_2_route.odb" || fail "the resumed route wrote no database"
echo "PASS  continue-route trial: stock route ran $stock iterations; continued from iterations 0 and 1 to written databases, checked clean; continuation from iteration 2 refused; the stock route resumed on iteration 2's snapshot found $first violations and ended with 0"
