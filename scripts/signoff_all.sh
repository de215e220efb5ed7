#!/usr/bin/env bash
# Rebuild every level of both revisions to GDS and sign them off

# Each sign-off run writes its figures to runs/signoff.csv, against which
# later runs and the release runs (signoff run ... --release) compare.
#
# Two lines of work run side by side: the builds (layouts, own checks, the
# ECO and the hand-off views) and the sign-off runs, one whole run at a
# time, each starting once the layout it judges is built. Every step runs
# even after another has failed, and the script fails if any step did.
set -uo pipefail
cd "$(dirname "$0")/.."

status_dir=build/signoff_all
rm -rf "$status_dir"
mkdir -p "$status_dir"

# Cores for each sign-off run: all of them. The builds line is done within
# the partition's sign-off run. At 8 cores the top's DRC drew 149 of its 503
# windows in 44 minutes, since the other checks shared those cores.
signoff_cores=${SIGNOFF_CORES:-$(nproc)}

# Run one step, keep its log, and write its status (pass or FAIL)
step() {
  local name=$1
  shift
  echo "== $(date +%H:%M:%S) $name: $*"
  if "$@" > "$status_dir/$name.log" 2>&1; then
    echo pass > "$status_dir/$name.status"
  else
    echo FAIL > "$status_dir/$name.status"
  fi
  echo "== $(date +%H:%M:%S) $name: $(cat "$status_dir/$name.status")"
}

# Wait until a step has ended, whatever its status
after() {
  until [ -f "$status_dir/$1.status" ]; do
    sleep 20
  done
}

signoff_run() {
  signoff run -j "$signoff_cores" "$@"
}

builds() {
  # Base revision: the partition first, since the top reads its views
  step partition_layout make --no-print-directory synth-part part-final part-gds part-views
  step top_layout make --no-print-directory synth-top top-final top-gds

  # The project's own checks of the base revision, on the final netlists
  step own_checks make --no-print-directory -k SCAN_STAGE=6_final \
    check-floorplan scan-sim reset-check stream-check reset-ports-check flat-timing vt-share clock-report spare-use

  # ECO revision: patch, bench, the ECO on the routed partition, its count
  # and equivalence, and its own checks
  step eco_bench make --no-print-directory eco-rtl eco-cases eco-bench
  step eco_layout make --no-print-directory eco-layout
  step eco_equivalence make --no-print-directory eco-equivalence
  step eco_own_checks make --no-print-directory -k eco-checks

  # Hand-off views of both revisions
  step handoff make --no-print-directory handoff
}

signoffs() {
  after partition_layout
  step partition_signoff signoff_run signoff/csir_part.toml --record
  after top_layout
  step top_signoff signoff_run signoff/csir_top.toml --record
  after eco_layout
  step eco_partition_signoff signoff_run signoff/csir_part.toml -D variant=eco --record
  step eco_top_signoff signoff_run signoff/csir_top.toml -D variant=eco --record
}

builds &
build_line=$!
signoffs &
signoff_line=$!
wait "$build_line" "$signoff_line"

# Power by kind and the worst paths of every sign-off run and flat timing
step run_reports make --no-print-directory -k power-breakdown worst-paths

# Print each sign-off run's verdict and the steps that failed
echo
grep -h "^SIGNOFF" "$status_dir"/*signoff.log
failures=()
for name in partition_layout top_layout own_checks eco_bench eco_layout eco_equivalence eco_own_checks handoff \
    partition_signoff top_signoff eco_partition_signoff eco_top_signoff run_reports; do
  if [ "$(cat "$status_dir/$name.status" 2>/dev/null)" != pass ]; then
    failures+=("$name")
  fi
done
echo "failed steps: ${failures[*]:-none}"
[ "${#failures[@]}" -eq 0 ]
