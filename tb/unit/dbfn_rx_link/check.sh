#!/bin/bash
# Build and run the dbfn_rx_link cases in build/io/rx
set -e
cd "$(dirname "$0")/../../.."
out=build/io/rx
mkdir -p $out
python3 tb/unit/dbfn_rx_link/gen_vectors.py $out/samples.hex
verilator --binary --timing -Wno-fatal -Wno-DECLFILENAME -j 2 --Mdir $out/obj --top-module tb_dbfn_rx_link \
  -o tb tb/primitives/*.v rtl/dbfn_sync.sv rtl/dbfn_gray_sync.sv rtl/dbfn_async_fifo.sv \
  rtl/dbfn_rx_core.sv rtl/dbfn_rx_link.sv tb/unit/dbfn_rx_link/tb_dbfn_rx_link.sv > $out/build.log 2>&1 || { tail -30 $out/build.log; exit 1; }

# Cases: board delay, read point, expected lag and alarm, optional dropout
cd $out
run() {
  ./obj/tb "$@" > case.log
  grep -E "^(lag|zeroed|ERROR|PASS|FAIL)" case.log | sed "s/^/  /"
  grep -q "^PASS" case.log
}
echo "delay 0 ps, arrival on the read point";  run +delay_ps=0 +expect_lag=3 +expect_alarm=1
echo "delay 15 ns";                              run +delay_ps=15000 +expect_lag=3 +expect_alarm=0
echo "delay 20 ns, another bit offset";          run +delay_ps=20000 +expect_lag=3 +expect_alarm=0
echo "delay 25 ns, other divider start";         run +delay_ps=25000 +expect_lag=3 +expect_alarm=0 +clkdivf_seed=8
echo "delay 35 ns, next sample";                 run +delay_ps=35000 +expect_lag=4 +expect_alarm=1
echo "read point 3 at delay 0";                  run +delay_ps=0 +read_point=3 +expect_lag=2 +expect_alarm=0
echo "clock dropout of 6 bits";                  run +delay_ps=15000 +expect_lag=3 +dropout_edge=1500 +dropout_bits=6
echo "link soft reset";                          run +delay_ps=15000 +expect_lag=3 +leave_edge=1500
echo "link soft reset, read point 3";            run +delay_ps=0 +read_point=3 +expect_lag=2 +leave_edge=2100
