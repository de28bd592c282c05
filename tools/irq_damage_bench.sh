#!/usr/bin/env bash
# ============================================================================
# irq_damage_bench.sh : testbench runs in Poppy on a given source list
# ============================================================================
#
# usage: tools/irq_damage_bench.sh -f LIST -o LOGS ["+test=NAME" ...]
#
# Runs go in four states from unknown state. The exit is 0 when every run
# passed, 1 when the bench failed one, and 2 when a run gave no verdict
# (build error, crash or time-out).

set -euo pipefail

list=""
logs=""
while getopts "f:o:" option; do
  case "${option}" in
    f) list="${OPTARG}" ;;
    o) logs="${OPTARG}" ;;
    *) echo "usage: $0 -f LIST -o LOGS [RUN ...]" >&2; exit 2 ;;
  esac
done
shift $((OPTIND - 1))
if [ -z "${list}" ] || [ -z "${logs}" ]; then
  echo "usage: $0 -f LIST -o LOGS [RUN ...]" >&2
  exit 2
fi
list="$(realpath "${list}")"
logs="$(realpath -m "${logs}")"

# the bench reads tests/cases relative to the repository
root="$(cd "$(dirname "$0")/.." && pwd)"
cd "${root}"

runs=("$@")
if [ "${#runs[@]}" -eq 0 ]; then
  runs=("+test=irq")
fi

# ----------------------------------------------------------------------------
# Tool and kit
# ----------------------------------------------------------------------------
if ! command -v poppy > /dev/null; then
  echo "ERROR poppy is not on PATH"
  exit 2
fi
kit_cells="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
if [ ! -f "${kit_cells}" ]; then
  echo "ERROR kit cell models not found at ${kit_cells}"
  exit 2
fi
if [ ! -f "${list}" ]; then
  echo "ERROR source list ${list} not found"
  exit 2
fi
mkdir -p "${logs}"

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
failed=0
broken=0
for run in "${runs[@]}"; do
  name="$(echo "${run}" | sed 's/^+//; s/ +/,/g; s/[^A-Za-z0-9_=,]/_/g')"
  log="${logs}/${name}.log"

  # three build threads and the simulation thread keep a run to four
  status=0
  # shellcheck disable=SC2086
  timeout 600 poppy sim -f "${list}" -v "${kit_cells}" --timescale 1ns/1ps \
    +define+OQA_LANES=8 --top oqa_tb --seed 1 --threads 1 --build-threads 3 \
    ${run} +period_ns=0.7407 > "${log}" 2>&1 || status=$?

  verdict="$(grep -E '^BENCH (PASS|FAIL)$' "${log}" | tail -n 1 || true)"
  if [ "${status}" -eq 0 ] && [ "${verdict}" = "BENCH PASS" ]; then
    printf 'pass    %s\n' "${name}"
  elif [ -n "${verdict}" ]; then
    printf 'FAIL    %s  (exit %d) %s\n' "${name}" "${status}" "$(grep -m 1 '^ERROR' "${log}" || true)"
    failed=$((failed + 1))
  else
    printf 'BROKEN  %s  (exit %d, no bench verdict, log %s)\n' "${name}" "${status}" "${log}"
    grep -m 3 -E ': error|^ERROR' "${log}" || tail -n 3 "${log}"
    broken=$((broken + 1))
  fi
done

if [ "${broken}" -ne 0 ]; then
  exit 2
fi
if [ "${failed}" -ne 0 ]; then
  exit 1
fi
