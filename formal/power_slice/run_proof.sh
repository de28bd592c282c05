#!/bin/bash
# ============================================================================
# run_proof.sh
# Prove the gated slice units equal to release 1.1
# ============================================================================

# Each case builds a miter of a unit from release 1.1 and the same unit from
# the working tree, in function mode (test_mode held at 0), and proves with
# PDR that every port matches. The clock gates are the cell model in
# icg_model.sv, clocked at both edges of clk. Every flop of both copies
# starts at zero, the reset value of the flops with a reset, and logic_reset
# stays a free input. The tracker is split into cases cut at register
# outputs (miter_tracker.sv), and the lane's and wrapper's memories are black
# boxes whose words are cut (miter_lane.sv, miter_bank.sv). The cases with a
# wrong edit of a gated unit must end with a counterexample.

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/formal/power_slice
out=$(realpath -m "${PROOF_BUILD:-$root/build/formal/power_slice}")
timeout_s=${PROOF_TIMEOUT:-900}
release=76578d3

for tool in git yosys sby timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "PROOF FAIL setup: $tool not found"
    exit 1
  fi
done

# ============================================================================
# Release 1.1 sources
# ============================================================================

units="oqa_pkg.sv oqa_clock_gate.sv oqa_find_first.sv oqa_popcount.sv oqa_tracker.sv oqa_reuse_wait.sv
       oqa_skid.sv oqa_close.sv oqa_error_port.sv oqa_lane.sv oqa_ram_1r1w_128x64.sv"

rm -rf "$out/release"
mkdir -p "$out/release"
for file in $units; do
  git -C "$root" show "$release:rtl/$file" > "$out/release/$file"
done

# ============================================================================
# Cases
# ============================================================================

# name : top : miter : sources : black box : cut wires : miter defines :
# expected verdict of sby
cases=(
  "tracker_rows_0:oqa_tracker:miter_tracker:oqa_pkg.sv oqa_find_first.sv oqa_tracker.sv::w-close_read w-close_read_slot:-DROWS -DPIPE=0:PASS"
  "tracker_rows_1:oqa_tracker:miter_tracker:oqa_pkg.sv oqa_find_first.sv oqa_tracker.sv::w-close_read w-close_read_slot:-DROWS -DPIPE=1:PASS"
  "tracker_rows_2:oqa_tracker:miter_tracker:oqa_pkg.sv oqa_find_first.sv oqa_tracker.sv::w-close_read w-close_read_slot:-DROWS -DPIPE=2:PASS"
  "tracker_rows_3:oqa_tracker:miter_tracker:oqa_pkg.sv oqa_find_first.sv oqa_tracker.sv::w-close_read w-close_read_slot:-DROWS -DPIPE=3:PASS"
  "tracker_rows_4:oqa_tracker:miter_tracker:oqa_pkg.sv oqa_find_first.sv oqa_tracker.sv::w-close_read w-close_read_slot:-DROWS -DPIPE=4:PASS"
  "tracker_rows_5:oqa_tracker:miter_tracker:oqa_pkg.sv oqa_find_first.sv oqa_tracker.sv::w-close_read w-close_read_slot:-DROWS -DPIPE=5:PASS"
  "tracker_rows_6:oqa_tracker:miter_tracker:oqa_pkg.sv oqa_find_first.sv oqa_tracker.sv::w-close_read w-close_read_slot:-DROWS -DPIPE=6:PASS"
  "tracker_rows_7:oqa_tracker:miter_tracker:oqa_pkg.sv oqa_find_first.sv oqa_tracker.sv::w-close_read w-close_read_slot:-DROWS -DPIPE=7:PASS"
  "tracker_pending:oqa_tracker:miter_tracker:oqa_pkg.sv oqa_find_first.sv oqa_tracker.sv::w-ended w-close_read w-close_read_slot:-DPENDING:PASS"
  "tracker_pick:oqa_tracker:miter_tracker:oqa_pkg.sv oqa_find_first.sv oqa_tracker.sv::w-pending:-DPICK:PASS"
  "reuse_wait:oqa_reuse_wait:miter_reuse_wait:oqa_pkg.sv oqa_reuse_wait.sv::::PASS"
  "skid:oqa_skid:miter_skid:oqa_pkg.sv oqa_popcount.sv oqa_skid.sv::::PASS"
  "close:oqa_close:miter_close:oqa_pkg.sv oqa_close.sv::::PASS"
  "error_port:oqa_error_port:miter_error_port:oqa_pkg.sv oqa_find_first.sv oqa_error_port.sv::::PASS"
  "lane:oqa_lane:miter_lane:oqa_pkg.sv oqa_lane.sv:bank:::PASS"
  "bank:oqa_ram_1r1w_128x64:miter_bank:oqa_ram_1r1w_128x64.sv:macro:::PASS"
  "lane_read_without_live:oqa_lane:miter_lane:oqa_pkg.sv oqa_lane.sv:bank:::PASS"
  "tracker_row_without_close:oqa_tracker:miter_tracker:oqa_pkg.sv oqa_find_first.sv oqa_tracker.sv::w-close_read w-close_read_slot:-DROWS -DPIPE=0:FAIL"
  "tracker_pending_without_close:oqa_tracker:miter_tracker:oqa_pkg.sv oqa_find_first.sv oqa_tracker.sv::w-ended w-close_read w-close_read_slot:-DPENDING:FAIL"
  "reuse_wait_without_end:oqa_reuse_wait:miter_reuse_wait:oqa_pkg.sv oqa_reuse_wait.sv::::FAIL"
  "skid_without_valid:oqa_skid:miter_skid:oqa_pkg.sv oqa_popcount.sv oqa_skid.sv::::FAIL"
  "close_head_without_spare:oqa_close:miter_close:oqa_pkg.sv oqa_close.sv::::FAIL"
  "error_port_first_kind:oqa_error_port:miter_error_port:oqa_pkg.sv oqa_find_first.sv oqa_error_port.sv::::FAIL"
  "lane_read_on_forward:oqa_lane:miter_lane:oqa_pkg.sv oqa_lane.sv:bank:::FAIL"
  "lane_read_without_enable:oqa_lane:miter_lane:oqa_pkg.sv oqa_lane.sv:bank:::FAIL"
  "bank_write_on_read:oqa_ram_1r1w_128x64:miter_bank:oqa_ram_1r1w_128x64.sv:macro:::FAIL"
)

# The edit of each variant, as file, present line and new line. A lane that
# reads the bank also where the slot is not live changes no port, so that
# variant must pass. Every other edit is wrong and must give a counterexample.
edit() {
  case "$1" in
    tracker_row_without_close)
      echo "oqa_tracker.sv"
      echo "    assign row_enable    = logic_reset || close_read || (update_valid[pipe] && (|update_marker[pipe])) || end_any[pipe];"
      echo "    assign row_enable    = logic_reset || (update_valid[pipe] && (|update_marker[pipe])) || end_any[pipe];" ;;
    tracker_pending_without_close)
      echo "oqa_tracker.sv"
      echo "  assign pending_enable = logic_reset || close_read || (|end_any);"
      echo "  assign pending_enable = logic_reset || (|end_any);" ;;
    reuse_wait_without_end)
      echo "oqa_reuse_wait.sv"
      echo "  assign running_enable = logic_reset || (last_pop && (last_run || last_end));"
      echo "  assign running_enable = logic_reset || (last_pop && last_run);" ;;
    skid_without_valid)
      echo "oqa_skid.sv"
      echo "      .enable    (in_valid && entry_select[index]),"
      echo "      .enable    (entry_select[index])," ;;
    close_head_without_spare)
      echo "oqa_close.sv"
      echo "    .enable    (head_load),"
      echo "    .enable    (!part_valid && level_3_valid)," ;;
    error_port_first_kind)
      echo "oqa_error_port.sv"
      echo "  assign report_enable = logic_reset || (|flagged);"
      echo "  assign report_enable = logic_reset || (|flagged[0]);" ;;
    lane_read_on_forward)
      echo "oqa_lane.sv"
      echo "  assign read_word = read_enable && live[read_address] && !read_forward;"
      echo "  assign read_word = read_enable && live[read_address] && read_forward;" ;;
    lane_read_without_enable)
      echo "oqa_lane.sv"
      echo "  assign read_word = read_enable && live[read_address] && !read_forward;"
      echo "  assign read_word = live[read_address] && !read_forward;" ;;
    lane_read_without_live)
      echo "oqa_lane.sv"
      echo "  assign read_word = read_enable && live[read_address] && !read_forward;"
      echo "  assign read_word = read_enable && !read_forward;" ;;
    bank_write_on_read)
      echo "oqa_ram_1r1w_128x64.sv"
      echo "    .enable    (write_enable),"
      echo "    .enable    (read_enable)," ;;
  esac
}

# ============================================================================
# One copy into RTLIL
# ============================================================================

# The black box's ports become ports of the flattened copy, named after the
# instance (u_bank_read_data). A cut wire's readers take a new input port
# instead (ended_i), which the miter drives in both copies alike.
prepare() {
  local dir=$1 label=$2 top=$3 box=$4 cut=$5
  shift 5
  local expose="" cut_wires=""
  if [ -n "$cut" ]; then
    cut_wires="expose -cut -sep _ ${cut//w-/w:}"
  fi
  case "$box" in
    bank)  expose="expose -evert -sep _ t:oqa_ram_1r1w_128x64" ;;
    macro) expose="expose -evert -sep _ t:fakeregfile_128x64" ;;
  esac
  cat > "$dir/prep_$label.ys" <<SCRIPT
read_slang $* --top $top
hierarchy -top $top
proc
flatten
$expose
$cut_wires
rename $top ${top}_$label
select ${top}_$label
write_rtlil -selected $dir/${top}_$label.il
SCRIPT
  yosys -q -l "$dir/prep_$label.log" "$dir/prep_$label.ys" > /dev/null
}

# ============================================================================
# One case
# ============================================================================

# Prints the verdict of sby (PASS, FAIL, or what else ended the run).
run_case() {
  local name=$1 top=$2 miter=$3 files=$4 box=$5 cut=$6 defines=$7
  local dir=$out/$name
  rm -rf "$dir"
  mkdir -p "$dir/gated"

  # gated sources, with the case's wrong edit
  local file
  for file in $files; do
    cp "$root/rtl/$file" "$dir/gated/$file"
  done
  cp "$root/rtl/oqa_clock_gate.sv" "$dir/gated/oqa_clock_gate.sv"
  local lines
  mapfile -t lines < <(edit "$name")
  if [ "${#lines[@]}" -eq 3 ]; then
    if [ "$(grep -cxF "${lines[1]}" "$dir/gated/${lines[0]}")" != 1 ]; then
      echo "EDIT-NOT-FOUND"
      return
    fi
    awk -v from="${lines[1]}" -v to="${lines[2]}" '$0 == from { print to; next } { print }' \
      "$dir/gated/${lines[0]}" > "$dir/edited.sv"
    mv "$dir/edited.sv" "$dir/gated/${lines[0]}"
  fi

  local release_files=() gated_files=()
  for file in $files; do
    release_files+=("$out/release/$file")
    gated_files+=("$dir/gated/$file")
  done
  release_files+=("$out/release/oqa_clock_gate.sv" "$here/icg_model.sv")
  gated_files+=("$dir/gated/oqa_clock_gate.sv" "$here/icg_model.sv")
  case "$box" in
    bank)
      release_files+=("$here/bank_stub_release.sv")
      gated_files+=("$here/bank_stub_gated.sv") ;;
    macro)
      release_files+=("$here/macro_stub.sv")
      gated_files+=("$here/macro_stub.sv") ;;
  esac

  if ! prepare "$dir" release "$top" "$box" "$cut" "${release_files[@]}" ||
     ! prepare "$dir" gated "$top" "$box" "$cut" "${gated_files[@]}"; then
    echo "PREPARE-ERROR"
    return
  fi

  cat > "$dir/proof.sby" <<SBY
[options]
mode prove
multiclock on
timeout $timeout_s

[engines]
abc pdr

[script]
read_rtlil ${top}_release.il
read_rtlil ${top}_gated.il
read_verilog -formal -sv $defines $miter.sv
prep -top $miter
flatten
setundef -zero -init

[files]
$dir/${top}_release.il
$dir/${top}_gated.il
$here/$miter.sv
SBY
  (cd "$dir" && TMPDIR=/tmp timeout --kill-after=10 "$((timeout_s + 60))" sby -f proof.sby > sby.log 2>&1) || true
  local status
  status=$(awk 'NR == 1 { print $1 }' "$dir/proof/status" 2>/dev/null || true)
  echo "${status:-NO-STATUS}"
}

# ============================================================================
# Runs
# ============================================================================

# A case passes where sby gives its expected verdict. A variant with a wrong
# edit passes only on a counterexample, never on a time-out or an error.
# PROOF_JOBS cases run side by side, each with one solver thread.
jobs=${PROOF_JOBS:-1}
if ! [[ "$jobs" =~ ^[1-4]$ ]]; then
  echo "PROOF FAIL setup: PROOF_JOBS must be 1 to 4"
  exit 1
fi

judge() {
  local name=$1 top=$2 miter=$3 files=$4 box=$5 cut=$6 defines=$7 expected=$8
  local began verdict seconds note result
  began=$(date +%s)
  verdict=$(run_case "$name" "$top" "$miter" "$files" "$box" "$cut" "$defines" | tail -n 1)
  seconds=$(( $(date +%s) - began ))
  if [ "$expected" = "PASS" ]; then
    note="ports equal"
  else
    note="wrong edit, counterexample required"
  fi
  result=FAIL
  if [ "$verdict" = "$expected" ]; then
    result=PASS
  fi
  echo "PROOF $result $name ($note, sby $verdict, $seconds s)" > "$out/$name.result"
}

# Case names on the command line run those cases alone.
mkdir -p "$out"
names=()
for entry in "${cases[@]}"; do
  IFS=: read -r name top miter files box cut defines expected <<< "$entry"
  if [ "$#" -gt 0 ] && [[ " $* " != *" $name "* ]]; then
    continue
  fi
  names+=("$name")
  rm -f "$out/$name.result"
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n || true
  done
  judge "$name" "$top" "$miter" "$files" "$box" "$cut" "$defines" "$expected" &
done
wait || true

if [ "${#names[@]}" -eq 0 ]; then
  echo "PROOF FAIL setup: no case named $*"
  exit 1
fi

failed=0
for name in "${names[@]}"; do
  if [ -f "$out/$name.result" ]; then
    cat "$out/$name.result"
  else
    echo "PROOF FAIL $name (no result)"
  fi
  if ! grep -q "^PROOF PASS " "$out/$name.result" 2> /dev/null; then
    failed=$((failed + 1))
  fi
done

if [ "$failed" -ne 0 ]; then
  echo "$failed of ${#names[@]} cases failed"
  exit 1
fi
echo "all ${#names[@]} cases passed"
