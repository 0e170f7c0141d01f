#!/bin/bash
# Build and run the dbfn_tx_link cases in build/io/tx
set -e
cd "$(dirname "$0")/../../.."
out=build/io/tx
mkdir -p $out
python3 tb/unit/dbfn_tx_link/gen_vectors.py $out/words.hex
verilator --binary --timing -Wno-fatal -Wno-DECLFILENAME -j 2 --Mdir $out/obj --top-module tb_dbfn_tx_link \
  -o tb tb/primitives/*.v rtl/dbfn_sync.sv rtl/dbfn_gray_sync.sv rtl/dbfn_async_fifo.sv \
  rtl/dbfn_tx_clock.sv rtl/dbfn_tx_link.sv tb/unit/dbfn_tx_link/tb_dbfn_tx_link.sv > $out/build.log 2>&1 || { tail -30 $out/build.log; exit 1; }

# Both divider start phases must put word 0 on the pins at the same time.
cd $out
slips_seen=""
for seed in 1 2 3 4 5 6 7 8 9 10 11 12; do
  ./obj/tb +clkdivf_seed=$seed +expect_offset=77500 > case.log
  grep -q "^PASS" case.log || { echo "seed $seed:"; cat case.log | tail -5; exit 1; }
  slips=$(sed -n 's/^slips \([0-9]*\),.*/\1/p' case.log)
  echo "  seed $seed: slips $slips, $(grep -E '^PASS' case.log)"
  slips_seen="$slips_seen $slips"
done

# Both start phases must have occurred
echo "$slips_seen" | grep -qw 0 || { echo "no start needed zero slips"; exit 1; }
echo "$slips_seen" | grep -qw 1 || { echo "no start needed one slip"; exit 1; }
echo "PASS both divider start phases"
