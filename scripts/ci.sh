#!/usr/bin/env bash
# ============================================================================
# ci.sh : landing checks, from the bench to the placed layout
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/.."

log_dir=build/ci
mkdir -p "${log_dir}"
failed=0

step() {
  local name=$1
  shift
  echo "---- ${name}"
  if "$@" > "${log_dir}/${name}.log" 2>&1; then
    echo "pass  ${name}"
  else
    echo "FAIL  ${name} (log ${log_dir}/${name}.log)"
    tail -30 "${log_dir}/${name}.log"
    failed=$((failed + 1))
  fi
}

# ----------------------------------------------------------------------------
# Function: lock, design, bench and mutants at every level
# ----------------------------------------------------------------------------
for level in oqa_top oqa_slice oqa_merge; do
  step "signoff_function_${level}" \
    signoff run "signoff/${level}.toml" --only lock,design,bench,mutants \
      --out "build/signoff/${level}.function" -j 12
done

step test make test

# ----------------------------------------------------------------------------
# Layout: synthesis, then the partitions side by side, then the top
# ----------------------------------------------------------------------------
step synth make synth

echo "---- place partitions"
make place-oqa_slice > "${log_dir}/place_oqa_slice.log" 2>&1 &
slice_job=$!
make place-oqa_merge > "${log_dir}/place_oqa_merge.log" 2>&1 &
merge_job=$!
for job in "${slice_job}:oqa_slice" "${merge_job}:oqa_merge"; do
  if wait "${job%%:*}"; then
    echo "pass  place_${job#*:}"
  else
    echo "FAIL  place_${job#*:}"
    tail -30 "${log_dir}/place_${job#*:}.log"
    failed=$((failed + 1))
  fi
done

step abstracts make pnr-abstract-oqa_slice pnr-abstract-oqa_merge ABSTRACT_STAGE=3_place
step place_oqa_top make place-oqa_top

# ----------------------------------------------------------------------------
# Checks on each placed level
# ----------------------------------------------------------------------------
for level in oqa_slice oqa_merge oqa_top; do
  results="build/${level}/flow/results/asap7/${level}/base"
  step "check_place_${level}" make "pnr-${level}-check-place"
  step "gate_place_${level}" \
    scripts/gate_stage.sh "${level}" place "build/${level}/flow/logs/asap7/${level}/base/check_place.log"
  step "floorplan_${level}" scripts/run_check_floorplan.sh "${level}"
  step "early_${level}" \
    signoff run "signoff/${level}.toml" --early "${results}/3_place.odb.def" \
      --out "build/signoff/${level}.early"
  step "equiv_${level}" make "equiv-place-${level}"
done

# ----------------------------------------------------------------------------
# The project's own checks, each on a bad input
# ----------------------------------------------------------------------------
step check_selftest tests/check_selftest.sh

if [ "${failed}" -ne 0 ]; then
  echo "ci: ${failed} steps failed"
  exit 1
fi
echo "ci: every step passed"
