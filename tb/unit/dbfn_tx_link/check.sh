#!/bin/bash
# Build and run the dbfn_tx_link cases in build/io/tx
set -e
cd "$(dirname "$0")/../../.."
out=build/io/tx
mkdir -p $out
python3 tb/unit/dbfn_tx_link/gen_vectors.py $out/words.hex
verilator --binary --timing -Wno-fatal -Wno-DECLFILENAME -j 2 --Mdir $out/obj --top-module tb_dbfn_tx_link \
  -o tb tb/primitives/*.v rtl/dbfn_sync.sv rtl/dbfn_gray_sync.sv rtl/dbfn_async_fifo.sv \
  rtl/dbfn_tx_link.sv tb/unit/dbfn_tx_link/tb_dbfn_tx_link.sv > $out/build.log 2>&1 || { tail -30 $out/build.log; exit 1; }

# Both divider start phases must put word 0 on the pins at the same time.
cd $out
run() {
  ./obj/tb "${@:2}" > case.log
  grep -E "^(link_clk|slips|ERROR|PASS|FAIL)" case.log | sed "s/^/  /"
  grep -q "^PASS" case.log && grep -q "^slips $1," case.log
}
echo "divider starts late";  run 0 +clkdivf_seed=1 +expect_offset=77500
echo "divider starts early"; run 1 +clkdivf_seed=8 +expect_offset=77500
