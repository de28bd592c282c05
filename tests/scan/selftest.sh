#!/usr/bin/env bash
# ============================================================================
# selftest.sh : scan shift check on damaged merge netlists
# ============================================================================
#
# usage: SCAN_SIM=RUNNER tests/scan/selftest.sh

set -euo pipefail
cd "$(dirname "$0")/../.."

# the scan shift runner, which stands in tools/
runner="${SCAN_SIM:-}"
if [ -z "${runner}" ] || [ ! -x "${runner}" ]; then
  echo "FAIL  SCAN_SIM does not name the scan shift runner (${runner:-unset})"
  exit 1
fi

work=build/scan/selftest
rm -rf "${work}"
mkdir -p "${work}"

results=build/oqa_merge/flow/results/asap7/oqa_merge/base
report=build/oqa_merge/flow/reports/asap7/oqa_merge/base/scan_chains.rpt
for file in "${results}/6_final.v" "${report}"; do
  if [ ! -s "${file}" ]; then
    echo "FAIL  ${file} is missing"
    exit 1
  fi
done
cp "${results}/6_final.v" "${work}/merge.v"
cp "${report}" "${work}/merge.scan_chains.rpt"
kit="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell"

# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------
passed=0
failed=0

# expect CASE NETLIST EXIT TRACE SHIFT: the runner's exit and each stage's verdict
expect() {
  local name=$1 netlist=$2 wanted_exit=$3 wanted_trace=$4 wanted_shift=$5
  local log="${work}/${name}.log" status=0
  if [ ! -s "${netlist}" ]; then
    echo "FAIL  ${name}: ${netlist} was not made"
    failed=$((failed + 1))
    return
  fi
  "${runner}" -o "${work}/${name}" -n "oqa_merge=${netlist}" \
    -r "oqa_merge=${work}/merge.scan_chains.rpt" oqa_merge > "${log}" 2>&1 || status=$?
  local verdict
  verdict="$(grep -E '^oqa_merge: trace ' "${log}" | tail -n 1 || true)"
  local trace shift
  trace="$(sed -nE 's/^oqa_merge: trace (pass|FAIL).*/\1/p' <<< "${verdict}")"
  shift="$(sed -nE 's/.*, shift (pass|FAIL).*/\1/p' <<< "${verdict}")"
  local outcome="exit $([ "${status}" -eq 0 ] && echo 0 || echo 1), trace ${trace:-none}, shift ${shift:-none}"
  if [ "$([ "${status}" -eq 0 ] && echo 0 || echo 1)" = "${wanted_exit}" ] \
     && [ "${trace}" = "${wanted_trace}" ] && [ "${shift}" = "${wanted_shift}" ]; then
    echo "PASS  ${name}: ${outcome}"
    passed=$((passed + 1))
  else
    echo "FAIL  ${name}: ${outcome}; expected exit ${wanted_exit}, trace ${wanted_trace}, shift ${wanted_shift}"
    tail -n 20 "${log}"
    failed=$((failed + 1))
  fi
  grep -E '^ERROR' "${log}" | head -n 4 | sed 's/^/      /' || true
}

damage() {
  local kind=$1 status=0
  python3 tests/scan/damage_netlist.py "${kind}" "${work}/merge.v" "${work}/merge.scan_chains.rpt" \
    "${work}/merge_${kind}.v" --kit "${kit}" --macro models/fakeram7_128x64.sv \
    --macro models/fakeregfile_128x64.sv > "${work}/damage_${kind}.log" 2>&1 || status=$?
  sed 's/^/      /' "${work}/damage_${kind}.log"
  if [ "${status}" -ne 0 ]; then
    rm -f "${work}/merge_${kind}.v"
  fi
}

# the routed merge as it stands
expect merge_final "${work}/merge.v" 0 pass pass

# links exchanged between two chains, and one SI tied low
damage swap
expect merge_swap "${work}/merge_swap.v" 1 FAIL FAIL
damage tie
expect merge_tie "${work}/merge_tie.v" 1 FAIL FAIL

# A clock gate whose test enable follows its functional enable leaves the
# chains behind it unknown.
damage gate
expect merge_gate "${work}/merge_gate.v" 1 FAIL FAIL

# Two flops exchanged in one chain, or a link buffer turned into an inverter,
# keep a chain that shifts as traced, so only the trace catches them: the
# order against the layout's report, the inversion against the stitch rule.
damage order
expect merge_order "${work}/merge_order.v" 1 FAIL pass
damage invert
expect merge_invert "${work}/merge_invert.v" 1 FAIL pass

echo "${passed} passed, ${failed} failed"
[ "${failed}" -eq 0 ]
