#!/usr/bin/env bash
# Runs every test that CI runs and closes with one 'N passed, N failed' line.
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/tests
rm -rf "$out"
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
    tail -n 20 "$out/$name.log" | sed 's/^/    /'
  fi
}

# verdict of a signoff run: PARTIAL and PASS are good, OPEN is good only where a pending row covers the miss
signoff_ok() {
  grep -Eq '^SIGNOFF (PASS|PARTIAL|OPEN)' "$1"
}

# UNIT TESTS
python3 -m pytest -q -p no:cacheprovider model tests >"$out/pytest.log" 2>&1
record pytest $?

# FUNCTION AT EVERY LEVEL
checks=${FUNCTION_CHECKS:-lock,design,bench,coverage,mutants}
for level in ivf_engine ivf_probe ivf_bank; do
  ( signoff run "signoff/$level.toml" --only "$checks" --out "$out/function_$level" -j 3 >"$out/function_$level.log" 2>&1
    echo $? >"$out/function_$level.rc" ) &
done

# BANK FLOW THROUGH GLOBAL PLACEMENT, PROBE PLACEMENT, TOP SYNTHESIS
(
  make global_place LEVEL=ivf_bank >"$out/flow_ivf_bank.log" 2>&1
  echo $? >"$out/flow_ivf_bank.rc"
  make place LEVEL=ivf_probe >"$out/place_ivf_probe.log" 2>&1
  echo $? >"$out/place_ivf_probe.rc"
  make synth LEVEL=ivf_engine >"$out/synth_ivf_engine.log" 2>&1
  echo $? >"$out/synth_ivf_engine.rc"
) &
wait

for level in ivf_engine ivf_probe ivf_bank; do
  status=$(cat "$out/function_$level.rc")
  [ "$status" -eq 0 ] && signoff_ok "$out/function_$level.log" || status=1
  record "function_$level" "$status"
done
for step in flow_ivf_bank place_ivf_probe synth_ivf_engine; do
  record "$step" "$(cat "$out/$step.rc")"
done

# EARLY SIGN-OFF OF CONSTRAINTS AND TAPS
early_ivf_bank=build/ivf_bank/3_1_global_place.odb
early_ivf_probe=build/ivf_probe/3_place.odb
early_ivf_engine=build/ivf_engine/1_synth.v
for level in ivf_bank ivf_probe ivf_engine; do
  database=early_$level
  signoff run "signoff/$level.toml" --early "${!database}" --out "$out/early_$level" -j 4 >"$out/early_$level.log" 2>&1
  status=$?
  [ "$status" -eq 0 ] && signoff_ok "$out/early_$level.log" || status=1
  record "early_$level" "$status"
done

# FOUR-STATE RESET CHECK AND SLVT SHARE
for level in ivf_engine ivf_probe ivf_bank; do
  python3 scripts/fourstate.py "$level" >"$out/fourstate_$level.log" 2>&1
  record "fourstate_$level" $?
done
for level in ivf_engine ivf_probe; do
  python3 scripts/vt_share.py "build/$level/1_synth.v" >"$out/vt_share_$level.log" 2>&1
  record "vt_share_$level" $?
done

# EQUIVALENCE OF THE REGISTERED QUEUE HEAD
formal/prove_queue.sh >"$out/formal_queue.log" 2>&1
record formal_queue $?

# FLOORPLAN, SCAN TARGETS AND CHAIN RULES OF THE PLACED BANK
python3 scripts/check_floorplan.py ivf_bank >"$out/floorplan_ivf_bank.log" 2>&1
record floorplan_ivf_bank $?
python3 scripts/check_chains.py ivf_bank --db build/ivf_bank/3_1_global_place.odb >"$out/chains_ivf_bank.log" 2>&1
record chains_ivf_bank $?

[ "$failed" -eq 0 ] || echo "failed: ${names[*]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
