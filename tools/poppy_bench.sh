#!/usr/bin/env bash
# ============================================================================
# poppy_bench.sh : four-state testbench runs in Poppy
# ============================================================================
#
# usage: tools/poppy_bench.sh [-l LANES] [-b BUILD] ["+test=NAME +seed=N" ...]
#
# Each run goes twice, once from unknown state and once from a random
# two-state start of oqa_top.

set -euo pipefail

lanes=8
build_root=build/tb
while getopts "l:b:" option; do
  case "${option}" in
    l) lanes="${OPTARG}" ;;
    b) build_root="${OPTARG}" ;;
    *) echo "usage: $0 [-l LANES] [-b BUILD] [RUN ...]" >&2; exit 2 ;;
  esac
done
shift $((OPTIND - 1))

root="$(cd "$(dirname "$0")/.." && pwd)"
cd "${root}"

runs=("$@")
if [ "${#runs[@]}" -eq 0 ]; then
  runs=("+test=directed" "+test=reset_core" "+test=reset_both" "+test=reuse" "+test=latency"
        "+test=axi_ids")
fi

kit_cells="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
if [ ! -f "${kit_cells}" ]; then
  echo "kit cell models not found at ${kit_cells}"
  exit 1
fi

logs="${build_root}/poppy/lanes${lanes}"
mkdir -p "${logs}"

failed=0
seed=1
for run in "${runs[@]}"; do
  for start in unknown random; do
    name="$(echo "${run}" | sed 's/^+//; s/ +/,/g; s/[^A-Za-z0-9_=,]/_/g'),${start}"
    log="${logs}/${name}.log"
    start_options=()
    if [ "${start}" = "random" ]; then
      start_options=(--two-state=random:"${seed}" --two-state-module oqa_top)
    fi

    status=0
    # shellcheck disable=SC2086
    poppy sim -f tb/oqa_tb.f -v "${kit_cells}" --timescale 1ns/1ps \
      +define+OQA_LANES="${lanes}" --top oqa_tb --seed "${seed}" --threads 1 \
      "${start_options[@]}" ${run} +period_ns=0.7407 > "${log}" 2>&1 || status=$?

    last="$(grep -E '^(NOTE|ERROR|FIGURE|BENCH)' "${log}" | tail -n 1 || true)"
    if [ "${status}" -eq 0 ] && [ "${last}" = "BENCH PASS" ]; then
      printf '%-40s pass\n' "${name}"
    else
      printf '%-40s FAIL (exit %d)\n' "${name}" "${status}"
      grep -m 5 '^ERROR' "${log}" || tail -n 5 "${log}"
      failed=$((failed + 1))
    fi
    seed=$((seed + 1))
  done
done

if [ "${failed}" -ne 0 ]; then
  echo "${failed} four-state runs failed at LANES = ${lanes}"
  exit 1
fi
echo "all four-state runs passed at LANES = ${lanes}"
