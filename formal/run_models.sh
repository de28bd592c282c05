#!/bin/bash
# ============================================================================
# run_models.sh
# Build and check the Murphi protocol models
# ============================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/formal
mkdir -p "$out"

for tool in rumur cc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "MODEL FAIL: $tool not found" >&2
    exit 1
  fi
done

status=0
for model in slot_protocol lane_pipeline; do
  echo "== $model"

  # Deadlock is checked by the models' own invariants, since every state of
  # the cycle model can take a clock edge.
  rumur --threads 4 --deadlock-detection off \
    --output "$out/$model.c" "$root/formal/$model.m"
  cc -std=gnu11 -O2 -mcx16 -o "$out/$model" "$out/$model.c" -lpthread

  rc=0
  timeout 300 "$out/$model" > "$out/$model.log" 2>&1 || rc=$?
  grep -v 'states explored in\|liveness constraints' "$out/$model.log" | tail -n 40

  if [ "$rc" -eq 124 ]; then
    echo "MODEL FAIL: $model ran past 300 s"
    status=1
  elif [ "$rc" -ne 0 ] || ! grep -q 'No error found' "$out/$model.log"; then
    echo "MODEL FAIL: $model (exit $rc), trace in $out/$model.log"
    status=1
  else
    echo "MODEL PASS: $model"
  fi
done

exit "$status"
