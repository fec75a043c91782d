#!/usr/bin/env bash
# the bench at 12 lanes, held to the engine rate of 2 cycles a PRB
set -euo pipefail
cd "$(dirname "$0")/../.."
work=build/lanes12
rm -rf "$work"
mkdir -p "$work"
flow_home=${FLOW_HOME:-/opt/orfs/flow}

# package at 12 lanes
sed "s/localparam int LANES = [0-9]*;/localparam int LANES = 12;/" rtl/fhc_pkg.sv > "$work/fhc_pkg.sv"
grep -q "localparam int LANES = 12;" "$work/fhc_pkg.sv" || { echo "FAIL cannot set LANES to 12"; exit 1; }

# The kit's fakeram models OR each write into the old word, so the write is made to replace it, as sign-off does.
for macro in fakeram_256x64 fakeram_256x128; do
  sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= (wd_in);/' \
    "$flow_home/platforms/asap7/verilog/$macro.v" > "$work/$macro.v"
  grep -q "mem\[addr_in\] <= (wd_in);" "$work/$macro.v" || { echo "FAIL cannot correct the $macro model"; exit 1; }
done

# The kit's clock gate model reads pins that only its timing checks drive, so a latch model stands in for it.
cat > "$work/clock_gate.sv" <<'EOF'
module ICGx1_ASAP7_75t_R (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  logic enable;
  always_latch begin
    if (!CLK) begin
      enable = ENA | SE;
    end
  end
  assign GCLK = CLK & enable;
endmodule
EOF

# sources as design.json lists them, with the package copy in place of rtl/fhc_pkg.sv
mapfile -t sources < <(python3 -c '
import json, sys
design = json.load(open("design.json"))
for name in design["files"] + design["bench"]["files"]:
    print(sys.argv[1] if name == "rtl/fhc_pkg.sv" else name)
' "$work/fhc_pkg.sv")
[[ ${#sources[@]} -gt 2 ]] || { echo "FAIL no sources read from design.json"; exit 1; }

if ! verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$work/obj" --cc --main --exe \
    --prefix Vbench --top-module fhc_tb -o bench --x-initial unique --x-assign unique -Itb -Irtl \
    "$work/fakeram_256x64.v" "$work/fakeram_256x128.v" "$work/clock_gate.sv" \
    "${sources[@]}" > "$work/build.log" 2>&1 ||
   ! make -s -C "$work/obj" -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 >> "$work/build.log" 2>&1; then
  echo "FAIL the bench does not build at 12 lanes, see $work/build.log"
  exit 1
fi

status=0
# rate runs first, then the runs that do not depend on the lane count
for test in frame_rate workload backpressure discards saturation tables reset_core reset_apb reset_both stag truncated; do
  log="$work/$test.log"
  result=0
  timeout 300 "$work/obj/bench" +verilator+seed+1 "+test=$test" +period_ns=0.8888 > "$log" 2>&1 || result=$?

  # verilator's own report lines start with a dash
  last=$(grep -v '^- ' "$log" | grep -v '^$' | tail -n 1 || true)
  if [[ $result -ne 0 || $last != "BENCH PASS" ]] || grep -q "BENCH FAIL" "$log"; then
    echo "FAIL $test at 12 lanes: exit $result, last line '$last'"
    grep "^frame rate \|^error: " "$log" | head -n 24 || true
    status=1
    continue
  fi

  if [[ $test == workload ]]; then
    lanes=$(awk '$1 == "FIGURE" && $2 == "lanes" { print $3 }' "$log")
    rate=$(awk '$1 == "FIGURE" && $2 == "cycles_per_prb" { print $3 }' "$log")
    if [[ $lanes != 12 || ! $rate =~ ^[0-9]+(\.[0-9]+)?$ ]]; then
      echo "FAIL workload at 12 lanes: FIGURE lanes '$lanes', FIGURE cycles_per_prb '$rate'"
      status=1
      continue
    fi
    if ! awk -v rate="$rate" 'BEGIN { exit !(rate * 12 / 24 <= 1.0) }'; then
      echo "FAIL workload at 12 lanes: $rate cycles a PRB, goal 2.0"
      status=1
      continue
    fi
    echo "pass workload at 12 lanes: $rate cycles a PRB"
  else
    echo "pass $test at 12 lanes"
    grep "^frame rate " "$log" || true
  fi
done
exit $status
