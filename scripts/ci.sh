#!/usr/bin/env bash
# ============================================================================
# ci.sh : landing checks, from the bench to the routed layout
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

log_dir=build/ci
mkdir -p "${log_dir}"
failed=0
started=$(date +%s)

passed=0

step() {
  local name=$1
  shift
  local began
  began=$(date +%s)
  if "$@" > "${log_dir}/${name}.log" 2>&1; then
    echo "pass  ${name} ($(( $(date +%s) - began )) s)"
    passed=$((passed + 1))
  else
    echo "FAIL  ${name} ($(( $(date +%s) - began )) s, log ${log_dir}/${name}.log)"
    tail -30 "${log_dir}/${name}.log"
    failed=$((failed + 1))
  fi
}

results() {
  echo "build/$1/flow/results/asap7/$1/base"
}

# ----------------------------------------------------------------------------
# Function: lock, design, bench, mutants and coverage at every level
# ----------------------------------------------------------------------------
for level in oqa_top oqa_slice oqa_merge; do
  step "signoff_function_${level}" \
    signoff run "signoff/${level}.toml" --only lock,design,bench,mutants,coverage \
      --out "build/signoff/${level}.function" -j 12
done

step test make test
step xcheck make xcheck
step irq_damage make irq-damage
step mutant_proof make mutant-proof
step power_proof make power-proof
step documents bash -c 'for file in doc/*.rst runs/*.rst tools/README.rst; do python3 -m docutils --halt=warning "$file" /dev/null || exit 1; done'

# ----------------------------------------------------------------------------
# Layout at full size: partitions side by side, then the top
# ----------------------------------------------------------------------------
step synth make synth
step base_netlist make check-base-netlist
step layout_partitions make -j 2 layout-oqa_slice layout-oqa_merge
step layout_top make layout-oqa_top

step scan_sim make scan-sim
step power_sources make check-power-sources
step views make views
step equiv_eco make equiv-eco-oqa_top

# ----------------------------------------------------------------------------
# Checks on each level
# ----------------------------------------------------------------------------
# Every level is judged after placement and at its final stage.
# The top's ECO stage is judged as a stage of its own.
for level in oqa_slice oqa_merge oqa_top; do
  netlist=final
  stages="place finish"
  if [ "${level}" = oqa_top ]; then
    stages="place finish eco"
  fi
  for stage in ${stages}; do
    variant=base
    log_stage=${stage}
    if [ "${stage}" = eco ]; then
      variant=eco
      log_stage=finish
    fi
    step "check_${stage}_${level}" make "pnr-${level}-check-${stage}"
    step "gate_${stage}_${level}" scripts/gate_stage.sh "${level}" "${log_stage}" \
      "build/${level}/flow/logs/asap7/${level}/${variant}/check_${log_stage}.log"
  done
  step "floorplan_${level}" scripts/run_check_floorplan.sh "${level}"
  step "early_${level}" \
    signoff run "signoff/${level}.toml" --early "$(results "${level}")/3_place.odb.def" \
      --out "build/signoff/${level}.early"
  step "equiv_${level}" make "equiv-${netlist}-${level}"
done

# ----------------------------------------------------------------------------
# The project's own checks, each on a damaged input
# ----------------------------------------------------------------------------
step check_selftest tests/check_selftest.sh
step scan_selftest make scan-selftest
step xcheck_selftest make xcheck-selftest
step irq_damage_selftest make irq-damage-selftest
step compare_views_selftest make compare-views-selftest
step equiv_eco_selftest make equiv-eco-selftest

echo "ci took $(( $(date +%s) - started )) s"
echo "${passed} passed, ${failed} failed"
if [ "${failed}" -ne 0 ]; then
  echo "ci: ${failed} steps failed"
  exit 1
fi
echo "ci: every step passed"
