#!/usr/bin/env bash
# ============================================================================
# poppy_xcheck.sh : four-state reset check of every level in Poppy
# ============================================================================
#
# usage: tools/poppy_xcheck.sh [-l LANES] [-s SEED] [-o DIR] [-r FILE] [LEVEL ...]
#
# Levels default to oqa_top, oqa_slice and oqa_merge. -r FILE runs FILE in
# place of the RTL file of the same name, at every level that reads it.

set -euo pipefail

root="$(cd "$(dirname "$0")/.." && pwd)"
cd "${root}"

lanes=8
seed=1
out=""
replacement=""
while getopts "l:s:o:r:" option; do
  case "${option}" in
    l) lanes="${OPTARG}" ;;
    s) seed="${OPTARG}" ;;
    o) out="${OPTARG}" ;;
    r) replacement="${OPTARG}" ;;
    *) echo "usage: $0 [-l LANES] [-s SEED] [-o DIR] [-r FILE] [LEVEL ...]" >&2; exit 2 ;;
  esac
done
shift $((OPTIND - 1))
levels=("$@")
if [ "${#levels[@]}" -eq 0 ]; then
  levels=(oqa_top oqa_slice oqa_merge)
fi
out="${out:-build/xcheck/lanes${lanes}}"

# ----------------------------------------------------------------------------
# Tool and kit
# ----------------------------------------------------------------------------
if ! command -v poppy > /dev/null; then
  echo "ERROR poppy is not on PATH"
  exit 1
fi
kit_cells="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
if [ ! -f "${kit_cells}" ]; then
  echo "ERROR kit cell models not found at ${kit_cells}"
  exit 1
fi
if [ -n "${replacement}" ] && [ ! -f "${replacement}" ]; then
  echo "ERROR ${replacement} not found"
  exit 1
fi

mkdir -p "${out}"
echo "poppy: $(poppy --version)" > "${out}/version.txt"

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
failed=0
replaced=0
for level in "${levels[@]}"; do
  case "${level}" in
    oqa_top)   list=tests/xcheck/oqa_xcheck_top.f;   bench=oqa_xcheck_tb ;;
    oqa_slice) list=tests/xcheck/oqa_xcheck_slice.f; bench=oqa_xcheck_slice_tb ;;
    oqa_merge) list=tests/xcheck/oqa_xcheck_merge.f; bench=oqa_xcheck_merge_tb ;;
    *) echo "ERROR unknown level ${level}"; exit 2 ;;
  esac
  if [ ! -f "${list}" ]; then
    echo "ERROR ${list} not found"
    exit 1
  fi

  run_list="${out}/${level}.f"
  cp "${list}" "${run_list}"
  if [ -n "${replacement}" ]; then
    original="rtl/$(basename "${replacement}")"
    if grep -qx "${original}" "${list}"; then
      sed -i "s#^${original}\$#${replacement}#" "${run_list}"
      replaced=$((replaced + 1))
    fi
  fi

  log="${out}/${level}.log"
  began=$(date +%s%N)
  status=0
  timeout 600 poppy sim -f "${run_list}" -v "${kit_cells}" --timescale 1ns/1ps \
    +define+OQA_LANES="${lanes}" --top "${bench}" --seed "${seed}" \
    --threads 1 --build-threads 4 > "${log}" 2>&1 || status=$?
  ended=$(date +%s%N)
  seconds=$(awk -v t=$((ended - began)) 'BEGIN { printf "%.1f", t / 1e9 }')

  last="$(grep -E '^(NOTE|ERROR|FIGURE|BENCH)' "${log}" | tail -n 1 || true)"
  errors="$(grep -c '^ERROR' "${log}" || true)"
  if [ "${status}" -eq 0 ] && [ "${last}" = "BENCH PASS" ] && [ "${errors}" -eq 0 ]; then
    printf '%-10s pass  %s s  %s\n' "${level}" "${seconds}" "$(grep -m 1 'checks' "${log}" | sed 's/^NOTE  //')"
  else
    printf '%-10s FAIL  %s s  (exit %d, %d errors)\n' "${level}" "${seconds}" "${status}" "${errors}"
    grep -m 5 '^ERROR' "${log}" || tail -n 5 "${log}"
    failed=$((failed + 1))
  fi
done

if [ -n "${replacement}" ] && [ "${replaced}" -eq 0 ]; then
  echo "ERROR no level reads rtl/$(basename "${replacement}")"
  exit 1
fi
if [ "${failed}" -ne 0 ]; then
  echo "${failed} four-state reset checks failed at LANES = ${lanes}"
  exit 1
fi
echo "all four-state reset checks passed at LANES = ${lanes}"
