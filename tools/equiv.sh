#!/usr/bin/env bash
# ==============================================================================
# equiv.sh : eqcheck of one level's netlist against its RTL
# ==============================================================================
#
# Usage: tools/equiv.sh LEVEL NETLIST OUT_DIR [STAGES_DIR] [--scan]
# --scan takes scan_out off both designs, for a netlist with stitched chains.
# LANES in the environment gives the OQA_LANES define, as for synthesis.
# Only exit 0 of eqcheck is a pass.

set -euo pipefail

level=$1
netlist=$2
out_dir=$3
stages=${4:-}
scan=0
if [[ ${5:-} == --scan || ${4:-} == --scan ]]; then
  scan=1
  [[ $stages == --scan ]] && stages=
fi

lib_dir=$(cd "${SYNTH_LIB_DIR:-build/synth_scratch/liberty}" && pwd -P)
vts="LVT RVT SLVT"

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

# eqcheck refuses symbolic links in a path and inputs in its own folder, so it
# runs in the real output folder with every input one folder below.
mkdir -p "$out_dir"
out_dir=$(cd "$out_dir" && pwd -P)
rm -rf "$out_dir/inputs"
mkdir -p "$out_dir/inputs"

libraries=()
for vt in $vts; do
  libraries+=("$lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib"
              "$lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib"
              "$lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib"
              "$lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib"
              "$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done
libraries+=("$lib_dir/fakeregfile_128x64.lib" "$lib_dir/fakeram7_128x64.lib")
for liberty in "${libraries[@]}"; do
  [[ -f $liberty ]] || { echo "equiv.sh: missing $liberty (make synth-libs)" >&2; exit 5; }
done

ref_options=(--top "$level" -y rtl)
sources=(rtl/oqa_pkg.sv "rtl/$level.sv")
if [[ -n ${LANES:-} ]]; then
  ref_options+=(-D "OQA_LANES=$LANES")
fi
if [[ $level == oqa_top ]]; then
  ref_options+=(--blackbox oqa_slice --blackbox oqa_merge)
  sources=(rtl/oqa_pkg.sv rtl/oqa_slice.sv rtl/oqa_merge.sv rtl/oqa_top.sv)
  clocks="['clk', 'pclk']"
else
  clocks="['clk']"
fi
if (( scan )); then
  ref_options+=(--remove-port scan_out)
fi

# Reference
for liberty in "${libraries[@]}"; do ref_options+=(--lib "$liberty"); done
gatesyn ref "${ref_options[@]}" --findings "$out_dir/inputs/ref.findings" \
  -o "$out_dir/inputs/ref.v" "${sources[@]}" > "$out_dir/ref.log" 2>&1 \
  || { tail -20 "$out_dir/ref.log"; echo "equiv.sh: reference not written" >&2; exit 4; }

# Netlist copy, with scan_out turned into an inner wire where chains are stitched
if (( scan )); then
  python3 - "$netlist" "$out_dir/inputs/net.v" "$level" <<'PYTHON'
import re, sys
source, target, top = sys.argv[1:4]
text = open(source).read()
start = re.search(r'\bmodule\s+' + re.escape(top) + r'\s*\(', text)
if not start:
    sys.exit(f"module {top} not found in {source}")
header_end = text.index(');', start.end())
header = text[start.end():header_end]
header = re.sub(r'\s*\bscan_out\b\s*,', '', header, count=1)
header = re.sub(r',\s*\bscan_out\b', '', header, count=1)
body = text[header_end:]
body, count = re.subn(r'\boutput(\s*\[\d+:\d+\])?\s+scan_out\s*;', r'wire\1 scan_out;', body, count=1)
if count != 1:
    sys.exit(f"no output declaration of scan_out in {source}")
open(target, 'w').write(text[:start.end()] + header + body)
PYTHON
else
  cp "$netlist" "$out_dir/inputs/net.v"
fi

hints=""
if [[ -n $stages ]]; then
  cp -r "$stages" "$out_dir/inputs/stages"
  hints="hints: ['inputs/stages']"
fi

# ------------------------------------------------------------------------------
# Job
# ------------------------------------------------------------------------------

liberty_list=$(printf "'%s', " "${libraries[@]}")
cat > "$out_dir/job.yaml" <<JOB
input_paths:
  - ['inputs/ref.v', 'inputs/ref.v.boxes']
  - ['inputs/net.v', 'inputs/ref.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [${liberty_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: $clocks
constants: {scan_en: 0, test_mode: 0}
report_json: report.json
log_file: eqcheck.log
threads: ${EQUIV_THREADS:-8}
budget_wall_s: 3600
JOB
if [[ $level == oqa_top ]]; then
  # Two clocks: glitches and crossings are left to the crossing check.
  echo "control_rule: off" >> "$out_dir/job.yaml"
fi
[[ -n $hints ]] && echo "$hints" >> "$out_dir/job.yaml"

# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------

set +e
(cd "$out_dir" && eqcheck --config job.yaml > run.log 2>&1)
status=$?
set -e
tail -5 "$out_dir/run.log"
if (( status == 0 )); then
  echo "equiv.sh: $level equivalent"
else
  echo "equiv.sh: $level FAILED (eqcheck exit $status)" >&2
fi
exit $status
