#!/usr/bin/env bash
# ============================================================================
# check_selftest.sh : the project's layout checks on damaged inputs
# ============================================================================
#
# Each check must pass on the placed design and fail on a damaged copy of it.
# Needs the placed slice and merge, and the routed slice for its stage check.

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
slice_finish_log=build/oqa_slice/flow/logs/asap7/oqa_slice/base/check_finish.log
if [ ! -s "${slice_finish_log}" ]; then
  make --no-print-directory pnr-oqa_slice-check-finish > "${work}/slice_check_finish.log" 2>&1 || true
fi
for file in "${slice}/3_place.odb.def" "${merge}/3_place.odb.def" "${slice_finish_log}"; do
  if [ ! -s "${file}" ]; then
    echo "FAIL  ${file} is missing"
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
# The figures are written here, since the damaged check above has just
# replaced the merge's own log.
cat > "${work}/met_slack.log" <<FIGURES
STAGE_CHECK illegal_macros 0
STAGE_CHECK placement_errors 0
STAGE_CHECK unconnected_supply_pins 0
STAGE_CHECK setup_slack_slow_ps 5.0
STAGE_CHECK hold_slack_slow_ps 5.0
STAGE_CHECK setup_slack_fast_ps 5.0
STAGE_CHECK hold_slack_fast_ps 5.0
FIGURES
expect pass gate_met_slack scripts/gate_stage.sh oqa_selftest place "${work}/met_slack.log"
sed -E 's/(setup_slack_slow_ps) .*/\1 -12.5/' "${work}/met_slack.log" > "${work}/negative_slack.log"
expect fail gate_negative_slack scripts/gate_stage.sh oqa_selftest place "${work}/negative_slack.log"
expect pass gate_negative_slack_named grep -q "^FAIL  oqa_selftest_place_setup_slack_slow_ps -12.5$" \
  "${work}/gate_negative_slack.log"
grep -v unconnected_supply_pins "${work}/met_slack.log" > "${work}/missing_figure.log"
expect fail gate_missing_figure scripts/gate_stage.sh oqa_selftest place "${work}/missing_figure.log"

# ----------------------------------------------------------------------------
# Gate: a listed slack at its row, past its row, and a row without a figure
# ----------------------------------------------------------------------------
echo "oqa_selftest_place_setup_slack_slow_ps  -12.3 ps at placement" > "${work}/pending_listed"
echo "oqa_selftest_place_setup_slack_slow_ps  at placement" > "${work}/pending_no_figure"
sed -E 's/(setup_slack_slow_ps) .*/\1 -12.7/' "${work}/met_slack.log" > "${work}/listed_slack.log"
sed -E 's/(setup_slack_slow_ps) .*/\1 -40.0/' "${work}/met_slack.log" > "${work}/past_row_slack.log"
expect pass gate_listed_at_row env GATE_PENDING="${work}/pending_listed" \
  scripts/gate_stage.sh oqa_selftest place "${work}/listed_slack.log"
expect fail gate_listed_past_row env GATE_PENDING="${work}/pending_listed" \
  scripts/gate_stage.sh oqa_selftest place "${work}/past_row_slack.log"
expect pass gate_past_row_named grep -q "^FAIL  oqa_selftest_place_setup_slack_slow_ps -40.0: worse than" \
  "${work}/gate_listed_past_row.log"
expect fail gate_row_without_figure env GATE_PENDING="${work}/pending_no_figure" \
  scripts/gate_stage.sh oqa_selftest place "${work}/listed_slack.log"

# The slice's routed setup miss taken well past its row in signoff/pending
grep STAGE_CHECK "${slice_finish_log}" \
  | sed -E 's/(setup_slack_slow_ps) .*/\1 -40.0/' > "${work}/slice_past_row.log"
expect fail gate_slice_past_row scripts/gate_stage.sh oqa_slice finish "${work}/slice_past_row.log"
expect pass gate_slice_past_row_named grep -q "^FAIL  oqa_slice_finish_setup_slack_slow_ps -40.0: worse than" \
  "${work}/gate_slice_past_row.log"

echo "${passed} passed, ${failed} failed"
[ "${failed}" -eq 0 ]
