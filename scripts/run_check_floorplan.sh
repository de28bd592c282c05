#!/usr/bin/env bash
# ============================================================================
# run_check_floorplan.sh : floorplan and scan targets of one placed level
# ============================================================================
#
# scripts/run_check_floorplan.sh LEVEL [DEF]
# Without DEF the level's placed DEF is checked. At the top, the partitions'
# abstracts are read too.

set -euo pipefail
cd "$(dirname "$0")/.."

level=$1
results() {
  echo "build/$1/flow/results/asap7/$1/base"
}
design=${2:-$(results "${level}")/3_place.odb.def}

lefs=""
if [ "${level}" = oqa_top ]; then
  lefs="$(results oqa_slice)/oqa_slice.lef $(results oqa_merge)/oqa_merge.lef"
fi

CHECK_LEVEL="${level}" CHECK_DESIGN="${design}" CHECK_LEFS="${lefs}" \
  openroad -exit -no_splash scripts/check_floorplan.tcl
