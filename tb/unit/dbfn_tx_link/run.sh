#!/bin/bash
# Output links under soft and datapath resets, from both divider start phases, under Verilator and Icarus
set -e
cd "$(dirname "$0")/../../.."
out=build/io/tx
mkdir -p $out
design="tb/primitives/EHXPLLL.v tb/primitives/ECLKBRIDGECS.v tb/primitives/ECLKSYNCB.v
  tb/primitives/CLKDIVF.v tb/primitives/ODDRX2F.v rtl/dbfn_clocks.sv rtl/dbfn_sync.sv
  rtl/dbfn_gray_sync.sv rtl/dbfn_ctl_reset_sync.sv rtl/dbfn_async_fifo.sv rtl/dbfn_reset_ctrl.sv
  rtl/dbfn_tx_clock.sv rtl/dbfn_tx_link.sv"
sources="$design tb/unit/dbfn_tx_link/tb_dbfn_tx_link.sv"
reset_sources="$design tb/unit/dbfn_tx_link/tb_dbfn_tx_reset.sv"

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --Mdir $out/obj \
  --top-module tb_dbfn_tx_link -o tb $sources > $out/build.log 2>&1 || { tail -30 $out/build.log; exit 1; }
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --Mdir $out/obj_reset \
  --top-module tb_dbfn_tx_reset -o tb $reset_sources > $out/build_reset.log 2>&1 \
  || { tail -30 $out/build_reset.log; exit 1; }
iverilog -g2012 -o $out/tb.vvp -s tb_dbfn_tx_link $sources > $out/icarus_build.log 2>&1 \
  || { tail -30 $out/icarus_build.log; exit 1; }
iverilog -g2012 -o $out/tb_reset.vvp -s tb_dbfn_tx_reset $reset_sources > $out/icarus_build_reset.log 2>&1 \
  || { tail -30 $out/icarus_build_reset.log; exit 1; }

run() {
  local name=$1
  shift
  "$@" > $out/$name.log 2>&1 || true
  if ! grep -q "^PASS" $out/$name.log; then
    echo "$name:"
    grep -E "ERROR|FAIL" $out/$name.log | head -10
    return 1
  fi
  if grep -q "^slips" $out/$name.log; then
    echo "  $name: slips $(sed -n 's/^slips \([0-9]*\),.*/\1/p' $out/$name.log)," \
      "pair sequence slips $(sed -n 's/^event 2:.*sequence slips \([0-9-]*\)$/\1/p' $out/$name.log)," \
      "$(grep '^PASS' $out/$name.log)"
  else
    echo "  $name: $(grep '^PASS' $out/$name.log)"
  fi
}

# Divider start seeds, block starts on and between ctl_clk edges
slips_seen=""
for seed in 1 2 3 4 5 6 7 8 9 10 11 12; do
  offset=$((seed % 2))
  run seed${seed} $out/obj/tb +clkdivf_seed=$seed +grid_offset=$offset
  slips_seen="$slips_seen $(sed -n 's/^slips \([0-9]*\),.*/\1/p' $out/seed${seed}.log)"
  slips_seen="$slips_seen $(sed -n 's/^event 2:.*sequence slips \([0-9-]*\)$/\1/p' $out/seed${seed}.log)"
done
echo "$slips_seen" | grep -qw 0 || { echo "no sequence needed zero slips"; exit 1; }
echo "$slips_seen" | grep -qw 1 || { echo "no sequence needed one slip"; exit 1; }
echo "PASS both divider start phases"

# One PLL output a delta behind the others, either way round
for late in 0 1 2; do
  for seed in 1 8; do
    run late${late}_seed${seed} $out/obj/tb +clkdivf_seed=$seed +grid_offset=$((seed % 2)) +pll_late=$late
  done
done
echo "PASS every PLL output late by one delta"

# Icarus, both start phases, with the PLL outputs in step and with the link edge clock late
for seed in 1 8; do
  run icarus_seed${seed} vvp -n $out/tb.vvp +clkdivf_seed=$seed +grid_offset=$((seed % 2))
  run icarus_late1_seed${seed} vvp -n $out/tb.vvp +clkdivf_seed=$seed +grid_offset=$((seed % 2)) +pll_late=1
done
echo "PASS Icarus"

# Datapath resets with requests written during the hold, both start phases, every PLL
# output late, and under Icarus
for late in 0 1 2; do
  for seed in 1 8; do
    run reset_late${late}_seed${seed} $out/obj_reset/tb +clkdivf_seed=$seed +pll_late=$late
  done
done
for seed in 1 8; do
  run icarus_reset_seed${seed} vvp -n $out/tb_reset.vvp +clkdivf_seed=$seed
done
echo "PASS datapath resets"

# The checks must catch a silent block one late, a pin time one bit late and a
# request latency one cycle long.
for broken in 1 2 3; do
  $out/obj/tb +clkdivf_seed=1 +grid_offset=1 +break=$broken > $out/break$broken.log 2>&1 || true
  if grep -q "^PASS" $out/break$broken.log; then
    echo "planted fault $broken was not caught"
    exit 1
  fi
done
echo "PASS planted faults caught"
