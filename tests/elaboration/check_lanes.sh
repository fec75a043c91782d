#!/usr/bin/env bash
# fhc_pkg must elaborate at 8 and 12 lanes and stop at any other count
set -euo pipefail
cd "$(dirname "$0")/../.."
work=build/elaboration
rm -rf "$work"
mkdir -p "$work"
printf 'module lanes_probe;\n  import fhc_pkg::*;\n  lanes_check_e check;\nendmodule\n' > "$work/lanes_probe.sv"

status=0
for lanes in 8 12 24 16 6; do
  sed "s/localparam int LANES = [0-9]*;/localparam int LANES = $lanes;/" rtl/fhc_pkg.sv > "$work/fhc_pkg_$lanes.sv"
  grep -q "LANES = $lanes;" "$work/fhc_pkg_$lanes.sv" || { echo "FAIL cannot set LANES to $lanes"; exit 1; }
  if verilator --lint-only -Wno-fatal --top-module lanes_probe "$work/fhc_pkg_$lanes.sv" "$work/lanes_probe.sv" > "$work/verilator_$lanes.log" 2>&1; then
    verilator_result=elaborates
  else
    verilator_result=stops
  fi
  if yosys -q -p "read_slang $work/fhc_pkg_$lanes.sv $work/lanes_probe.sv --top lanes_probe" > "$work/yosys_$lanes.log" 2>&1; then
    yosys_result=elaborates
  else
    yosys_result=stops
  fi
  case $lanes in
    8|12) expected=elaborates ;;
    *) expected=stops ;;
  esac
  if [[ $verilator_result == "$expected" && $yosys_result == "$expected" ]]; then
    echo "pass LANES=$lanes $expected"
  else
    echo "FAIL LANES=$lanes: verilator $verilator_result, yosys $yosys_result, expected $expected"
    status=1
  fi
done
exit $status
