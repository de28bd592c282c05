#!/usr/bin/env bash
# ============================================================================
# run.sh : damaged copies of the error interrupt must fail the bench
# ============================================================================
#
# usage: tests/irq_damage/run.sh [--selftest | --damages FILE] BENCH [WORK]
#
# BENCH runs the testbench in the simulator on a source list, and the make
# include names it.

set -euo pipefail
self="$(realpath "$0")"
cd "$(dirname "$0")/../.."

usage() {
  echo "usage: $0 [--selftest | --damages FILE] BENCH [WORK]" >&2
  exit 2
}

mode=check
damages=tests/irq_damage/damages.txt
while [ "$#" -gt 0 ]; do
  case "$1" in
    --selftest) mode=selftest; shift ;;
    --damages)  [ "$#" -ge 2 ] || usage; damages=$2; shift 2 ;;
    -*)         usage ;;
    *)          break ;;
  esac
done
if [ "$#" -lt 1 ] || [ "$#" -gt 2 ] || [ ! -x "$1" ]; then
  usage
fi
bench=$(realpath "$1")
work=${2:-build/irq_damage/${mode}}
# the directed run also writes CONFIG, which shares low address bits with IRQ_ENABLE
runs=("+test=irq" "+test=directed")

# ============================================================================
# Self-test: bad damages through the check itself
# ============================================================================

if [ "${mode}" = selftest ]; then
  rm -rf "${work}"
  mkdir -p "${work}"
  log="${work}/check.log"
  status=0
  "${self}" --damages tests/irq_damage/selftest.txt "${bench}" "${work}/check" > "${log}" 2>&1 || status=$?
  cat "${log}"
  echo

  passed=0
  failed=0
  expect() {
    local name=$1
    shift
    if "$@"; then
      echo "PASS  ${name}"
      passed=$((passed + 1))
    else
      echo "FAIL  ${name}"
      failed=$((failed + 1))
    fi
  }
  expect check_exits_nonzero test "${status}" -ne 0
  expect undamaged_copy_passed grep -q '^UNDAMAGED COPY PASSES' "${log}"
  expect comment_only_missed grep -qx 'DAMAGE MISSED comment_only' "${log}"
  expect line_absent_named grep -q '^DAMAGE NOT APPLIED line_absent (.* found 0 times' "${log}"
  expect line_twice_named grep -q '^DAMAGE NOT APPLIED line_twice (.* found [2-9][0-9]* times' "${log}"
  expect does_not_build_not_caught grep -q '^DAMAGE NOT RUN does_not_build' "${log}"
  expect nothing_caught bash -c "! grep -q '^DAMAGE CAUGHT' '${log}'"
  expect every_damage_reported test "$(grep -c '^DAMAGE ' "${log}")" -eq 4

  echo "${passed} passed, ${failed} failed"
  [ "${failed}" -eq 0 ]
  exit
fi

# ============================================================================
# Check
# ============================================================================

began=$(date +%s)
if [ ! -f "${damages}" ]; then
  echo "ERROR damage list ${damages} not found"
  exit 2
fi
rm -rf "${work}"
mkdir -p "${work}"

# The RTL is copied once, so that the clean run and every damage see the same
# text while other work changes rtl/.
clean="${work}/undamaged/rtl"
mkdir -p "${work}/undamaged"
cp -r rtl "${clean}"

# ----------------------------------------------------------------------------
# Damaged copies
# ----------------------------------------------------------------------------

names=()
declare -A unapplied=()
name=""
file=""
from=""
from_set=0
to=""
to_count=0

apply_edit() {
  local target count
  [ "${from_set}" -eq 1 ] || return 0
  from_set=0
  [ -z "${unapplied[${name}]:-}" ] || return 0
  target="${work}/${name}/rtl/${file}"
  if [ ! -f "${target}" ]; then
    unapplied[${name}]="no file rtl/${file}"
    return 0
  fi
  count=$(grep -cxF -e "${from}" "${target}" || true)
  if [ "${count}" -ne 1 ]; then
    unapplied[${name}]="line '${from}' found ${count} times in rtl/${file}"
    return 0
  fi
  DAMAGE_FROM="${from}" DAMAGE_TO="${to}" DAMAGE_TO_COUNT="${to_count}" awk '
    ($0 "") == (ENVIRON["DAMAGE_FROM"] "") {
      if (ENVIRON["DAMAGE_TO_COUNT"] > 0) print ENVIRON["DAMAGE_TO"]
      next
    }
    { print }' "${target}" > "${target}.new"
  mv "${target}.new" "${target}"
}

parse_error() {
  echo "ERROR ${damages} line ${number}: $1"
  exit 2
}

number=0
while IFS= read -r line || [ -n "${line}" ]; do
  number=$((number + 1))
  case "${line}" in
    ''|'#'*) continue ;;
  esac
  key=${line%%[[:space:]]*}
  value=${line#"${key}"}
  value=${value#"${value%%[![:space:]]*}"}
  case "${key}" in
    damage)
      apply_edit
      [[ "${value}" =~ ^[A-Za-z0-9_]+$ ]] || parse_error "bad damage name '${value}'"
      [ "${value}" != undamaged ] || parse_error "the name undamaged is the clean copy's"
      [ ! -d "${work}/${value}" ] || parse_error "damage ${value} given twice"
      name=${value}
      file=""
      names+=("${name}")
      mkdir -p "${work}/${name}"
      cp -r "${clean}" "${work}/${name}/rtl"
      ;;
    file)
      apply_edit
      [ -n "${name}" ] || parse_error "file before any damage"
      [[ "${value}" =~ ^[A-Za-z0-9_.]+$ ]] || parse_error "bad file name '${value}'"
      file=${value}
      ;;
    from|to)
      [ -n "${file}" ] || parse_error "${key} before any file"
      [[ "${value}" == '|'* ]] || parse_error "${key} without '|'"
      if [ "${key}" = from ]; then
        apply_edit
        from=${value#|}
        [ -n "${from}" ] || parse_error "empty from line"
        from_set=1
        to=""
        to_count=0
      else
        [ "${from_set}" -eq 1 ] || parse_error "to without from"
        if [ "${to_count}" -eq 0 ]; then
          to=${value#|}
        else
          to="${to}"$'\n'"${value#|}"
        fi
        to_count=$((to_count + 1))
      fi
      ;;
    *)
      parse_error "unknown key '${key}'"
      ;;
  esac
done < "${damages}"
apply_edit
[ "${#names[@]}" -gt 0 ] || { echo "ERROR ${damages} holds no damage"; exit 2; }

for name in "${names[@]}"; do
  if [ -z "${unapplied[${name}]:-}" ]; then
    if diff -ru "${clean}" "${work}/${name}/rtl" > "${work}/${name}/damage.diff"; then
      unapplied[${name}]="the copy equals the RTL"
    fi
  fi
done

# ----------------------------------------------------------------------------
# Bench runs
# ----------------------------------------------------------------------------

# Run the bench on one copy's RTL, with the repository's own bench files.
# Sets outcome to pass, fail or broken, and detail to the runs behind it.
bench_copy() {
  local copy=$1 rtl list status replaced failed broken
  rtl=$(realpath "${work}/${copy}/rtl")
  list="${work}/${copy}/oqa_tb.f"
  awk -v rtl="${rtl}" '/^rtl\// { sub(/^rtl\//, rtl "/") } { print }' tb/oqa_tb.f > "${list}"
  replaced=$(awk -v rtl="${rtl}/" 'index($0, rtl) == 1' "${list}" | wc -l)
  if [ "${replaced}" -eq 0 ] || grep -q '^rtl/' "${list}"; then
    outcome=broken
    detail="source list not pointed at the copy"
    return 0
  fi
  while read -r source; do
    if [ ! -f "${source}" ]; then
      outcome=broken
      detail="${source} missing from the copy"
      return 0
    fi
  done < <(awk -v rtl="${rtl}/" 'index($0, rtl) == 1' "${list}")

  status=0
  "${bench}" -f "${list}" -o "${work}/${copy}/logs" "${runs[@]}" \
    > "${work}/${copy}/bench.log" 2>&1 || status=$?
  failed=$(awk '$1 == "FAIL" { printf "%s%s", sep, $2; sep = ", " }' "${work}/${copy}/bench.log")
  if [ "${status}" -eq 0 ] && [ "$(grep -c '^pass ' "${work}/${copy}/bench.log")" -eq "${#runs[@]}" ]; then
    outcome=pass
  elif [ "${status}" -eq 1 ] && [ -n "${failed}" ]; then
    outcome=fail
    detail="run ${failed} failed"
  else
    outcome=broken
    broken=$(awk '$1 == "BROKEN" { printf "%s%s", sep, $2; sep = ", " }' "${work}/${copy}/bench.log")
    if [ -n "${broken}" ]; then
      detail="run ${broken} gave no verdict, log ${work}/${copy}/bench.log"
    else
      detail="bench exit ${status} with no verdict, log ${work}/${copy}/bench.log"
    fi
  fi
}

outcome=""
detail=""
bench_copy undamaged
case "${outcome}" in
  pass)
    echo "UNDAMAGED COPY PASSES (${runs[*]})"
    ;;
  fail)
    echo "UNDAMAGED COPY FAILS (${detail}), so no damage can be judged"
    exit 1
    ;;
  *)
    echo "UNDAMAGED COPY NOT RUN (${detail}), so no damage can be judged"
    exit 2
    ;;
esac

caught=0
missed=0
not_judged=0
for name in "${names[@]}"; do
  if [ -n "${unapplied[${name}]:-}" ]; then
    echo "DAMAGE NOT APPLIED ${name} (${unapplied[${name}]})"
    not_judged=$((not_judged + 1))
    continue
  fi
  bench_copy "${name}"
  case "${outcome}" in
    fail)
      echo "DAMAGE CAUGHT ${name} (${detail})"
      caught=$((caught + 1))
      ;;
    pass)
      echo "DAMAGE MISSED ${name}"
      missed=$((missed + 1))
      ;;
    *)
      echo "DAMAGE NOT RUN ${name} (${detail}; a copy that does not build and run is no catch)"
      not_judged=$((not_judged + 1))
      ;;
  esac
done

echo "damages: ${caught} caught, ${missed} missed, ${not_judged} not applied or not run, in $(( $(date +%s) - began )) s"
echo "${caught} passed, $((missed + not_judged)) failed"
[ "${missed}" -eq 0 ] && [ "${not_judged}" -eq 0 ]
