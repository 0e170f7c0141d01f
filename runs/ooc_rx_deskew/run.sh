#!/bin/bash
# Out-of-context synthesis and place and route of dbfn_rx_deskew at speed grades 8 and 7
set -e
cd "$(dirname "$0")/../.."
export TMPDIR=/tmp
out=build/ooc_rx_deskew
mkdir -p $out
rtl="rtl/dbfn_sync.sv rtl/dbfn_rx_eye.sv rtl/dbfn_rx_deskew.sv"
yosys -q -l $out/yosys.log -p "read_slang -D SYNTHESIS $rtl --top dbfn_rx_deskew; synth_ecp5 -top dbfn_rx_deskew -nowidelut -json $out/rx_deskew.json; tee -o $out/rx_deskew.stat stat"
grep -E "LUT4|TRELLIS_FF|CCU2C" $out/rx_deskew.stat

# Both grades side by side, one core each. nextpnr fails a grade that misses 133 MHz.
seed=${1:-1}
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --json $out/rx_deskew.json \
  --freq 133 --seed $seed --log $out/pnr_8.log > /dev/null 2>&1 &
grade8=$!
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --json $out/rx_deskew.json \
  --freq 133 --seed $seed --log $out/pnr_7.log > /dev/null 2>&1 &
grade7=$!
failed=0
wait $grade8 || { echo "grade 8 failed"; failed=1; }
wait $grade7 || { echo "grade 7 failed"; failed=1; }

for speed in 8 7; do
  echo "grade $speed"
  grep -q "Max frequency for clock 'adc_clk'" $out/pnr_$speed.log || { echo "no adc_clk figure"; failed=1; }
  grep -E "Max frequency for clock|Max delay posedge" $out/pnr_$speed.log | tail -4
done
grep -E "Total LUT4s|Total DFFs" $out/pnr_8.log
exit $failed
