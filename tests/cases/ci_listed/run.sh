#!/usr/bin/env bash
# Listed misses against signoff/pending
set -u

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$ROOT"
CASES=tests/cases/ci_listed
BUILD=${LISTED_BUILD:-build/ci_listed}
# Rows at the figures of the cases' own inputs, so that the cases do not follow the design's listed misses
PENDING=$CASES/listed
PLATFORM_LEF=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lef
LEF="$PLATFORM_LEF/asap7_tech_1x_201209.lef $PLATFORM_LEF/asap7sc7p5t_28_R_1x_220121a.lef
  $PLATFORM_LEF/asap7sc7p5t_28_L_1x_220121a.lef $PLATFORM_LEF/asap7sc7p5t_28_SL_1x_220121a.lef
  $PLATFORM_LEF/fakeram_256x128.lef $PLATFORM_LEF/fakeram7_64x256.lef tests/cases/layout_checks/dlf_lane.lef"
rm -rf "$BUILD"
mkdir -p "$BUILD/sessions"
failed=0
cases=0

# Stage each timing session as one that ended cleanly
for results in "$CASES"/*.tsv; do
  session="$BUILD/sessions/$(basename "$results" .tsv)"
  cp "$results" "$session.tsv"
  echo 0 > "$session.rc"
  echo "timing: $(basename "$results") from $CASES" > "$session.log"
done
SESSIONS="$BUILD/sessions"

# Run a real check into a log and keep its exit status
# $1 check log name, then the command
run_check() {
  local name=$1
  shift
  echo "ci-listed: running $name"
  "$@" > "$BUILD/$name.log" 2>&1
  echo $? > "$BUILD/$name.status"
}

# Judge a log as CI does, and compare the outcome and one line of it with what the case expects
# $1 case, $2 check, $3 log, $4 exit status of the check, $5 pending file, $6 outcome (pass, listed or fail), $7 pattern
expect() {
  local outcome
  cases=$((cases + 1))
  python3 scripts/listed_miss.py --name "$2" --status "$4" --log "$3" --pending "$5" > "$BUILD/$1.judged" 2>&1
  case $? in
    0) outcome=pass ;;
    3) outcome=listed ;;
    *) outcome=fail ;;
  esac
  if [ "$outcome" = "$6" ] && grep -q -E "$7" "$BUILD/$1.judged"; then
    echo "ci-listed: $1 gave $outcome as expected: $(grep -m1 -E "$7" "$BUILD/$1.judged")"
  else
    tail -n 5 "$3"
    cat "$BUILD/$1.judged"
    echo "ci-listed: $1 gave $outcome, expected $6 with '$7'"
    failed=$((failed + 1))
  fi
}

# Give the exit status that a check log ended with
status_of() {
  cat "$BUILD/$1.status"
}

# Checks that cannot find their input
run_check layers_missing python3 scripts/check_clock_layers.py --level dlf_top --def "$CASES/no_such_top.def" --lef $LEF
expect layers_missing clock-layers-top "$BUILD/layers_missing.log" "$(status_of layers_missing)" "$PENDING" fail \
  'exit status 2 and no verdict line'

run_check slew_make_missing make --no-print-directory clock-slew-top TIMING_DIR="$BUILD/timing" \
  FLAT_TOP_DB="$CASES/no_such_top.odb"
expect slew_make_missing clock-slew-top "$BUILD/slew_make_missing.log" "$(status_of slew_make_missing)" "$PENDING" \
  fail 'no verdict line'
grep -q "missing input $CASES/no_such_top.odb" "$BUILD/slew_make_missing.log" \
  || { echo "ci-listed: slew_make_missing did not fail on its missing database"; failed=$((failed + 1)); }

run_check slew_session_missing python3 scripts/timing_checks.py slew --name clock-slew-top --level dlf_top \
  --modes func_aged --corners SS FF --limit 55 --report "$BUILD/slew_session_missing.rpt" \
  "$SESSIONS/slew_func_aged_SS" "$SESSIONS/no_such_session"
expect slew_session_missing clock-slew-top "$BUILD/slew_session_missing.log" "$(status_of slew_session_missing)" \
  "$PENDING" fail 'no verdict line'

run_check view_missing python3 scripts/view_agreement.py --name view-agreement-top \
  --run "$CASES/agreement_SS.own" "$CASES/agreement_SS.slacks" "dlf_top func_aged SS, func_aged view" \
  --run "$CASES/no_such_run.own" "$CASES/agreement_FF.slacks" "dlf_top func_aged FF, func_aged view"
expect view_missing view-agreement-top "$BUILD/view_missing.log" "$(status_of view_missing)" "$PENDING" fail \
  'no verdict line'

# Clock slew at the listed figure, and against a row that reads better
run_check slew python3 scripts/timing_checks.py slew --name clock-slew-top --level dlf_top --modes func_aged \
  --corners SS FF --limit 55 --report "$BUILD/slew.rpt" "$SESSIONS/slew_func_aged_SS" "$SESSIONS/slew_func_aged_FF"
expect slew_listed clock-slew-top "$BUILD/slew.log" "$(status_of slew)" "$PENDING" listed \
  'missed at 81.6 ps \(limit 55 ps, lower is better\), listed at 81.6 ps'
expect slew_better_row clock-slew-top "$BUILD/slew.log" "$(status_of slew)" "$CASES/pending" fail \
  'worse than the 80.0 ps'
expect slew_worse_log clock-slew-top "$CASES/slew_worse.log" 1 "$PENDING" fail 'missed at 83.0 ps .*worse than the 81.6 ps'
expect slew_exit_zero clock-slew-top "$BUILD/slew.log" 0 "$PENDING" fail 'exit status 0 but its verdict line reads MISS'
expect slew_twice clock-slew-top "$CASES/slew_twice.log" 1 "$PENDING" fail '2 verdict lines'
expect slew_unparsed clock-slew-top "$CASES/slew_unparsed.log" 1 "$PENDING" fail 'unparsed verdict line'

# Clock wire below the trunk layers
run_check layers_stray python3 scripts/check_clock_layers.py --level dlf_top --def "$CASES/clock_top_stray.def" --lef $LEF
expect layers_worse clock-layers-top "$BUILD/layers_stray.log" "$(status_of layers_stray)" "$PENDING" fail \
  'missed at 4.68 um .*worse than the 1.36 um'
expect layers_listed clock-layers-top "$BUILD/layers_stray.log" "$(status_of layers_stray)" "$CASES/pending" listed \
  'listed at 5.00 um'
run_check layers_above python3 scripts/check_clock_layers.py --level dlf_top \
  --def tests/cases/layout_checks/clock_top_bad.def --lef $LEF
expect layers_above clock-layers-top "$BUILD/layers_above.log" "$(status_of layers_above)" "$PENDING" fail \
  'exit status 1 and no verdict line'
run_check layers_good python3 scripts/check_clock_layers.py --level dlf_top \
  --def tests/cases/layout_checks/clock_top_good.def --lef $LEF
expect layers_stale clock-layers-top "$BUILD/layers_good.log" "$(status_of layers_good)" "$PENDING" pass \
  'passed at 0.00 um .*the row is stale'

# View agreement at the listed figure, and against a row without one
run_check view python3 scripts/view_agreement.py --name view-agreement-top \
  --run "$CASES/agreement_SS.own" "$CASES/agreement_SS.slacks" "dlf_top func_aged SS, func_aged view" \
  --run "$CASES/agreement_FF.own" "$CASES/agreement_FF.slacks" "dlf_top func_aged FF, func_aged view"
expect view_listed view-agreement-top "$BUILD/view.log" "$(status_of view)" "$PENDING" listed 'listed at 2.34 ps'
expect view_no_figure view-agreement-top "$BUILD/view.log" "$(status_of view)" "$CASES/pending" fail \
  'does not begin with a figure'

# Flat timing and clock tree
run_check flat_met python3 scripts/timing_checks.py flat --name timing-flat --level dlf_top --modes func \
  --corners SS FF --report "$BUILD/flat_met.rpt" "$SESSIONS/flat_func"
expect flat_met timing-flat "$BUILD/flat_met.log" "$(status_of flat_met)" "$PENDING" pass 'passed at'
grep -q -x 'timing-flat: PASS 4.9 ps, limit 0 ps, higher is better' "$BUILD/flat_met.log" \
  || { echo "ci-listed: flat_met lacks its verdict line"; failed=$((failed + 1)); }
run_check flat_missed python3 scripts/timing_checks.py flat --name timing-flat --level dlf_top --modes func func_aged \
  --corners SS FF --report "$BUILD/flat_missed.rpt" "$SESSIONS/flat_func" "$SESSIONS/flat_func_aged"
expect flat_unlisted timing-flat "$BUILD/flat_missed.log" "$(status_of flat_missed)" "$PENDING" fail \
  'missed at -3.1 ps \(limit 0 ps, higher is better\), and .* has no row'
expect flat_two_rows timing-flat "$BUILD/flat_missed.log" "$(status_of flat_missed)" "$CASES/pending" fail '2 rows'
run_check tree python3 scripts/timing_checks.py tree --name clock-tree-top --level dlf_top --corner SS --insertion 646 \
  --skew 120 --trunk 380 --block-insertion 250 --block-skew 50 --report "$BUILD/tree.rpt" "$SESSIONS/tree_func_aged_SS"
expect tree_met clock-tree-top "$BUILD/tree.log" "$(status_of tree)" "$PENDING" pass 'passed at'
grep -q -x 'clock-tree-top: PASS 22.1 ps, limit 0 ps, higher is better' "$BUILD/tree.log" \
  || { echo "ci-listed: tree lacks its verdict line"; failed=$((failed + 1)); }
run_check tree_over python3 scripts/timing_checks.py tree --name clock-tree-top --level dlf_top --corner SS \
  --insertion 646 --skew 120 --trunk 380 --block-insertion 220 --block-skew 50 --report "$BUILD/tree_over.rpt" \
  "$SESSIONS/tree_func_aged_SS"
expect tree_unlisted clock-tree-top "$BUILD/tree_over.log" "$(status_of tree_over)" "$PENDING" fail \
  'missed at -7.9 ps .*no row'
expect tree_other_unit clock-tree-top "$BUILD/tree_over.log" "$(status_of tree_over)" "$CASES/pending" fail \
  'gives 7.9 um, in another unit'

if [ "$failed" -eq 0 ]; then
  echo "ci-listed: all $cases cases gave their expected outcome"
else
  echo "ci-listed: $failed of $cases cases FAILED"
fi
test "$failed" -eq 0
