#!/bin/bash
# ============================================================================
# run_proof.sh
# Prove the merge's clock gating against release 1.1
# ============================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/formal/power_merge
out=${PROOF_BUILD:-$root/build/formal/power_merge}
timeout_s=${PROOF_TIMEOUT:-900}
jobs=${PROOF_JOBS:-4}
only=${PROOF_CASES:-}
release=76578d3

# abc stalls with a long TMPDIR
export TMPDIR=/tmp

for tool in yosys sby timeout git awk; do
  if ! command -v "$tool" > /dev/null; then
    echo "PROOF FAIL: $tool not found" >&2
    exit 1
  fi
done

if [ "$jobs" -gt 4 ]; then
  jobs=4
fi

# ============================================================================
# Sources
# ============================================================================

units="oqa_pkg.sv oqa_clock_gate.sv oqa_merge_buffer.sv oqa_merge_accumulator.sv
       oqa_command_unit.sv oqa_part_arbiter.sv oqa_axi_writer.sv oqa_begin_queue.sv
       oqa_result_readout.sv oqa_level_reset.sv oqa_reset_sync.sv oqa_merge.sv
       oqa_ram_1p_128x64.sv"

mkdir -p "$out"
rm -rf "$out/release" "$out/current" "$out/results"
mkdir -p "$out/release" "$out/current" "$out/results"
out=$(cd "$out" && pwd)
for file in $units; do
  git -C "$root" show "$release:rtl/$file" > "$out/release/$file"
  cp "$root/rtl/$file" "$out/current/$file"
done

# ============================================================================
# Cases
# ============================================================================

# name # top # expected # edited file # line in the current file # replacement
# An empty edit proves the current RTL; accumulator_store_pins proves it with
# the store's write pins compared in every cycle. Each wrong variant changes
# one line and must give a counterexample. The writer pairs responses by ID,
# which release 1.1 did not, so its reference is the current writer with
# test_mode at 1, which opens both of its clock gates.
accumulator_enable='      .enable    (logic_reset || readout_group || admit_group),'
inflight_enable='      .enable    (logic_reset || head_group || readout_group),'
hold_enable='    .enable    (hold_load),'
writer_test_mode='    .test_mode      (test_mode),'
wrapper_enable='    .enable    (enable),'

case_list() {
  cat <<CASES
accumulator#oqa_merge_accumulator#PASS###
command_unit#oqa_command_unit#PASS###
part_arbiter#oqa_part_arbiter#PASS###
axi_writer#oqa_axi_writer#PASS###
merge#oqa_merge#PASS###
ram_1p_wrapper#oqa_ram_1p_128x64#PASS###
wrong_accumulator_no_readout#oqa_merge_accumulator#FAIL#oqa_merge_accumulator.sv#$accumulator_enable#      .enable    (logic_reset || admit_group),
wrong_accumulator_no_admit#oqa_merge_accumulator#FAIL#oqa_merge_accumulator.sv#$accumulator_enable#      .enable    (logic_reset || readout_group),
accumulator_store_pins#oqa_merge_accumulator#PASS###
wrong_command_no_readout#oqa_command_unit#FAIL#oqa_command_unit.sv#$inflight_enable#      .enable    (logic_reset || head_group),
wrong_writer_hold_enable#oqa_axi_writer#FAIL#oqa_axi_writer.sv#$hold_enable#    .enable    (result_valid && hold_valid),
wrong_merge_test_mode#oqa_merge#FAIL#oqa_merge.sv#$writer_test_mode#    .test_mode      (1'b1),
wrong_wrapper_write_gate#oqa_ram_1p_128x64#FAIL#oqa_ram_1p_128x64.sv#$wrapper_enable#    .enable    (write_enable),
CASES
}

# ============================================================================
# One copy of a unit, as an RTLIL module named after its role
# ============================================================================

# The merge's seven units are black boxes in its own case, since each is
# proved on its own. In a unit's case the macro wrappers are black boxes.
merge_units="oqa_level_reset oqa_part_arbiter oqa_merge_accumulator oqa_command_unit
             oqa_begin_queue oqa_result_readout oqa_axi_writer"
changed_units="u_arbiter u_accumulator u_command u_writer"

prepare_unit() {
  local role=$1 top=$2 source=$3 dir=$4 defines=$5
  local files="$source/oqa_pkg.sv $source/oqa_clock_gate.sv $here/icg_model.sv"
  local script=$dir/prep_$role.ys

  # Each unit's black box takes its port list from that copy's own source.
  case "$top" in
    oqa_merge)
      for unit in $merge_units; do
        awk '/^module / { on = 1; print "(* blackbox *)" } on { print } on && /^\);/ { print "endmodule"; exit }' \
          "$source/$unit.sv" > "$dir/${role}_$unit.sv"
        files="$files $dir/${role}_$unit.sv"
      done
      files="$files $source/oqa_merge.sv" ;;
    *)
      files="$files $source/oqa_merge_buffer.sv $source/$top.sv $here/wrapper_stubs.sv" ;;
  esac

  {
    echo "read_slang $defines $(echo $files) --top $top"
    echo "hierarchy -top $top"
    echo "proc"
    echo "flatten"
    echo "memory -nomap"
    echo "memory_map"
    echo "opt_clean"
    if [ "$top" = oqa_merge ]; then
      echo "expose -evert -sep _ $(printf 't:%s ' $merge_units)"
    else
      echo "expose -evert -sep _ t:register_file_pins t:single_port_pins"
    fi

    # Function mode: test_mode is held at 0 inside each copy that has it,
    # but for the open reference of the writer.
    echo "cd $top"
    if [ "$role" = variant ] || [ "$top" = oqa_merge ]; then
      echo "delete -input w:test_mode"
      echo "connect -nomap -set test_mode 1'b0"
    elif [ "$top" = oqa_axi_writer ]; then
      echo "delete -input w:test_mode"
      echo "connect -nomap -set test_mode 1'b1"
    fi

    # Release 1.1 units have no test_mode pin, so the release merge gets an
    # output at 0 for each, and the variant must drive its pins alike.
    if [ "$role" = original ] && [ "$top" = oqa_merge ]; then
      for unit in $changed_units; do
        echo "add -output ${unit}_test_mode 1"
        echo "connect -set ${unit}_test_mode 1'b0"
      done

      # The current merge also passes axi_bid to the writer.
      echo "add -output u_writer_axi_bid 4"
      echo "connect -set u_writer_axi_bid axi_bid"
    fi
    echo "cd .."
    echo "rename $top $role"
    echo "select $role"
    echo "write_rtlil -selected $dir/$role.il"
  } > "$script"
  yosys -q -l "$dir/prep_$role.log" "$script"
}

# ============================================================================
# The single-port wrapper, with its macro as a black box
# ============================================================================

prepare_wrapper() {
  local role=$1 source=$2 dir=$3
  local script=$dir/prep_$role.ys
  {
    echo "read_slang $source/oqa_clock_gate.sv $here/icg_model.sv $here/macro_stub.sv $source/oqa_ram_1p_128x64.sv --top oqa_ram_1p_128x64"
    echo "hierarchy -top oqa_ram_1p_128x64"
    echo "proc"
    echo "flatten"
    echo "memory -nomap"
    echo "memory_map"
    echo "opt_clean"
    echo "expose -evert -sep _ t:fakeram7_128x64"
    echo "rename oqa_ram_1p_128x64 wrapper_$role"
    echo "select wrapper_$role"
    echo "write_rtlil -selected $dir/$role.il"
  } > "$script"
  yosys -q -l "$dir/prep_$role.log" "$script"
}

# ============================================================================
# One case
# ============================================================================

run_case() {
  local name=$1 top=$2 file=$3 from=$4 to=$5
  local dir=$out/$name
  rm -rf "$dir"
  mkdir -p "$dir/variant_rtl"
  cp "$out"/current/*.sv "$dir/variant_rtl/"

  if [ -n "$file" ]; then
    if [ "$(grep -cxF -- "$from" "$out/current/$file")" != 1 ]; then
      echo "ERROR the edited line is not found once in $file"
      return 0
    fi
    awk -v from="$from" -v to="$to" '$0 == from { print to; next } { print }' \
      "$out/current/$file" > "$dir/variant_rtl/$file"
  fi

  local define=""
  if [ "$name" = accumulator_store_pins ]; then
    define="-DSTRICT_PINS"
  fi

  if [ "$top" = oqa_ram_1p_128x64 ]; then
    prepare_wrapper original "$out/release" "$dir" || { echo "ERROR preparation"; return 0; }
    prepare_wrapper variant "$dir/variant_rtl" "$dir" || { echo "ERROR preparation"; return 0; }
    cat > "$dir/proof.sby" <<SBY
[options]
mode prove
multiclock on

[engines]
abc scorr; pdr

[script]
read_rtlil original.il
read_rtlil variant.il
read_verilog -formal -sv wrapper_miter.sv
prep -top wrapper_miter
setundef -zero -init

[files]
$dir/original.il
$dir/variant.il
$here/wrapper_miter.sv
SBY
  else
    if [ "$top" = oqa_axi_writer ]; then
      prepare_unit original "$top" "$out/current" "$dir" "$define -DTEST_MODE_PIN" || { echo "ERROR preparation"; return 0; }
    else
      prepare_unit original "$top" "$out/release" "$dir" "$define" || { echo "ERROR preparation"; return 0; }
    fi
    prepare_unit variant "$top" "$dir/variant_rtl" "$dir" "$define -DTEST_MODE_PIN" || { echo "ERROR preparation"; return 0; }
    cat > "$dir/miter.ys" <<SCRIPT
read_rtlil $dir/original.il
read_rtlil $dir/variant.il
miter -equiv -flatten -make_assert original variant miter
hierarchy -top miter
write_rtlil $dir/miter.il
SCRIPT
    yosys -q -l "$dir/miter.log" "$dir/miter.ys" || { echo "ERROR miter"; return 0; }
    cat > "$dir/proof.sby" <<SBY
[options]
mode prove
multiclock on

[engines]
abc scorr; pdr

[script]
read_rtlil miter.il
prep -top miter
setundef -zero -init

[files]
$dir/miter.il
SBY
  fi

  local code=0
  (cd "$dir" && timeout "$timeout_s" sby -f proof.sby > sby.log 2>&1) || code=$?
  if [ "$code" = 124 ]; then
    echo "TIMEOUT"
    return 0
  fi
  local status
  status=$(head -n 1 "$dir/proof/status" 2> /dev/null | awk '{ print $1 }')
  echo "${status:-ERROR}"
}

# ============================================================================
# Run every case, at most $jobs at a time
# ============================================================================

# Both copies start from the same state, every flop and latch at 0, which is
# the reset value of every flop that has a reset. The outputs of the black
# boxes are inputs of the miter, shared by both copies and free in every
# step, and so is clk. ABC's scorr first merges the flops that the two
# copies provably hold alike, because pdr alone had not finished the
# accumulator after 20 minutes.
launch_case() {
  local name=$1 top=$2 expected=$3 file=$4 from=$5 to=$6
  local began ended status
  began=$(date +%s)
  status=$(run_case "$name" "$top" "$file" "$from" "$to" | tail -n 1)
  ended=$(date +%s)
  echo "$name|$expected|$status|$((ended - began))" > "$out/results/$name"
}

names=()
while IFS='#' read -r name top expected file from to; do
  if [ -n "$only" ] && ! [[ " $only " == *" $name "* ]]; then
    continue
  fi
  names+=("$name")
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n || true
  done
  launch_case "$name" "$top" "$expected" "$file" "$from" "$to" &
done < <(case_list)
wait

# ============================================================================
# Verdicts
# ============================================================================

# A proof passes only on PASS. A wrong variant passes its self-test only on
# FAIL, a counterexample; a time-out or an error fails both.
result=0
for name in "${names[@]}"; do
  if [ ! -f "$out/results/$name" ]; then
    echo "PROOF FAIL $name: no result"
    result=1
    continue
  fi
  IFS='|' read -r _ expected status seconds < "$out/results/$name"
  if [ "$expected" = PASS ]; then
    if [ "$status" = PASS ]; then
      echo "PROOF PASS $name ($seconds s)"
    else
      echo "PROOF FAIL $name: $status ($seconds s)"
      result=1
    fi
  else
    if [ "$status" = FAIL ]; then
      echo "SELFTEST PASS $name: counterexample found ($seconds s)"
    else
      echo "SELFTEST FAIL $name: $status where a counterexample is required ($seconds s)"
      result=1
    fi
  fi
done
exit $result
