#!/usr/bin/env bash
# ============================================================================
# compare_views_selftest.sh : view comparison on damaged copies
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

level=oqa_merge
views=build/views
work=build/compare_selftest
if [ ! -d "${views}/${level}" ]; then
  echo "compare_views_selftest: no views of ${level} (make views)"
  exit 1
fi

status=0
expect() {
  local wanted=$1 label=$2
  python3 scripts/compare_views.py "${level}" "${views}" "${work}" > "${work}/${label}.log" 2>&1
  local result=$?
  if { [ "${wanted}" = pass ] && [ "${result}" -ne 0 ]; } || { [ "${wanted}" = fail ] && [ "${result}" -eq 0 ]; }; then
    echo "FAIL  ${label}: expected ${wanted}"
    tail -3 "${work}/${label}.log"
    status=1
  else
    echo "pass  ${label}: $(tail -n 1 "${work}/${label}.log")"
  fi
}

fresh_copy() {
  rm -rf "${work}"
  mkdir -p "${work}"
  cp -r "${views}/${level}" "${work}/${level}"
}

# equal copy, then the GDS date alone changed
fresh_copy
expect pass same
python3 - "${work}/${level}/${level}.gds" <<'PYTHON'
import sys
path = sys.argv[1]
data = bytearray(open(path, "rb").read())
data[11] ^= 0x01  # year of the BGNLIB modification date, after the HEADER record
open(path, "wb").write(data)
PYTHON
expect pass gds_date

# a byte of a shape in the GDS
fresh_copy
python3 - "${work}/${level}/${level}.gds" <<'PYTHON'
import sys
path = sys.argv[1]
data = bytearray(open(path, "rb").read())
data[len(data) // 2] ^= 0x01
open(path, "wb").write(data)
PYTHON
expect fail gds_shape

# a character of the LEF
fresh_copy
sed -i '0,/SIZE/s/SIZE/SIZE /' "${work}/${level}/${level}.lef"
expect fail lef

# a missing file
fresh_copy
rm "${work}/${level}/${level}_fast.lib"
expect fail missing

exit "${status}"
