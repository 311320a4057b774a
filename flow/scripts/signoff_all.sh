#!/usr/bin/env bash
# Full build and sign-off of both levels, steps side by side where they can be
#
#   1. lane build to its views                 (flow: 6 threads)
#   2. lane sign-off  |  lane at its view limit  |  top build to its views
#      (sign-off -j LANE_SIGNOFF_JOBS, limit 1, flow: 6, 8 and 10 threads by stage)
#   3. top sign-off  |  top at its view limit  |  gate simulations  |  power
#      checks  |  hand-off views  |  lane bench  |  FIFO reset bench, then
#      frames bench  |  bench with assertions  |  macro clock pins (sign-off
#      -j TOP_SIGNOFF_JOBS, limit 1, simulations 2, power 2, hand-off 1,
#      benches 2, clock pins 1)
#   4. hierarchy timing checks, once both sign-off runs have extracted
#      (two sta sessions at a time)
#
# The thread counts add up to the machine's 15 cores at most. Every step
# runs even when an earlier one failed, and the script exits 1 at the end if
# any step failed. Each step prints its start and end time; its output goes to
# LOGS/STEP.log, and steps.txt there lists each step's times and result.
# SIGNOFF_FLAGS is handed to both sign-off runs, for example '--release'.
# The sign-off command compares a release run's figures with runs/signoff.csv
# and refuses --record beside --release (SIGNOFF ERROR), so the script stops
# on that pair before it builds anything.

set -u

MAKE=${MAKE:-make}
SIGNOFF=${SIGNOFF:-signoff}
SIGNOFF_FLAGS=${SIGNOFF_FLAGS:-}
LANE_SIGNOFF_JOBS=${LANE_SIGNOFF_JOBS:-4}
TOP_SIGNOFF_JOBS=${TOP_SIGNOFF_JOBS:-8}
LOGS=${SIGNOFF_LOGS:-build/signoff_steps}

case " $SIGNOFF_FLAGS " in
  *" --release "*)
    case " $SIGNOFF_FLAGS " in
      *" --record "*)
        echo "signoff: SIGNOFF_FLAGS '$SIGNOFF_FLAGS': a release run compares figures with runs/signoff.csv and cannot record them; record in a run of its own"
        exit 2 ;;
    esac ;;
esac

mkdir -p "$LOGS"
rm -f "$LOGS"/*.log "$LOGS"/*.rc
printf '# step start end wall_s result\n' > "$LOGS/steps.txt"

stamp() { date -u +%Y-%m-%dT%H:%M:%SZ; }

# run_step NAME COMMAND...: run one step, log it, record its times and result
run_step() {
  local name=$1
  shift
  local start end started ended rc result
  start=$(stamp)
  started=$(date +%s)
  echo "signoff: $name started at $start"
  "$@" > "$LOGS/$name.log" 2>&1
  rc=$?
  end=$(stamp)
  ended=$(date +%s)
  result=passed
  [ $rc -eq 0 ] || result="FAILED (exit $rc)"
  echo "$rc" > "$LOGS/$name.rc"
  echo "$name $start $end $((ended - started)) ${result// /_}" >> "$LOGS/steps.txt"
  echo "signoff: $name $result at $end after $(( (ended - started) / 60 )) min $(( (ended - started) % 60 )) s ($LOGS/$name.log)"
  return $rc
}

make_quiet() { $MAKE --no-print-directory "$@"; }

# 1. Lane build
run_step lane-build make_quiet -f flow/lane.mk lane-views

# 2. Lane sign-off beside the top build
# shellcheck disable=SC2086
run_step lane-signoff $SIGNOFF run signoff/fdts_lane.toml -j "$LANE_SIGNOFF_JOBS" $SIGNOFF_FLAGS &
lane_signoff=$!
run_step lane-limit make_quiet -f flow/lane.mk lane-limit &
lane_limit=$!
run_step top-build make_quiet -f flow/top.mk top-views

# 3. Top sign-off beside the own checks on the final databases
# The top's sign-off starts once the lane's has ended, since its levels check
# reads the lane's run.
run_step top-limit make_quiet -f flow/top.mk top-limit &
top_limit=$!
run_step gate-sims make_quiet gate-sims &
gate_sims=$!
run_step power-checks make_quiet power-checks &
power_checks=$!
run_step handoff make_quiet handoff &
handoff=$!
run_step lane-bench make_quiet lane-bench &
lane_bench=$!
( run_step fifo-bench make_quiet fifo-bench FIFO_BENCH_JOBS=1
  run_step frames-bench make_quiet frames-bench FRAMES_BENCH_JOBS=1 ) &
fifo_bench=$!
run_step bench-assert make_quiet bench-assert BENCH_ASSERT_JOBS=2 &
bench_assert=$!
run_step macro-clocks make_quiet -f flow/top.mk top-macro-clocks &
macro_clocks=$!
wait $lane_signoff
# shellcheck disable=SC2086
run_step top-signoff $SIGNOFF run signoff/fdts_top.toml -j "$TOP_SIGNOFF_JOBS" $SIGNOFF_FLAGS &
top_signoff=$!

# 4. Hierarchy timing on both sign-off extractions
wait $top_signoff
run_step sta-checks make_quiet sta-checks
wait $gate_sims $power_checks $handoff $lane_bench $fifo_bench $bench_assert $macro_clocks $lane_limit $top_limit

# Verdicts and summary
echo "signoff: sign-off verdicts"
for name in lane-signoff top-signoff; do
  echo "  $name: $(grep -h '^SIGNOFF ' "$LOGS/$name.log" | tail -n 1)"
done
echo "signoff: steps (start, end, wall seconds, result)"
sed 1d "$LOGS/steps.txt" | sed 's/^/  /'
failed=""
for name in lane-build lane-signoff lane-limit top-build top-signoff top-limit gate-sims power-checks handoff lane-bench fifo-bench frames-bench bench-assert macro-clocks sta-checks; do
  if [ ! -f "$LOGS/$name.rc" ] || [ "$(cat "$LOGS/$name.rc")" != 0 ]; then
    failed="$failed $name"
    echo "signoff: last lines of $LOGS/$name.log"
    tail -n 15 "$LOGS/$name.log" 2>/dev/null | sed 's/^/  /'
  fi
done
if [ -n "$failed" ]; then
  echo "signoff: failed:$failed"
  exit 1
fi
echo "signoff: every step passed"
