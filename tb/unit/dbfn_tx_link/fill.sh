#!/bin/bash
# Output-link fill check plan at one divider seed, the short run for planted faults
set -e
cd "$(dirname "$0")/../../.."
out=build/io/tx_fill
mkdir -p $out

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --Mdir $out/obj --top-module tb_dbfn_tx_link -o tb \
  tb/primitives/EHXPLLL.v tb/primitives/ECLKBRIDGECS.v tb/primitives/ECLKSYNCB.v tb/primitives/CLKDIVF.v \
  tb/primitives/ODDRX2F.v rtl/dbfn_clocks.sv rtl/dbfn_sync.sv rtl/dbfn_gray_sync.sv rtl/dbfn_ctl_reset_sync.sv \
  rtl/dbfn_async_fifo.sv rtl/dbfn_reset_ctrl.sv rtl/dbfn_tx_clock.sv rtl/dbfn_tx_link.sv \
  tb/unit/dbfn_tx_link/tb_dbfn_tx_link.sv > $out/build.log 2>&1 || { tail -30 $out/build.log; exit 1; }

# A run that ends without its PASS line (a crash, a time-out, a missing result) fails too.
timeout 300 $out/obj/tb +plan=1 +clkdivf_seed=1 +grid_offset=1 > $out/fill.log 2>&1 || true
grep -E "^(plant .*window phase|plant .*slip|soft reset|link [01]: [0-9]+ fill)" $out/fill.log | sed "s/^/  /"
if grep -q "^FAIL" $out/fill.log || ! grep -q "^PASS" $out/fill.log; then
  grep -E "^ERROR" $out/fill.log | head -10
  echo "FAIL fill check plan, divider seed 1"
  exit 1
fi
echo "PASS fill check plan, divider seed 1"
