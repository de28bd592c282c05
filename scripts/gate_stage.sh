#!/usr/bin/env bash
# ============================================================================
# gate_stage.sh : hold a stage's landing figures to zero or to pending
# ============================================================================
#
# scripts/gate_stage.sh LEVEL STAGE LOG
# LOG holds the 'STAGE_CHECK name value' lines of flow/common/check_stage.tcl.
# A count must be 0 and a slack at least 0, unless signoff/pending has a row
# keyed LEVEL_STAGE_name whose first field is the figure the miss stands at.
# A listed slack may then read at most SLACK_TOLERANCE_PS worse than its row,
# and a listed count no more than its row. A missing figure, or a row without
# one, fails. GATE_PENDING names another list, for the gate's own test.

set -euo pipefail

level=$1
stage=$2
log=$3
pending=${GATE_PENDING:-"$(dirname "$0")/../signoff/pending"}

if [ ! -s "${log}" ]; then
  echo "FAIL  ${level} ${stage}: no log at ${log}"
  exit 1
fi

# figures the stage must report
required=(illegal_macros placement_errors unconnected_supply_pins
          setup_slack_slow_ps hold_slack_slow_ps setup_slack_fast_ps hold_slack_fast_ps)
case "${stage}" in
  route|finish) required+=(unrouted_nets router_violations) ;;
esac

# a row may give its figure rounded
SLACK_TOLERANCE_PS=0.5

misses=0
for name in "${required[@]}"; do
  value=$(awk -v n="${name}" '$1 == "STAGE_CHECK" && $2 == n { v = $3 } END { print v }' "${log}")
  key="${level}_${stage}_${name}"
  if [ -z "${value}" ]; then
    echo "FAIL  ${key}: not reported"
    misses=$((misses + 1))
    continue
  fi
  if ! [[ "${value}" =~ ^-?[0-9]+(\.[0-9]+)?$ ]]; then
    echo "FAIL  ${key}: unreadable value '${value}'"
    misses=$((misses + 1))
    continue
  fi
  case "${name}" in
    *_slack_*) bad=$(awk -v v="${value}" 'BEGIN { print (v < 0) ? 1 : 0 }') ;;
    *)         bad=$(awk -v v="${value}" 'BEGIN { print (v != 0) ? 1 : 0 }') ;;
  esac
  if [ "${bad}" -eq 0 ]; then
    echo "PASS  ${key} ${value}"
    continue
  fi

  row=""
  if [ -f "${pending}" ]; then
    row=$(awk -v k="${key}" '$1 == k { print; exit }' "${pending}")
  fi
  if [ -z "${row}" ]; then
    echo "FAIL  ${key} ${value}"
    misses=$((misses + 1))
    continue
  fi

  listed=$(echo "${row}" | awk '{ print $2 }')
  if ! [[ "${listed}" =~ ^[-+]?[0-9]+(\.[0-9]+)?$ ]]; then
    echo "FAIL  ${key} ${value}: its pending row gives no figure ('${listed}')"
    misses=$((misses + 1))
    continue
  fi
  case "${name}" in
    *_slack_*) worse=$(awk -v v="${value}" -v f="${listed}" -v t="${SLACK_TOLERANCE_PS}" \
                 'BEGIN { print (v < f - t) ? 1 : 0 }') ;;
    *)         worse=$(awk -v v="${value}" -v f="${listed}" 'BEGIN { print (v > f) ? 1 : 0 }') ;;
  esac
  if [ "${worse}" -eq 0 ]; then
    echo "OPEN  ${key} ${value} (listed in pending at ${listed})"
  else
    echo "FAIL  ${key} ${value}: worse than its pending row's ${listed}"
    misses=$((misses + 1))
  fi
done

if [ "${misses}" -ne 0 ]; then
  echo "gate ${level} ${stage}: ${misses} misses unlisted or past their rows"
  exit 1
fi
echo "gate ${level} ${stage}: pass"
