#!/bin/bash
# Trial of the detailed-route continuation on a small design: the trial
# configuration is routed by the stock flow with a snapshot after every
# iteration; the router is then continued from the snapshot of iteration
# 0 and from that of iteration 1 (each must write its database, report
# each iteration it ran, and have drt::check_drc agree with the router),
# and from the snapshot of iteration 2, whose next iteration repairs only at
# violation markers, which must be refused.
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
echo "PASS  continue-route trial: stock route ran $stock iterations; continued from iterations 0 and 1 to written databases, checked clean; continuation from iteration 2 refused"
