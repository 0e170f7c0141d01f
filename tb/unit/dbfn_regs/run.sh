#!/bin/sh
# dbfn_regs unit test with the SPI slave; extra arguments go to gen_vectors.py (--corrupt must fail).
# BROKEN=1 expects the read time-out a cycle late, BROKEN=2 holds the answers a cycle longer, 3 expects
# IRQ_STATUS bit 8 a ctl_clk cycle early, 4 a clearing write to win over a failure at its edge, 5 a failure
# 1,490 ns after a control soft reset's arrival to set bit 8, 6 one seen in t - 3 of a datapath reset to
# leave it clear; each must fail
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out="$root/build/control/dbfn_regs"
mkdir -p "$out"

case "${BROKEN:-}" in
  "") planted= ;;
  1) planted=+plant=timeout ;;
  2) planted=+plant=hold ;;
  3) planted=+plant=parity_edge ;;
  4) planted=+plant=clear_wins ;;
  5) planted=+plant=soft_window ;;
  6) planted=+plant=reset_window ;;
  *) echo "BROKEN=$BROKEN is not a planted fault"; exit 1 ;;
esac

python3 "$here/gen_vectors.py" "$out" "$@"
verilator --binary --timing -j 2 -Wno-fatal --top-module tb_dbfn_regs -Mdir "$out/obj" \
  "$root/rtl/dbfn_sync.sv" "$root/rtl/dbfn_ctl_reset_sync.sv" "$root/rtl/dbfn_reset_ctrl.sv" \
  "$root/rtl/dbfn_spi_slave.sv" "$root/rtl/dbfn_vote.sv" "$root/rtl/dbfn_regs.sv" \
  "$here/tb_dbfn_regs.sv" >"$out/build.log" 2>&1 || { cat "$out/build.log"; exit 1; }
"$out/obj/Vtb_dbfn_regs" +dir="$out" $planted
