#!/usr/bin/env bash
# ============================================================================
# selftest.sh : four-state reset check on RTL with a reset removed
# ============================================================================
#
# usage: tests/xcheck/selftest.sh CHECK_SCRIPT [WORK]
#
# CHECK_SCRIPT runs the simulator on the check benches (make xcheck-selftest
# names it). The clean RTL must pass, and each damaged copy must fail with an
# X reported on the port that its flop drives. WORK defaults to
# build/xcheck/selftest.

set -euo pipefail
cd "$(dirname "$0")/../.."

if [ "$#" -lt 1 ] || [ "$#" -gt 2 ] || [ ! -x "$1" ]; then
  echo "usage: $0 CHECK_SCRIPT [WORK]"
  exit 2
fi
check=$1

work=${2:-build/xcheck/selftest}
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
    tail -n 20 "${work}/${name}.log"
    failed=$((failed + 1))
  fi
}

# Copy one RTL file with the reset line of one flop deleted.
damage() {
  local file=$1 line=$2
  mkdir -p "${work}/rtl"
  grep -vF "${line}" "rtl/${file}" > "${work}/rtl/${file}" || true
  if [ "$(grep -cF "${line}" "rtl/${file}")" -ne 1 ] || cmp -s "rtl/${file}" "${work}/rtl/${file}"; then
    echo "FAIL  the damaged copy of ${file} does not lose exactly one line"
    exit 1
  fi
}

# ----------------------------------------------------------------------------
# Clean RTL
# ----------------------------------------------------------------------------
expect pass clean "${check}" -o "${work}/clean"

# ----------------------------------------------------------------------------
# axi_awvalid without reset
# ----------------------------------------------------------------------------
damage oqa_axi_writer.sv "axi_awvalid <= 1'b0;"
expect fail awvalid_top "${check}" -o "${work}/awvalid" -r "${work}/rtl/oqa_axi_writer.sv" oqa_top oqa_merge
expect pass awvalid_top_named grep -q "X or Z on axi_awvalid" "${work}/awvalid/oqa_top.log"
expect pass awvalid_merge_named grep -q "X or Z on axi_awvalid" "${work}/awvalid/oqa_merge.log"
rm -rf "${work}/rtl"

# ----------------------------------------------------------------------------
# pipe_ready without reset
# ----------------------------------------------------------------------------
damage oqa_skid.sv "in_ready <= 1'b0;"
expect fail pipe_ready "${check}" -o "${work}/pipe_ready" -r "${work}/rtl/oqa_skid.sv" oqa_top oqa_slice
expect pass pipe_ready_top_named grep -q "X or Z on pipe_ready" "${work}/pipe_ready/oqa_top.log"
expect pass pipe_ready_slice_named grep -q "X or Z on pipe_ready" "${work}/pipe_ready/oqa_slice.log"
rm -rf "${work}/rtl"

# ----------------------------------------------------------------------------
# apb_pready without reset
# ----------------------------------------------------------------------------
damage oqa_apb_bridge.sv "apb_pready  <= 1'b0;"
expect fail apb_pready "${check}" -o "${work}/apb_pready" -r "${work}/rtl/oqa_apb_bridge.sv" oqa_top
expect pass apb_pready_named grep -q "X or Z on apb_pready" "${work}/apb_pready/oqa_top.log"
rm -rf "${work}/rtl"

# ----------------------------------------------------------------------------
# IRQ_ENABLE without reset, seen on apb_irq once an error is flagged
# ----------------------------------------------------------------------------
damage oqa_regfile.sv "irq_enable <= '0;"
expect fail apb_irq "${check}" -o "${work}/apb_irq" -r "${work}/rtl/oqa_regfile.sv" oqa_top
expect pass apb_irq_named grep -q "X or Z on apb_irq" "${work}/apb_irq/oqa_top.log"

echo "${passed} passed, ${failed} failed"
[ "${failed}" -eq 0 ]
