#!/usr/bin/env bash
# ============================================================================
# poppy_scan.sh : scan shift simulation of the routed netlists
# ============================================================================
#
# usage: tools/poppy_scan.sh [-o DIR] [-k] [-n MODULE=NETLIST] [-r MODULE=REPORT] [LEVEL ...]

set -euo pipefail

root="$(cd "$(dirname "$0")/.." && pwd)"
cd "${root}"

out=build/scan
keep=0
declare -A netlists=()
declare -A reports=()
while getopts "o:kn:r:" option; do
  case "${option}" in
    o) out="${OPTARG}" ;;
    k) keep=1 ;;
    n) netlists["${OPTARG%%=*}"]="${OPTARG#*=}" ;;
    r) reports["${OPTARG%%=*}"]="${OPTARG#*=}" ;;
    *) echo "usage: $0 [-o DIR] [-k] [-n MODULE=NETLIST] [-r MODULE=REPORT] [LEVEL ...]" >&2; exit 2 ;;
  esac
done
shift $((OPTIND - 1))
levels=("$@")
if [ "${#levels[@]}" -eq 0 ]; then
  levels=(oqa_slice oqa_merge oqa_top)
fi

# ----------------------------------------------------------------------------
# Tools and kit
# ----------------------------------------------------------------------------
for tool in poppy python3 tclsh; do
  if ! command -v "${tool}" > /dev/null; then
    echo "ERROR ${tool} is not on PATH"
    exit 1
  fi
done
kit="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell"
kit_models=("${kit}"/asap7sc7p5t_*.v)
if [ ! -f "${kit_models[0]}" ]; then
  echo "ERROR no kit cell models in ${kit}"
  exit 1
fi
macros=(models/fakeram7_128x64.sv models/fakeregfile_128x64.sv)
for file in "${macros[@]}" tests/scan/trace_chains.py tests/scan/make_bench.py tests/scan/shift_clocks.tcl; do
  if [ ! -f "${file}" ]; then
    echo "ERROR ${file} is missing"
    exit 1
  fi
done

# ----------------------------------------------------------------------------
# Netlist copies
# ----------------------------------------------------------------------------
# The layout may be rebuilt during a run, so the routed netlists and chain
# reports are copied first. -k keeps the copies of an earlier run, and -n and
# -r name other files.
copies="${out}/netlists"
mkdir -p "${copies}"

# The top's final netlist and chains are those of its ECO stage.
variant() {
  if [ "$1" = oqa_top ]; then echo eco; else echo base; fi
}

layout_netlist() {
  echo "build/$1/flow/results/asap7/$1/$(variant "$1")/6_final.v"
}

needed=()
for level in "${levels[@]}"; do
  case "${level}" in
    oqa_top) needed+=(oqa_top oqa_slice oqa_merge) ;;
    oqa_slice|oqa_merge) needed+=("${level}") ;;
    *) echo "ERROR unknown level ${level}"; exit 2 ;;
  esac
done
for module in $(printf '%s\n' "${needed[@]}" | sort -u); do
  if [ -z "${netlists[${module}]:-}" ]; then
    if [ "${keep}" -eq 0 ]; then
      source_file="$(layout_netlist "${module}")"
      if [ ! -s "${source_file}" ]; then
        echo "ERROR no routed netlist of ${module} (${source_file:-none})"
        exit 1
      fi
      cp "${source_file}" "${copies}/${module}.v.part"
      mv "${copies}/${module}.v.part" "${copies}/${module}.v"
      echo "${module} netlist: ${source_file} $(md5sum < "${copies}/${module}.v" | cut -c1-12)"
    fi
    netlists[${module}]="${copies}/${module}.v"
  fi
  if [ -z "${reports[${module}]:-}" ]; then
    if [ "${keep}" -eq 0 ]; then
      source_file="build/${module}/flow/reports/asap7/${module}/$(variant "${module}")/scan_chains.rpt"
      if [ ! -s "${source_file}" ]; then
        echo "ERROR no chain report of ${module} (${source_file})"
        exit 1
      fi
      cp "${source_file}" "${copies}/${module}.scan_chains.rpt"
    fi
    reports[${module}]="${copies}/${module}.scan_chains.rpt"
  fi
done

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------
failed=0
passed=0
for level in "${levels[@]}"; do
  modules=("${level}")
  if [ "${level}" = oqa_top ]; then
    modules+=(oqa_slice oqa_merge)
  fi
  work="${out}/${level}"
  rm -rf "${work}"
  mkdir -p "${work}"

  trace_options=()
  bench_options=()
  for module in "${modules[@]}"; do
    for file in "${netlists[${module}]}" "${reports[${module}]}"; do
      if [ ! -s "${file}" ]; then
        echo "ERROR ${file} is missing"
        exit 1
      fi
    done
    trace_options+=(--netlist "${netlists[${module}]}" --report "${module}=${reports[${module}]}")
    bench_options+=(--netlist "${netlists[${module}]}")
  done
  for file in "${macros[@]}"; do
    trace_options+=(--macro "${file}")
  done

  # shift periods from the level's constraints
  clock_options=()
  if ! tclsh tests/scan/shift_clocks.tcl "constraints/${level}.sdc" > "${work}/clocks.txt"; then
    echo "ERROR no shift clocks in constraints/${level}.sdc"
    exit 1
  fi
  while read -r _ name period_ps; do
    clock_options+=(--clock "${name}=$(awk -v ps="${period_ps}" 'BEGIN { print ps / 1000 }')")
  done < "${work}/clocks.txt"

  # chain trace against the layout's report
  began=${SECONDS}
  trace_status=0
  python3 tests/scan/trace_chains.py "${level}" "${trace_options[@]}" --kit "${kit}" \
    --out "${work}/chains.json" > "${work}/trace.log" 2>&1 || trace_status=$?
  cat "${work}/trace.log"
  trace_seconds=$((SECONDS - began))
  trace_pass=0
  if [ "${trace_status}" -eq 0 ] && [ "$(tail -n 1 "${work}/trace.log")" = "TRACE PASS" ]; then
    trace_pass=1
  fi

  # The shift runs even when the trace fails, so that a broken chain shows
  # in simulation too; only a trace that wrote no chains stops here.
  sim_pass=0
  sim_seconds=0
  if [ "${trace_status}" -le 1 ] && [ -s "${work}/chains.json" ]; then
    began=${SECONDS}
    bench_status=0
    python3 tests/scan/make_bench.py "${level}" --chains "${work}/chains.json" "${bench_options[@]}" \
      "${clock_options[@]}" --kit "${kit}" --out "${work}/bench" > "${work}/bench.log" 2>&1 || bench_status=$?
    cat "${work}/bench.log"
    if [ "${bench_status}" -eq 0 ]; then
      kit_options=()
      for file in "${kit_models[@]}"; do
        kit_options+=(-v "${file}")
      done
      sim_status=0
      poppy sim -f "${work}/bench/files.f" "${macros[@]}" "${kit_options[@]}" -nospecify \
        --timescale 1ns/1ps --top scan_tb --seed 1 --threads 4 --build-threads 4 \
        > "${work}/sim.log" 2>&1 || sim_status=$?
      grep -E '^(CHAIN|ERROR|SCAN)' "${work}/sim.log" | head -n 60 || true
      if [ "${sim_status}" -eq 0 ] && grep -qx 'SCAN PASS' "${work}/sim.log" \
         && ! grep -q '^SCAN FAIL' "${work}/sim.log"; then
        sim_pass=1
      elif ! grep -q '^SCAN' "${work}/sim.log"; then
        echo "ERROR the simulator ended without a result (exit ${sim_status})"
        tail -n 20 "${work}/sim.log"
      fi
    fi
    sim_seconds=$((SECONDS - began))
  fi

  verdict=FAIL
  if [ "${trace_pass}" -eq 1 ] && [ "${sim_pass}" -eq 1 ]; then
    verdict=pass
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  echo "${level}: trace $([ "${trace_pass}" -eq 1 ] && echo pass || echo FAIL) (${trace_seconds} s)," \
       "shift $([ "${sim_pass}" -eq 1 ] && echo pass || echo FAIL) (${sim_seconds} s): ${verdict}"
  echo
done

echo "${passed} passed, ${failed} failed"
[ "${failed}" -eq 0 ]
