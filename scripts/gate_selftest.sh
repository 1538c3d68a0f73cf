#!/usr/bin/env bash
# Self-test of the flat gate-level checks on bad inputs

set -uo pipefail

usage() {
  echo "usage: scripts/gate_selftest.sh TOP_NETLIST.v SLICE_NETLIST.v [WORK_DIR]" >&2
  exit 2
}

project=$(cd "$(dirname "$0")/.." && pwd)
top=${1:-}
slice=${2:-}
[[ -n $top && -n $slice ]] || usage
work=${3:-$project/build/checks/gate/selftest}
cases=$project/tests/cases
failures=0

# Run a check that must fail, and look for the message that names the fault.
expect_failure() {
  local name=$1 message=$2
  shift 2
  local log=$work/$name.log
  echo "gate_selftest: $name"
  if "$@" > "$log" 2>&1; then
    echo "gate_selftest: FAIL $name passed on a bad input, see $log"
    failures=$((failures + 1))
  elif ! grep -qE "$message" "$log"; then
    echo "gate_selftest: FAIL $name failed without '$message', see $log"
    failures=$((failures + 1))
  else
    echo "gate_selftest: ok   $name: $(grep -m1 -E "$message" "$log")"
  fi
}

# Apply a case's sed script and make sure it changed the file.
mutate() {
  local script=$1 source=$2 target=$3
  sed -f "$script" "$source" > "$target"
  if cmp -s "$source" "$target"; then
    echo "gate_selftest: FAIL $(basename "$script") no longer changes $(basename "$source")"
    exit 1
  fi
}

for file in "$top" "$slice"; do
  [[ -f $file ]] || { echo "gate_selftest: FAIL no file $file"; exit 1; }
done
mkdir -p "$work"

# a missing netlist
expect_failure gate_mbist_no_netlist "gate_mbist: FAIL no netlist" \
  "$project/scripts/gate_mbist.sh" "$work/missing.v" "$slice" --out "$work/mbist_no_netlist"
expect_failure scan_flat_no_netlist "scan_flat: FAIL no netlist" \
  "$project/scripts/scan_flat.sh" "$top" "$work/missing.v" --out "$work/scan_no_netlist"

# MBIST: the fail flag of one line-buffer macro forced
mutate "$cases/gate_mbist_fail_forced.sed" "$top" "$work/top_fail_forced.v"
expect_failure gate_mbist_fail_forced "mbist: u_linebuf.u_ram5 flagged failing" \
  "$project/scripts/gate_mbist.sh" "$work/top_fail_forced.v" "$slice" --out "$work/mbist_fail_forced"

# scan: an extra flop at the top in front of a slice, then closed clock gates in the slices
mutate "$cases/scan_flat_extra_flop.sed" "$top" "$work/top_extra_flop.v"
expect_failure scan_flat_extra_flop "chain 11 leaves u_slice0 for 1 top-level flop" \
  "$project/scripts/scan_flat.sh" "$work/top_extra_flop.v" "$slice" --out "$work/scan_extra_flop"
mutate "$cases/scan_gates_closed.sed" "$slice" "$work/slice_gates_closed.v"
expect_failure scan_flat_gates_closed "FAIL chain [0-9]+ delivers after -1 shifts" \
  "$project/scripts/scan_flat.sh" "$top" "$work/slice_gates_closed.v" --out "$work/scan_gates_closed"

# report the verdict
if [[ $failures -gt 0 ]]; then
  echo "gate_selftest: FAIL $failures checks did not fail as they should"
  exit 1
fi
echo "gate_selftest: PASS every check failed on its bad input"
