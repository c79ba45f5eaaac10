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

# PROOF
# The status is PASS only when the base case and the induction both pass, so a
# counterexample, an undecided induction, a time-out or a tool error all fail.
out=build/formal
mkdir -p "$out"
sby -f -d "$out/queue_equivalence" formal/queue_equivalence.sby > "$out/queue_equivalence.log" 2>&1 || true
grep -E "summary: +(failed|successful)|DONE" "$out/queue_equivalence.log" || true

status=$(cat "$out/queue_equivalence/status" 2>/dev/null || echo "no status")
echo "queue equivalence: $status"
[[ $status == PASS* ]]
