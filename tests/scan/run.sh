#!/usr/bin/env bash
# the scan shift check must pass on the synthetic netlist and fail on each broken copy
set -uo pipefail
cd "$(dirname "$0")/../.."
work=build/sims/scan_cases
rm -rf "$work"
python3 tests/scan/generate.py "$work" || { echo "FAIL cannot generate the scan cases"; exit 1; }

status=0
check() {
  local expected=$1 netlist=$2 chains=$3 name=$4
  shift 4
  python3 scripts/scan_shift.py "$work/$netlist" "$work/$chains" --work "$work/$name" "$@" > "$work/$name.log" 2>&1
  local result=$?
  local last
  last=$(tail -1 "$work/$name.log")
  if [[ $expected == pass && $result -eq 0 && $last == PASS* ]] ||
     [[ $expected == fail && $result -eq 1 && $last == FAIL* ]]; then
    echo "pass $name: $last"
  else
    echo "FAIL $name: expected $expected, exit $result, $last"
    status=1
  fi
}

check pass good.v good.chains good
check fail good.v swapped.chains swapped
check fail good.v missing.chains missing
check fail inverted.v good.chains inverted
check fail misclocked.v good.chains misclocked
check fail good.v absent.chains absent
check pass good.v good.chains good_icarus --simulator icarus
check fail inverted.v good.chains inverted_icarus --simulator icarus
exit $status
