#!/bin/bash
# ============================================================================
# run_proof.sh
# Prove that a lane's extra bank reads change no port
# ============================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/formal/mutant_read
out=${PROOF_BUILD:-$root/build/formal/mutant_read}
timeout_s=${PROOF_TIMEOUT:-900}

for tool in yosys sby timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "PROOF FAIL: $tool not found" >&2
    exit 1
  fi
done

# Variants of the lane, each from one edit of the frozen RTL
read_line='  assign read_enable  = close_read || s1_valid;'
variant_line() {
  case "$1" in
    mutant97|scan_capture) echo "  assign read_enable  = close_read || 1'b1;" ;;
    no_s1_read) echo "  assign read_enable  = close_read;" ;;
    free_word)  echo "$read_line" ;;
    *) echo "PROOF FAIL: unknown case $1" >&2; return 1 ;;
  esac
}

prepare() {
  local name=$1 source=$2 dir=$3
  cat > "$dir/prep_$name.ys" <<SCRIPT
read_slang $root/rtl/oqa_pkg.sv $source $root/rtl/oqa_clock_gate.sv $here/icg_model.sv $here/bank_stub.sv --top oqa_lane
hierarchy -top oqa_lane
proc
flatten
expose -evert -sep _ t:oqa_ram_1r1w_128x64
rename oqa_lane oqa_lane_$name
select oqa_lane_$name
write_rtlil -selected $dir/lane_$name.il
SCRIPT
  yosys -q -l "$dir/prep_$name.log" "$dir/prep_$name.ys"
}

run_case() {
  local case=$1 dir=$out/$1
  rm -rf "$dir"
  mkdir -p "$dir"

  local edit
  edit=$(variant_line "$case")
  if [ "$(grep -cxF "$read_line" "$root/rtl/oqa_lane.sv")" != 1 ]; then
    echo "PROOF FAIL: the read enable line of rtl/oqa_lane.sv is not found once" >&2
    return 1
  fi
  cp "$root/rtl/oqa_lane.sv" "$dir/lane_original.sv"
  awk -v from="$read_line" -v to="$edit" '$0 == from { print to; next } { print }' \
    "$root/rtl/oqa_lane.sv" > "$dir/lane_variant.sv"

  prepare original "$dir/lane_original.sv" "$dir"
  prepare variant "$dir/lane_variant.sv" "$dir"

  local define=""
  case "$case" in
    free_word)    define="-DFREE_WORD" ;;
    scan_capture) define="-DTEST_MODE_FREE" ;;
  esac
  cat > "$dir/lane_read.sby" <<SBY
[options]
mode prove
multiclock on
aigsmt z3

[engines]
abc pdr

[script]
read_rtlil lane_original.il
read_rtlil lane_variant.il
read_verilog -formal -sv $define miter.sv
prep -top miter
flatten
setundef -zero -init

[files]
$dir/lane_original.il
$dir/lane_variant.il
$here/miter.sv
SBY
  (cd "$dir" && timeout "$timeout_s" sby -f lane_read.sby > sby.log 2>&1) || true
  local status
  status=$(cat "$dir/lane_read/status" 2>/dev/null || echo "NONE")
  echo "$status"
}

# The mutant must pass in function mode. It must fail with test_mode free,
# and so must a lane that skips its reports' reads and a variant whose words
# never match.
result=0
for case in mutant97 scan_capture no_s1_read free_word; do
  status=$(run_case "$case" | tail -1)
  verdict=$(echo "$status" | awk '{ print $1 }')
  case "$case:$verdict" in
    mutant97:PASS|scan_capture:FAIL|no_s1_read:FAIL|free_word:FAIL)
      echo "PROOF PASS $case: $status" ;;
    *)
      echo "PROOF FAIL $case: $status"
      result=1 ;;
  esac
done
exit $result
