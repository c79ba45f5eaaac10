#!/usr/bin/env bash
# Runs signoff at every level on the built layouts, then the project's own checks, and closes with one line.
set -uo pipefail
cd "$(dirname "$0")/.."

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

# SIGNOFF AT EVERY LEVEL
# The top's levels check needs each partition's own run, so the partitions go first. OPEN counts as
# run, since every miss that it leaves stands in the level's pending list. SIGNOFF_RECORD=1 writes each
# run's figures to runs/signoff.csv.
for level in ivf_bank ivf_probe ivf_engine; do
  signoff run "signoff/$level.toml" --out "build/signoff/$level" -j "${SIGNOFF_JOBS:-8}" ${SIGNOFF_RECORD:+--record} >"$out/signoff_$level.log" 2>&1
  status=$?
  grep -Eq '^SIGNOFF (PASS|OPEN)' "$out/signoff_$level.log" || status=1
  tail -n 1 "$out/signoff_$level.log"
  record "signoff_$level" "$status"
done

# OWN CHECKS
run_check() {
  local name=$1
  shift
  "$@" >"$out/$name.log" 2>&1
  record "$name" $?
}

for level in ivf_bank ivf_probe ivf_engine; do
  run_check "floorplan_$level" python3 scripts/check_floorplan.py "$level" --db "build/$level/6_final.odb"
  run_check "chains_$level" python3 scripts/check_chains.py "$level" --db "build/$level/6_final.odb"
  run_check "vt_share_$level" python3 scripts/vt_share.py "build/$level/6_final.v"
  run_check "fourstate_$level" python3 scripts/fourstate.py "$level"
  run_check "scan_shift_$level" python3 scripts/scan_shift.py "$level" --stage final
  for corner in ss ff; do
    run_check "shift_${level}_$corner" env LEVEL="$level" CORNER="$corner" sta -no_splash -exit scripts/check_shift.tcl
  done
done

# FLAT TIMING AND PORT SKEW ACROSS THE LEVELS
run_check flat_timing python3 scripts/flat_timing.py

# LATENCY ON THE PARTITIONS' NETLISTS
run_check latency python3 scripts/latency_netlist.py --bank build/ivf_bank/6_final.v --probe build/ivf_probe/6_final.v

# HAND-OFF VIEWS
# Written from the layouts above and read back once by the tools that take them.
run_check handoff "${MAKE:-make}" handoff

echo "$passed passed, $failed failed${names:+ (${names[*]})}"
[ "$failed" -eq 0 ]
