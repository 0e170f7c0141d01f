#!/bin/bash
# Output links under soft and datapath resets and fill check plants, from both divider start phases,
# under Verilator and Icarus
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
  if grep -q "window phase" $out/$name.log; then
    echo "  $name: slips $(sed -n 's/^slips \([0-9]*\),.*/\1/p' $out/$name.log), restarts at j =" \
      "$(sed -n 's/^plant .*window phase j = \([0-9-]*\),.*/\1/p' $out/$name.log | tr '\n' ' ')$(grep '^PASS' $out/$name.log)"
  elif grep -q "^slips" $out/$name.log; then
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

# Fill check plants: a write pointer a word ahead and behind on each link, one-read flips of
# every synchronizer flop, flips that show the FIFO empty or full for one read and a flip of
# the failure flag, a divider slip with the clock up, restarts pending when a slip or a
# both-links reset overtakes them, and a soft reset of one link with a restart pending followed
# by a flip and a late slip, from both divider start phases and under Icarus
for seed in 1 8; do
  for offset in 0 1; do
    run fill_seed${seed}_offset${offset} $out/obj/tb +plan=1 +clkdivf_seed=$seed +grid_offset=$offset
  done
done
run icarus_fill_seed8 vvp -n $out/tb.vvp +plan=1 +clkdivf_seed=8 +grid_offset=1
echo "PASS fill check plants"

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

# Planted faults in copies of the link, each of which its plan must catch: the check off,
# the two-read rule cut to one read with the failure kept to the flush (a right read would
# clear a one-read failure by itself), the restart made without waiting for the detector's
# windows, a failure kept through the FIFO hold, the check left on while the FIFO refills
# after a flush or a clock sequence (with the failure kept), the pulse count kept while the failure flag is low, and
# the FIFO stopped by its flags with the failure kept until a flush, as before the free-running FIFO
mutants=$out/mutants
rm -rf $mutants
mkdir -p $mutants
while IFS='|' read -r name plan old new; do
  [ -f $mutants/$name.sv ] || cp rtl/dbfn_tx_link.sv $mutants/$name.sv
  echo $plan > $mutants/$name.plan
  python3 - $mutants/$name.sv "$old" "$new" <<'PLANT' || exit 1
import sys
path, old, new = sys.argv[1:]
text = open(path).read()
if text.count(old) != 1:
    sys.exit(f"mutant {path}: '{old}' is in dbfn_tx_link.sv {text.count(old)} times, not once")
open(path, "w").write(text.replace(old, new))
PLANT
done <<'MUTANTS'
check_off|1|fill_wrong <= reading && !fill_ok;|fill_wrong <= 1'b0;
one_read|1|if (fill_wrong && reading && !fill_ok)|if (reading && !fill_ok)
one_read|1|fill_failed <= '0;|fill_failed <= fill_failed;
no_window|1|fill_restart <= failed_dp && confirm_count == 2'd2 &&|fill_restart <= failed_dp &&
kept_in_hold|1|fill_failed <= 1'b0;|fill_failed <= fill_failed;
on_in_refill|0|fill_wrong <= reading && !fill_ok;|fill_wrong <= !fill_ok;
on_in_refill|0|if (fill_wrong && reading && !fill_ok)|if (fill_wrong && !fill_ok)
on_in_refill|0|fill_failed <= '0;|fill_failed <= fill_failed;
count_kept|1|if (!failed_dp) confirm_count <= '0;|if (!failed_dp) confirm_count <= confirm_count;
flags_obeyed|1|.FREE_RUN    (1'b1)|.FREE_RUN    (1'b0)
flags_obeyed|1|send_word <= reading ? read_word|send_word <= reading && !read_empty ? read_word
flags_obeyed|1|fill_failed <= '0;|fill_failed <= fill_failed;
MUTANTS
for source in $mutants/*.sv; do
  name=$(basename $source .sv)
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --Mdir $mutants/obj_$name \
    --top-module tb_dbfn_tx_link -o tb ${sources/rtl\/dbfn_tx_link.sv/$source} > $mutants/$name.build.log 2>&1 \
    || { tail -30 $mutants/$name.build.log; exit 1; }
  $mutants/obj_$name/tb +plan=$(cat $mutants/$name.plan) +clkdivf_seed=1 +grid_offset=1 > $mutants/$name.log 2>&1 || true
  if grep -q "^PASS" $mutants/$name.log || ! grep -q "^FAIL" $mutants/$name.log; then
    echo "mutant $name was not caught"
    exit 1
  fi
  echo "  mutant $name: $(grep -m 1 '^ERROR' $mutants/$name.log)"
done

# A kept count also misses the second restart of a link, so the soft reset case must fail
# on its own account.
grep -q "^ERROR soft reset with a restart pending" $mutants/count_kept.log \
  || { echo "mutant count_kept was not caught by the soft reset case"; exit 1; }
echo "  mutant count_kept: $(grep -m 1 '^ERROR soft reset' $mutants/count_kept.log)"
echo "PASS fill check faults caught"
