#!/bin/bash
# Out-of-context synthesis and place and route of dbfn_rx_link at speed grades 8 and 7
set -e
cd "$(dirname "$0")/../.."
out=build/ooc_rx_link
mkdir -p $out
cells_bb=$(yosys-config --datdir)/ecp5/cells_bb.v
rtl="rtl/dbfn_sync.sv rtl/dbfn_ctl_reset_sync.sv rtl/dbfn_gray_sync.sv rtl/dbfn_async_fifo.sv rtl/dbfn_rx_eye.sv rtl/dbfn_rx_deskew.sv rtl/dbfn_rx_core.sv rtl/dbfn_rx_link.sv"
yosys -q -l $out/yosys.log -p "read_slang --empty-blackboxes -D SYNTHESIS -v $cells_bb $rtl --top dbfn_rx_link; synth_ecp5 -top dbfn_rx_link -nowidelut -json $out/rx_link.json; tee -o $out/rx_link.stat stat"
for speed in 8 7; do
  nextpnr-ecp5 --85k --package CABGA554 --speed $speed --out-of-context --json $out/rx_link.json \
    --freq 133 --seed 1 --log $out/pnr_$speed.log > /dev/null 2>&1 || echo "nextpnr grade $speed failed"
  grep -E "Max frequency for clock" $out/pnr_$speed.log | tail -6
done
