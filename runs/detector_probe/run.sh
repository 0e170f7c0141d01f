#!/bin/bash
# Synthesis and place and route of the I/O logic capture probe; prints nextpnr's verdict
cd "$(dirname "$0")"
out=${1:-../../build/detector_probe}
mkdir -p $out
yosys -q -l $out/yosys.log -p "read_verilog eclk_capture.v; synth_ecp5 -top eclk_capture -json $out/probe.json" \
  || { echo "detector probe: synthesis failed"; exit 1; }
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json $out/probe.json --lpf probe.lpf \
  --log $out/nextpnr.log > $out/nextpnr.out 2>&1
echo "detector probe: nextpnr exit $?"
grep -E "^ERROR" $out/nextpnr.log | head -3
