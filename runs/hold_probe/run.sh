#!/usr/bin/env bash
# Place and route the hold probes
set -u
cd "$(dirname "$0")"
out=${1:-../../build/hold_probe}
mkdir -p "$out"
export TMPDIR=/tmp

for top in late_clock lut_chain; do
  yosys -q -l "$out/$top.yosys.log" \
    -p "read_verilog -lib +/ecp5/cells_sim.v; read_verilog -sv $top.sv; synth_ecp5 -top $top -json $out/$top.json"
  nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json "$out/$top.json" --lpf probe.lpf \
    --lpf-allow-unconstrained --post-route clock_arrival.py --log "$out/$top.log" > "$out/$top.out" 2>&1
  echo "$top: nextpnr exit $?"
  sed -n "/^Info: Critical path report for cross-domain path 'posedge clk[^']*' -> 'posedge/,/ns routing/p; /Hold\/min time/,/ns routing/p" "$out/$top.log" |
    grep -vE "Defined in|\.sv:"
  grep -h "^clock arrival" "$out/$top.out"
done
