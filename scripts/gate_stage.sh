#!/usr/bin/env bash
# ============================================================================
# gate_stage.sh : hold a stage's landing figures to zero or to pending
# ============================================================================
#
# scripts/gate_stage.sh LEVEL STAGE LOG
# LOG holds the 'STAGE_CHECK name value' lines of flow/common/check_stage.tcl.
# A count must be 0 and a slack at least 0, unless signoff/pending has a row
# keyed LEVEL_STAGE_name. A missing figure fails.

set -euo pipefail

level=$1
stage=$2
log=$3
pending="$(dirname "$0")/../signoff/pending"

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
  elif [ -f "${pending}" ] && grep -q "^${key}[[:space:]]" "${pending}"; then
    echo "OPEN  ${key} ${value} (listed in pending)"
  else
    echo "FAIL  ${key} ${value}"
    misses=$((misses + 1))
  fi
done

if [ "${misses}" -ne 0 ]; then
  echo "gate ${level} ${stage}: ${misses} unlisted misses"
  exit 1
fi
echo "gate ${level} ${stage}: pass"
