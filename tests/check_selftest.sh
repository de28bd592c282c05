#!/usr/bin/env bash
# ============================================================================
# check_selftest.sh : the project's layout checks on damaged inputs
# ============================================================================
#
# Each check must pass on the placed design and fail on a damaged copy of it.
# Needs the placed slice and merge (make place-oqa_slice place-oqa_merge).

set -euo pipefail
cd "$(dirname "$0")/.."

work=build/selftest
rm -rf "${work}"
mkdir -p "${work}"
passed=0
failed=0

expect() {
  local wanted=$1 name=$2
  shift 2
  local status=0
  "$@" > "${work}/${name}.log" 2>&1 || status=$?
  if { [ "${wanted}" = pass ] && [ "${status}" -eq 0 ]; } ||
     { [ "${wanted}" = fail ] && [ "${status}" -ne 0 ]; }; then
    echo "PASS  ${name} (exit ${status}, ${wanted} expected)"
    passed=$((passed + 1))
  else
    echo "FAIL  ${name} (exit ${status}, ${wanted} expected)"
    tail -20 "${work}/${name}.log"
    failed=$((failed + 1))
  fi
}

slice=build/oqa_slice/flow/results/asap7/oqa_slice/base
merge=build/oqa_merge/flow/results/asap7/oqa_merge/base
for file in "${slice}/3_place.odb.def" "${merge}/3_place.odb.def"; do
  if [ ! -s "${file}" ]; then
    echo "FAIL  placed design ${file} is missing"
    exit 1
  fi
done

# ----------------------------------------------------------------------------
# Floorplan check: one bank turned
# ----------------------------------------------------------------------------
sed -E '/^ *- g_lane\\\[3\\\]\.u_lane\.u_bank\.u_macro fakeregfile_128x64 /{
  s/\) N ;$/) FN ;/
  t
  s/\) FN ;$/) N ;/
}' "${slice}/3_place.odb.def" > "${work}/slice_turned_bank.def"
if cmp -s "${slice}/3_place.odb.def" "${work}/slice_turned_bank.def"; then
  echo "FAIL  the damaged slice DEF equals the placed one"
  exit 1
fi
expect pass floorplan_slice_placed scripts/run_check_floorplan.sh oqa_slice
expect fail floorplan_slice_turned_bank scripts/run_check_floorplan.sh oqa_slice "${work}/slice_turned_bank.def"
expect pass floorplan_turned_bank_named grep -q "^FAIL  design/bank_orientation" "${work}/floorplan_slice_turned_bank.log"

# ----------------------------------------------------------------------------
# Stage check and gate: the store moved onto the address table
# ----------------------------------------------------------------------------
table_at=$(sed -nE 's/^ *- [^ ]+ fakeram7_128x64 .*\( *([0-9]+) +([0-9]+) *\).*/\1 \2/p' "${merge}/3_place.odb.def" | head -1)
sed -E "/^ *- [^ ]+ fakeregfile_128x64 /s/\( *[0-9]+ +[0-9]+ *\)/( ${table_at} )/" \
  "${merge}/3_place.odb.def" > "${work}/merge_overlap.def"
if cmp -s "${merge}/3_place.odb.def" "${work}/merge_overlap.def"; then
  echo "FAIL  the damaged merge DEF equals the placed one"
  exit 1
fi
make --no-print-directory pnr-oqa_merge-check-place CHECK_DEF="$(pwd)/${work}/merge_overlap.def" \
  > "${work}/merge_overlap_check.log" 2>&1 || true
expect fail gate_merge_overlap scripts/gate_stage.sh oqa_merge place "${work}/merge_overlap_check.log"
expect pass gate_merge_overlap_names_macros grep -q "FAIL  oqa_merge_place_illegal_macros" "${work}/gate_merge_overlap.log"

# ----------------------------------------------------------------------------
# Gate: an unlisted negative slack, and a missing figure
# ----------------------------------------------------------------------------
grep STAGE_CHECK "build/oqa_merge/flow/logs/asap7/oqa_merge/base/check_place.log" \
  | sed -E 's/(setup_slack_slow_ps) .*/\1 -12.5/' > "${work}/negative_slack.log"
expect fail gate_negative_slack scripts/gate_stage.sh oqa_selftest place "${work}/negative_slack.log"
grep STAGE_CHECK "build/oqa_merge/flow/logs/asap7/oqa_merge/base/check_place.log" \
  | grep -v unconnected_supply_pins > "${work}/missing_figure.log"
expect fail gate_missing_figure scripts/gate_stage.sh oqa_selftest place "${work}/missing_figure.log"

echo "${passed} passed, ${failed} failed"
[ "${failed}" -eq 0 ]
