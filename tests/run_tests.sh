#!/usr/bin/env bash
# ============================================================================
# run_tests.sh : the testbench at every tested lane count
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/tests
passed=0
failed=0
for lanes in 8 4 3; do
  log="build/tests/bench_lanes${lanes}.log"
  tests/run_bench.sh -l "${lanes}" 2>&1 | tee "${log}"
  status=${PIPESTATUS[0]}
  runs_passed=$(grep -c '^[^ ]* *pass ' "${log}" || true)
  runs_failed=$(grep -c '^[^ ]* *FAIL ' "${log}" || true)
  # a build that fails runs nothing, and counts as one failure
  if [ "${status}" -ne 0 ] && [ "${runs_failed}" -eq 0 ]; then
    runs_failed=1
  fi
  passed=$((passed + runs_passed))
  failed=$((failed + runs_failed))
done

echo "${passed} passed, ${failed} failed"
[ "${failed}" -eq 0 ]
