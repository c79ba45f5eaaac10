#!/usr/bin/env bash
# Runs signoff at every level on the built layouts, then the project's own checks, and closes with one line.
#
#   scripts/run_signoff.sh              every level, one after the other
#   scripts/run_signoff.sh partitions   the bank and the probe: signoff, own checks, latency on their netlists
#   scripts/run_signoff.sh top          the top: signoff, own checks, flat timing, hand-off views; its closing
#                                       line counts the partitions' phase too, from build/checks/partitions.result
#
# make signoff runs the partitions' phase beside the top's build, since neither needs the other, and the top's
# phase once the top is built. A phase that has no result file of the other counts that phase as failed.
set -uo pipefail
cd "$(dirname "$0")/.."

phase=${1:-all}
case "$phase" in
  all | partitions | top) ;;
  *)
    echo "unknown phase $phase (all, partitions or top)" >&2
    exit 2
    ;;
esac

out=build/checks
mkdir -p "$out"
passed=0
failed=0
names=()

record() {
  local name=$1 status=$2
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "PASS $name"
  else
    failed=$((failed + 1))
    names+=("$name")
    echo "FAIL $name (log: $out/$name.log)"
  fi
}

# SIGNOFF AT A LEVEL
# The top's levels check needs each partition's own run, so the partitions go first. OPEN counts as
# run, since every miss that it leaves stands in the level's pending list. SIGNOFF_RECORD=1 writes each
# run's figures to runs/signoff.csv. The partitions' runs take SIGNOFF_PARTITION_JOBS jobs (3), since
# the top's build runs beside them; the top's run takes SIGNOFF_JOBS (8) and runs alone.
signoff_level() {
  local level=$1 jobs=$2
  signoff run "signoff/$level.toml" --out "build/signoff/$level" -j "$jobs" ${SIGNOFF_RECORD:+--record} >"$out/signoff_$level.log" 2>&1
  local status=$?
  grep -Eq '^SIGNOFF (PASS|OPEN)' "$out/signoff_$level.log" || status=1
  tail -n 1 "$out/signoff_$level.log"
  record "signoff_$level" "$status"
}

# OWN CHECKS
run_check() {
  local name=$1
  shift
  "$@" >"$out/$name.log" 2>&1
  record "$name" $?
}

own_checks() {
  local level=$1
  run_check "floorplan_$level" python3 scripts/check_floorplan.py "$level" --db "build/$level/6_final.odb"
  run_check "chains_$level" python3 scripts/check_chains.py "$level" --db "build/$level/6_final.odb"
  run_check "vt_share_$level" python3 scripts/vt_share.py "build/$level/6_final.v"
  run_check "fourstate_$level" python3 scripts/fourstate.py "$level"
  run_check "scan_shift_$level" python3 scripts/scan_shift.py "$level" --stage final
  for corner in ss ff; do
    run_check "shift_${level}_$corner" env LEVEL="$level" CORNER="$corner" sta -no_splash -exit scripts/check_shift.tcl
  done
}

if [ "$phase" = partitions ] || [ "$phase" = all ]; then
  rm -f "$out/partitions.result"
  for level in ivf_bank ivf_probe; do
    signoff_level "$level" "${SIGNOFF_PARTITION_JOBS:-3}"
  done
  for level in ivf_bank ivf_probe; do
    own_checks "$level"
  done

  # LATENCY ON THE PARTITIONS' NETLISTS
  run_check latency python3 scripts/latency_netlist.py --bank build/ivf_bank/6_final.v --probe build/ivf_probe/6_final.v

  echo "$passed $failed ${names[*]}" >"$out/partitions.result"
fi

if [ "$phase" = partitions ]; then
  echo "partitions: $passed passed, $failed failed${names:+ (${names[*]})}"
  [ "$failed" -eq 0 ]
  exit
fi

if [ "$phase" = top ]; then
  if [ -f "$out/partitions.result" ]; then
    read -r part_passed part_failed part_names <"$out/partitions.result"
    passed=$((passed + part_passed))
    failed=$((failed + part_failed))
    [ -n "${part_names:-}" ] && names+=($part_names)
  else
    echo "FAIL partitions (no $out/partitions.result: the partitions' phase did not run)"
    failed=$((failed + 1))
    names+=(partitions)
  fi
fi

signoff_level ivf_engine "${SIGNOFF_JOBS:-8}"
own_checks ivf_engine

# FLAT TIMING AND PORT SKEW ACROSS THE LEVELS
run_check flat_timing python3 scripts/flat_timing.py

# HAND-OFF VIEWS
# Written from the layouts above and read back once by the tools that take them.
run_check handoff "${MAKE:-make}" handoff

echo "$passed passed, $failed failed${names:+ (${names[*]})}"
[ "$failed" -eq 0 ]
