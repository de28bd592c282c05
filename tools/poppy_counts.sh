#!/usr/bin/env bash
# ============================================================================
# poppy_counts.sh : testbench runs in Poppy with the activity counter
# ============================================================================
#
# usage: tools/poppy_counts.sh -f SOURCES.f -o OUT [-d DEFINE ...] RUN ...
#
# SOURCES.f lists the bench, the RTL copy and tests/power/oqa_power_counts.sv.
# Each RUN is a plusarg string such as "+test=random +seed=1". OUT receives
# NAME.log and NAME.trace for each run, NAME as scripts/activity_counts.py
# spells it.

set -euo pipefail

sources=""
out=""
defines=()
while getopts "f:o:d:" option; do
  case "${option}" in
    f) sources="${OPTARG}" ;;
    o) out="${OPTARG}" ;;
    d) defines+=("+define+${OPTARG}") ;;
    *) echo "usage: $0 -f SOURCES.f -o OUT [-d DEFINE ...] RUN ..." >&2; exit 2 ;;
  esac
done
shift $((OPTIND - 1))

if [ -z "${sources}" ] || [ -z "${out}" ] || [ "$#" -eq 0 ]; then
  echo "usage: $0 -f SOURCES.f -o OUT [-d DEFINE ...] RUN ..." >&2
  exit 2
fi
if [ ! -f "${sources}" ]; then
  echo "source list ${sources} not found" >&2
  exit 1
fi

kit_cells="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
if [ ! -f "${kit_cells}" ]; then
  echo "kit cell models not found at ${kit_cells}" >&2
  exit 1
fi

command -v poppy > /dev/null || { echo "poppy is not on PATH" >&2; exit 1; }
mkdir -p "${out}"

failed=0
for run in "$@"; do
  name="$(echo "${run}" | sed 's/^+//; s/ +/,/g; s/[^A-Za-z0-9_=,]/_/g')"
  log="${out}/${name}.log"
  trace="${out}/${name}.trace"
  rm -f "${trace}"

  # four-state start, as the project's own Poppy runs; the bench's period last
  status=0
  # shellcheck disable=SC2086
  poppy sim -f "${sources}" -v "${kit_cells}" --timescale 1ns/1ps \
    +define+OQA_LANES=8 "${defines[@]}" --top oqa_tb --top oqa_power_counts \
    --seed 1 --threads 1 --build-threads 4 --cache "${out}/cache" \
    ${run} +period_ns=0.7407 +counts_trace="${trace}" > "${log}" 2>&1 || status=$?

  last="$(grep -E '^(NOTE|ERROR|FIGURE|BENCH)' "${log}" | tail -n 1 || true)"
  if [ "${status}" -eq 0 ] && [ "${last}" = "BENCH PASS" ] && grep -q '^END ' "${trace}" 2> /dev/null; then
    printf '%-28s pass\n' "${name}"
  else
    printf '%-28s FAIL (exit %d)\n' "${name}" "${status}"
    grep -m 5 -E '^ERROR|COUNTS ERROR|error' "${log}" || tail -n 5 "${log}"
    failed=$((failed + 1))
  fi
done

if [ "${failed}" -ne 0 ]; then
  echo "${failed} of $# counted runs failed"
  exit 1
fi
