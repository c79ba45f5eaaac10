#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

# REFERENCE
# With --reference the reference is written again from the queue of the commit
# before the registered head fields.
reference_commit=3e9fe82
if [ "${1:-}" = "--reference" ]; then
  {
    echo "// Request queue of commit $reference_commit, written by formal/prove_queue.sh --reference as the proof's reference."
    git show "$reference_commit:rtl/ivf_request_queue.sv" \
      | tail -n +2 \
      | sed 's/^module ivf_request_queue (/module ivf_request_queue_reference (/'
  } > formal/ivf_request_queue_reference.sv
fi

# PROOFS
# The queue alone with a free pop, then the queue with the scheduler, whose
# outputs are all compared in every cycle. A status is PASS only when the base
# case and the induction both pass, so a counterexample, an undecided induction,
# a time-out or a tool error all fail.
out=build/formal
mkdir -p "$out"
failed=0
for proof in queue_equivalence scheduler_equivalence; do
  sby -f -d "$out/$proof" "formal/$proof.sby" > "$out/$proof.log" 2>&1 || true
  grep -E "summary: +(failed|successful)|DONE" "$out/$proof.log" || true
  status=$(cat "$out/$proof/status" 2>/dev/null || echo "no status")
  echo "$proof: $status"
  [[ $status == PASS* ]] || failed=1
done
exit $failed
