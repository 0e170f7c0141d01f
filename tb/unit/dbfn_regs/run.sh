#!/bin/sh
# dbfn_regs unit test with the SPI slave at SAMPLES = 16 and 64; extra arguments go to gen_vectors.py (--corrupt
# must fail). BROKEN=1 expects the read time-out a cycle late, BROKEN=2 holds the answers a cycle longer, 3 expects
# IRQ_STATUS bit 8 a ctl_clk cycle early, 4 a clearing write to win over a failure at its edge, 5 a failure
# 1,490 ns after a control soft reset's arrival to set bit 8, 6 a failure or a close seen in t - 3 of a
# datapath reset to leave bit 8 or 7 clear, 7 builds a copy of the register file with the bridge control end's
# watchdog taken out, so that a stuck transfer must end the run by its time-out; each must fail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
regs="$root/rtl/dbfn_regs.sv"

case "${BROKEN:-}" in
  "") planted= ;;
  1) planted=+plant=timeout ;;
  2) planted=+plant=hold ;;
  3) planted=+plant=parity_edge ;;
  4) planted=+plant=clear_wins ;;
  5) planted=+plant=soft_window ;;
  6) planted=+plant=reset_window ;;
  7) planted= ;;
  *) echo "BROKEN=$BROKEN is not a planted fault"; exit 1 ;;
esac

if [ "${BROKEN:-}" = 7 ]; then
  mkdir -p "$root/build/control/dbfn_regs"
  regs="$root/build/control/dbfn_regs/dbfn_regs_no_watchdog.sv"
  sed 's/bridge_expiring <= bridge_busy && .*;/bridge_expiring <= 1'"'"'b0;/' "$root/rtl/dbfn_regs.sv" > "$regs"
  if cmp -s "$root/rtl/dbfn_regs.sv" "$regs"; then
    echo "BROKEN=7: the control end's expiry was not found in rtl/dbfn_regs.sv"
    exit 1
  fi
fi

status=0
for samples in 16 64; do
  out="$root/build/control/dbfn_regs/$samples"
  mkdir -p "$out"
  echo "SAMPLES = $samples"
  python3 "$here/gen_vectors.py" "$out" --samples "$samples" "$@" || { status=1; continue; }
  verilator --binary --timing -j 2 -Wno-fatal -GSAMPLES="$samples" --top-module tb_dbfn_regs -Mdir "$out/obj" \
    "$root/rtl/dbfn_sync.sv" "$root/rtl/dbfn_ctl_reset_sync.sv" "$root/rtl/dbfn_reset_ctrl.sv" \
    "$root/rtl/dbfn_spi_slave.sv" "$root/rtl/dbfn_vote.sv" "$regs" \
    "$here/tb_dbfn_regs.sv" >"$out/build.log" 2>&1 || { cat "$out/build.log"; status=1; continue; }
  "$out/obj/Vtb_dbfn_regs" +dir="$out" $planted || status=1
done
exit $status
