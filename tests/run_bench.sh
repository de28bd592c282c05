#!/usr/bin/env bash
# ============================================================================
# run_bench.sh : build the testbench at one LANES and run it
# ============================================================================
#
# usage: tests/run_bench.sh [-l LANES] [-s SEED] [-b BUILD] ["+test=NAME +seed=N" ...]

set -euo pipefail

lanes=8
start_seed=1
build_root=build/tb
while getopts "l:s:b:" option; do
  case "${option}" in
    l) lanes="${OPTARG}" ;;
    s) start_seed="${OPTARG}" ;;
    b) build_root="${OPTARG}" ;;
    *) echo "usage: $0 [-l LANES] [-s SEED] [-b BUILD] [RUN ...]" >&2; exit 2 ;;
  esac
done
shift $((OPTIND - 1))

root="$(cd "$(dirname "$0")/.." && pwd)"
cd "${root}"

# ============================================================================
# Run list
# ============================================================================

runs=("$@")
if [ "${#runs[@]}" -eq 0 ]; then
  if [ "${lanes}" -eq 8 ]; then
    runs=("+test=workload" "+test=latency" "+test=reset_core" "+test=reset_apb"
          "+test=reset_both" "+test=reuse" "+test=markers" "+test=axi"
          "+test=directed" "+test=random +seed=1" "+test=random +seed=2" "+test=irq")
  else
    runs=("+test=directed" "+test=markers" "+test=random +seed=1" "+test=axi_ids")
  fi
fi

# ============================================================================
# Build
# ============================================================================

build="${build_root}/lanes${lanes}"
mkdir -p "${build}/logs"

# the clock gate wrapper instantiates a kit cell, whose model comes from the platform
kit_cells="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
if [ ! -f "${kit_cells}" ]; then
  echo "kit cell models not found at ${kit_cells}"
  exit 1
fi

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module oqa_tb -DOQA_LANES="${lanes}" --timescale 1ns/1ps \
  -f tb/oqa_tb.f -v "${kit_cells}" --Mdir "${build}/obj" -o oqa_tb \
  > "${build}/logs/build.log" 2>&1 || {
    tail -n 30 "${build}/logs/build.log"
    echo "build failed at LANES = ${lanes}"
    exit 1
  }

# ============================================================================
# Runs
# ============================================================================

period_ns=0.7407
failed=0
total_ns=0
seed="${start_seed}"
for run in "${runs[@]}"; do
  name="$(echo "${run}" | sed 's/^+//; s/ +/,/g; s/[^A-Za-z0-9_=,]/_/g')"
  log="${build}/logs/${name}.log"
  began=$(date +%s%N)

  # the memory models and every unset flop start from random values
  status=0
  # shellcheck disable=SC2086
  "${build}/obj/oqa_tb" ${run} +verilator+rand+reset+2 +verilator+seed+"${seed}" \
    +period_ns="${period_ns}" > "${log}" 2>&1 || status=$?
  ended=$(date +%s%N)
  total_ns=$((total_ns + ended - began))
  seconds=$(awk -v a="${began}" -v b="${ended}" 'BEGIN { printf "%.1f", (b - a) / 1e9 }')

  # Verilator's own closing lines start with "- "
  last="$(grep -v '^- ' "${log}" | tail -n 1)"
  figures="$(grep '^FIGURE' "${log}" | grep -v 'FIGURE cycles' | tr '\n' ' ' || true)"
  if [ "${status}" -eq 0 ] && [ "${last}" = "BENCH PASS" ]; then
    printf '%-28s pass  %6s s  %s\n' "${name}" "${seconds}" "${figures}"
  else
    printf '%-28s FAIL  %6s s  %s\n' "${name}" "${seconds}" "${figures}"
    grep -m 5 '^ERROR' "${log}" || tail -n 5 "${log}"
    failed=$((failed + 1))
  fi
  seed=$((seed + 1))
done

awk -v t="${total_ns}" 'BEGIN { printf "runs took %.1f s together\n", t / 1e9 }'
if [ "${failed}" -ne 0 ]; then
  echo "${failed} of ${#runs[@]} runs failed at LANES = ${lanes}"
  exit 1
fi
echo "all ${#runs[@]} runs passed at LANES = ${lanes}"
