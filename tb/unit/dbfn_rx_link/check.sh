#!/bin/bash
# Build and run the dbfn_rx_link cases in build/io/rx
set -e
cd "$(dirname "$0")/../../.."
out=build/io/rx
mkdir -p $out
python3 tb/unit/dbfn_rx_link/gen_vectors.py $out/samples.hex
verilator --binary --timing -Wno-fatal -Wno-DECLFILENAME -j 3 --Mdir $out/obj --top-module tb_dbfn_rx_link \
  -o tb tb/primitives/*.v rtl/dbfn_sync.sv rtl/dbfn_ctl_reset_sync.sv rtl/dbfn_gray_sync.sv rtl/dbfn_async_fifo.sv \
  rtl/dbfn_rx_eye.sv rtl/dbfn_rx_deskew.sv rtl/dbfn_rx_core.sv rtl/dbfn_rx_link.sv \
  tb/unit/dbfn_rx_link/tb_dbfn_rx_link.sv > $out/build.log 2>&1 || { tail -30 $out/build.log; exit 1; }

# Cases: board delay, read point, expected lag and alarm, optional dropout. Every lead
# is the nominal 1,600 ps and the taps are taken as trained (override), so the link
# must behave as it did before deskew, after its link-start training.
cd $out
failed=0
run() {
  ./obj/tb "$@" > case.log || true
  grep -E "^(lag|zeroed|first join|deskew|pair|range|moved|frame tap|link-start|ERROR|PASS|FAIL)" case.log | sed "s/^/  /"
  grep -q "^PASS" case.log || failed=$((failed + 1))
}
echo "delay 0 ps, arrival on the read point";  run +delay_ps=0 +expect_lag=3 +expect_alarm=1
echo "delay 15 ns";                              run +delay_ps=15000 +expect_lag=3 +expect_alarm=0
echo "delay 20 ns, another bit offset";          run +delay_ps=20000 +expect_lag=3 +expect_alarm=0
echo "delay 25 ns, other divider start";         run +delay_ps=25000 +expect_lag=3 +expect_alarm=0 +clkdivf_seed=8
echo "delay 35 ns, next sample";                 run +delay_ps=35000 +expect_lag=4 +expect_alarm=1
echo "read point 3 at delay 0";                  run +delay_ps=0 +read_point=3 +expect_lag=2 +expect_alarm=0
echo "clock dropout of 6 bits";                  run +delay_ps=15000 +expect_lag=3 +dropout_edge=3000 +dropout_bits=6 +end_edge=5800
echo "link soft reset";                          run +delay_ps=15000 +expect_lag=3 +leave_edge=3000 +end_edge=5800
echo "link soft reset, read point 3";            run +delay_ps=0 +read_point=3 +expect_lag=2 +leave_edge=3600 +end_edge=6200

if [ $failed -ne 0 ]; then echo "$failed cases failed"; exit 1; fi
