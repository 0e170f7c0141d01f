#!/usr/bin/env bash
# Line coverage of the RTL by the short-frame top-level cases
set -euo pipefail
cd "$(dirname "$0")/.."
out=build/coverage
mkdir -p $out
rm -f $out/*.dat

verilator --binary --timing -O2 --coverage-line --x-assign unique --x-initial unique --x-initial-edge \
  --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style --build-jobs 4 -GSAMPLES=16 --top-module tb_top \
  -Mdir $out/obj -o Vtb_top +incdir+rtl tb/primitives/*.v \
  $(ls rtl/*_pkg.sv) $(ls rtl/*.sv | grep -v _pkg) tb/top/tb_top.sv > $out/build.log 2>&1 \
  || { tail -30 $out/build.log; exit 1; }

# Every short case, each with its own coverage file
for case_file in tests/cases/*.json; do
  name=$(basename $case_file .json)
  python3 -m model.run $case_file $out/cases/$name --samples 16 > /dev/null
  $out/obj/Vtb_top +case=$out/cases/$name +verilator+rand+reset+2 +verilator+seed+1 \
    +verilator+coverage+file+$out/$name.dat > $out/$name.log 2>&1 \
    || { echo "coverage: case $name failed"; tail -5 $out/$name.log; exit 1; }
done

verilator_coverage --write-info $out/coverage.info $out/*.dat
python3 flow/coverage_summary.py $out/coverage.info rtl
