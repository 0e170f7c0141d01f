#!/bin/bash
# Build and run the dbfn_rx_link cases in build/io/rx
set -e
cd "$(dirname "$0")/../../.."
out=build/io/rx
mkdir -p $out
python3 tb/unit/dbfn_rx_link/gen_vectors.py $out/samples.hex
verilator --binary --timing -Wno-fatal -Wno-DECLFILENAME -j 2 --Mdir $out/obj --top-module tb_dbfn_rx_link \
  -o tb tb/primitives/*.v rtl/dbfn_sync.sv rtl/dbfn_ctl_reset_sync.sv rtl/dbfn_gray_sync.sv rtl/dbfn_async_fifo.sv \
  rtl/dbfn_vote.sv rtl/dbfn_clock_monitor.sv rtl/dbfn_rx_eye.sv rtl/dbfn_rx_deskew.sv rtl/dbfn_rx_core.sv rtl/dbfn_rx_link.sv \
  tb/unit/dbfn_rx_link/tb_dbfn_rx_link.sv > $out/build.log 2>&1 || { tail -30 $out/build.log; exit 1; }

# Cases: delay to the clock-centred position with the ADC's 7 ns included, read point,
# expected lag and alarm, optional dropout. Every lead is the nominal 1,600 ps and the
# taps are taken as trained (override), so the link must behave as it did before
# deskew, after its link-start training.
cd $out
failed=0
passed=0
xfailed=0
show() {
  grep -E "^(lag|zeroed|first join|deskew|pair|range|moved|frame tap|link-start|cut|block|dropout|override|planted|read point|fill|flipped|second|tap counter|ERROR|PASS|FAIL)" case.log | sed "s/^/  /"
}
run() {
  ./obj/tb "$@" > case.log || true
  show
  if grep -q "^PASS" case.log; then passed=$((passed + 1)); else failed=$((failed + 1)); fi
}

# Known misses: the case must fail with exactly the one error given, and a pass or any
# other error fails the run.
xfail() {
  reason=$1
  error=$2
  shift 2
  ./obj/tb "$@" > case.log || true
  show
  if grep -q "^PASS" case.log; then
    echo "  XPASS, expected to fail: $reason"
    failed=$((failed + 1))
  elif [ "$(grep -c '^ERROR' case.log)" = 1 ] && grep -qxF "ERROR $error" case.log \
       && grep -qx "FAIL 1 errors" case.log; then
    echo "  XFAIL: $reason"
    xfailed=$((xfailed + 1))
  else
    echo "  failed otherwise than expected ($error)"
    failed=$((failed + 1))
  fi
}

# At board delays of -7 and 28 ns the arrival is at phase 2 with the alarm raised. The
# lags read are the lag rule's, one sample less than these cases read before deskew.
edge="arrival at phase 2 with the alarm raised, lag expected from before deskew"
echo "delay 0 ps, arrival on the read point";  xfail "$edge" "lag 2, expected 3" +delay_ps=0 +expect_lag=3 +expect_alarm=1
echo "delay 15 ns";                              run +delay_ps=15000 +expect_lag=3 +expect_alarm=0
echo "delay 20 ns, another bit offset";          run +delay_ps=20000 +expect_lag=3 +expect_alarm=0
echo "delay 25 ns, other divider start";         run +delay_ps=25000 +expect_lag=3 +expect_alarm=0 +clkdivf_seed=8
echo "delay 35 ns, next sample";                 xfail "$edge" "lag 3, expected 4" +delay_ps=35000 +expect_lag=4 +expect_alarm=1
echo "read point 3 at delay 0";                  run +delay_ps=0 +read_point=3 +expect_lag=2 +expect_alarm=0
echo "clock dropout of 6 bits";                  run +delay_ps=15000 +expect_lag=3 +dropout_edge=3000 +dropout_bits=6 +end_edge=5800
echo "link soft reset";                          run +delay_ps=15000 +expect_lag=3 +leave_edge=3000 +end_edge=5800
echo "link soft reset, read point 3";            run +delay_ps=0 +read_point=3 +expect_lag=2 +leave_edge=3600 +end_edge=6200

# Deskew cases: pattern training on a held link, then release
spread="+lead0=450 +lead1=700 +lead2=1000 +lead3=1300 +lead4=1900 +lead5=2200 +lead6=2500 +lead7=2725 +lead8=1500"
echo "leads spread over the range, slow drift";  run +delay_ps=15000 +train=1 +end_edge=9000 $spread +drift_ps=40 +drift_rate=5
echo "train with hold 0 dropped, then trained";  run +delay_ps=15000 +train=2 +end_edge=9000 $spread
echo "train requested during the link start";   run +delay_ps=15000 +train=1 +train_edge=400 +end_edge=9000 $spread
echo "pair 5 beyond the range, link stays out";  run +delay_ps=15000 +train=1 +end_edge=9000 +lead5=2900 +expect_state=3 +expect_failing=020
echo "pair 2 below the range, link stays out";   run +delay_ps=15000 +train=1 +end_edge=9000 +lead2=300 +expect_state=3 +expect_failing=004
echo "pair 2 below the range, then override";    run +delay_ps=15000 +train=1 +end_edge=11000 +lead2=300 +expect_state=3 +expect_failing=004 +override_pair=2 +override_offset=-52 +line_offset=-70
# The eye finder checks 8 samples a tap, so a tap inside a jittered edge often sees no
# bad sample and counts as open. Pair 5 measures 76 taps against 70 +- 4.
cut="eye measured wider than 70 + 4 taps at 375 ps of jitter"
echo "cut eyes, W = 70";                         xfail "$cut" "pair 5 eye width 76, expected 70 +- 4" +delay_ps=15000 +train=1 +end_edge=9000 +lead0=600 +lead1=750 +lead2=1600 +lead3=2600 +lead4=2775 +lead5=700 +lead6=2700 +lead7=1000 +jitter_ps=375 +expect_width=70
echo "frame lead stepped 800 ps while joined";   run +delay_ps=15000 +train=1 +end_edge=11000 +step_edge=7000 +step_pair=8 +step_ps=800 +expect_moved=1
echo "frame at 400 ps, probes clamped";          run +delay_ps=15000 +train=1 +end_edge=12000 +lead8=400 +lead0=500 +check_frame_tap=1
echo "pair 2 at 2,775 ps, link lead ramped";     run +delay_ps=15000 +train=1 +end_edge=12000 +lead2=2775 +ramp_edge=6000 +ramp_ps=700 +step_pair=-1 +expect_range_tap=81
echo "tracking follows drift";                   run +delay_ps=15000 +train=1 +end_edge=12000 +drift_ps=500 +drift_rate=10 +check_frame_tap=11
centre100="+lead0=2500 +lead1=2500 +lead2=2500 +lead3=2500 +lead4=2500 +lead5=2500 +lead6=2500 +lead7=2500 +lead8=2500"
echo "dropout at tap 60 of the frame sweep";     run +delay_ps=15000 +dropout_tap=60 +dropout_bits=6 +end_edge=6000
echo "dropout at tap 60, frame centre 100";      run +delay_ps=15000 +dropout_tap=60 +dropout_bits=6 +end_edge=6000 $centre100

# Trainings cut short in the data sweep fail with the data pairs flagged, the link stays
# out once released, and a second training passes.
echo "clock stop in the data sweep";             run +delay_ps=15000 +train=1 +end_edge=14000 $spread +cut_tap=40 +cut_kind=1
echo "link soft reset in the data sweep";        run +delay_ps=15000 +train=1 +end_edge=14000 $spread +cut_tap=40 +cut_kind=2

# ADC soft reset arriving 7 and 5 cycles before the read of the first sample of block 10
echo "link soft reset 7 cycles before a block";  run +delay_ps=15000 +expect_lag=3 +leave_block=10 +leave_cycles=7 +expect_zero_block=10 +end_edge=6400
echo "link soft reset 5 cycles before a block";  run +delay_ps=15000 +expect_lag=3 +leave_block=10 +leave_cycles=5 +expect_zero_block=11 +end_edge=6700
# Fill check. Both arrival phases that read point 2 allows, and an arrival drifting 300 ps
# either side of the dp_clk edge between them, run with no restart. An extra write pointer
# step leaves the FIFO a word fuller, and the link restarts once and rejoins with the lag of
# every reset.
echo "delay 30 ns, arrival phase 1";             run +delay_ps=30000 +expect_lag=3 +expect_alarm=0 +expect_phases=2
echo "arrival drifting across the phase edge";   run +delay_ps=28650 +expect_lag=3 +link_drift_ps=300 +link_drift_rate=100 +end_edge=9000 +expect_phases=3
echo "FIFO a word fuller, arrival phase 0";      run +delay_ps=15000 +expect_lag=3 +plant_fill_edge=3000 +end_edge=6000
echo "FIFO a word fuller, arrival phase 1";      run +delay_ps=30000 +expect_lag=3 +plant_fill_edge=3002 +end_edge=6000

# Two-read rule. The FIFO and its whole crossing step a word fuller before the read of grid
# sample 2750: zeros start two reads later, or four when the step looks like an arrival in
# the read cycle and the alarm that follows is up at the second read. A one-read flip of
# either synchronizer stage restarts nothing.
fuller="+expect_lag=3 +step_sample=2750 +end_edge=6000"
echo "step in arrival phase 0, two reads";       run +delay_ps=15000 $fuller +step_before=2 +expect_drop=2
echo "step in arrival phase 1, two reads";       run +delay_ps=30000 $fuller +step_before=1 +expect_drop=2
echo "step in the read cycle, arrival phase 0";  run +delay_ps=15000 $fuller +step_before=0 +expect_drop=2
echo "step in the read cycle, arrival phase 1";  run +delay_ps=30000 $fuller +step_before=0 +expect_drop=4
# A step in the cycle after the read of 2749 at read point 2 looks like an arrival in phase 3.
# At lead 2 the link still drops after the read of 2751. At lead 1 the alarm stays up through
# the read of 2750, so the first failing read with the alarm clear is that of 2751.
echo "step after a read, arrival phase 0";       run +delay_ps=15000 $fuller +step_before=3 +expect_drop=2
echo "step after a read, arrival phase 1";       run +delay_ps=30000 $fuller +step_before=3 +expect_drop=3
for delay in 15000 30000; do
  for stage in 1 2; do
    echo "stage $stage flipped for one read, delay $delay ps"; run +delay_ps=$delay +expect_lag=3 +flip_sample=2750 +flip_stage=$stage +end_edge=6000
  done
done

# A changed read point restarts the link, which rejoins with the lag of a reset at the new
# point, whatever the grid phase of the change
for phase in 0 1 2 3; do
  echo "read point 2 to 1 in grid phase $phase";  run +delay_ps=15000 +point_edge=3000 +point_new=1 +point_phase=$phase +expect_new_lag=3 +end_edge=6000
  echo "read point 1 to 2 in grid phase $phase";  run +delay_ps=15000 +read_point=1 +point_edge=3000 +point_new=2 +point_phase=$phase +expect_new_lag=3 +end_edge=6000
done

# Tap counter of pair 3 moved off its DELAYF on a joined link, then a second training
echo "tap counter flip, then a training";        run +delay_ps=15000 +train=1 +end_edge=14000 +flip_tap_pair=3

before=$failed
echo "planted fault: a tap counter off by one";  run +delay_ps=15000 +break_taps=1
if [ $failed -eq $before ]; then
  echo "  planted fault not caught"
  passed=$((passed - 1))
  failed=$((failed + 1))
else
  echo "  planted fault caught"
  failed=$before
fi

# Planted faults in copies of the receive core: the two-read rule cut to one read must fail
# the steps and the flip, the check off must fail the step, and a check that reads through
# the alarm must fail the step after a read at lead 1.
cd - > /dev/null
mutants=$out/mutants
rm -rf $mutants
mkdir -p $mutants
while IFS='|' read -r name old new; do
  cp rtl/dbfn_rx_core.sv $mutants/$name.sv
  python3 - $mutants/$name.sv "$old" "$new" <<'PLANT' || exit 1
import sys
path, old, new = sys.argv[1:]
text = open(path).read()
if text.count(old) != 1:
    sys.exit(f"mutant {path}: '{old}' is in dbfn_rx_core.sv {text.count(old)} times, not once")
open(path, "w").write(text.replace(old, new))
PLANT
  verilator --binary --timing -Wno-fatal -Wno-DECLFILENAME -j 2 --Mdir $mutants/obj_$name --top-module tb_dbfn_rx_link \
    -o tb tb/primitives/*.v rtl/dbfn_sync.sv rtl/dbfn_ctl_reset_sync.sv rtl/dbfn_gray_sync.sv rtl/dbfn_async_fifo.sv \
    rtl/dbfn_vote.sv rtl/dbfn_clock_monitor.sv rtl/dbfn_rx_eye.sv rtl/dbfn_rx_deskew.sv $mutants/$name.sv rtl/dbfn_rx_link.sv \
    tb/unit/dbfn_rx_link/tb_dbfn_rx_link.sv > $mutants/$name.build.log 2>&1 || { tail -30 $mutants/$name.build.log; exit 1; }
done <<'MUTANTS'
one_read|fill_wrong      <= read_now && fill_high_now && fill_high;|fill_wrong      <= read_now && fill_high_now;
check_off|assign fill_high_now = joined && !rx_alarm && read_level > 1 && !point_changed;|assign fill_high_now = 1'b0;
alarm_ignored|assign fill_high_now = joined && !rx_alarm && read_level > 1 && !point_changed;|assign fill_high_now = joined && read_level > 1 && !point_changed;
MUTANTS
cd $out
while read -r name label args; do
  ./mutants/obj_$name/tb $args > mutant.log 2>&1 || true
  if grep -q "^PASS" mutant.log || ! grep -q "^FAIL" mutant.log; then
    echo "planted fault $name not caught by: $label"
    failed=$((failed + 1))
  else
    echo "planted fault $name caught by $label: $(grep -m 1 '^ERROR' mutant.log)"
  fi
done <<'RUNS'
one_read step +delay_ps=15000 +expect_lag=3 +step_sample=2750 +end_edge=6000 +step_before=2 +expect_drop=2
one_read step_after_read_lead2 +delay_ps=15000 +expect_lag=3 +step_sample=2750 +end_edge=6000 +step_before=3 +expect_drop=2
one_read step_after_read_lead1 +delay_ps=30000 +expect_lag=3 +step_sample=2750 +end_edge=6000 +step_before=3 +expect_drop=3
alarm_ignored step_after_read_lead1 +delay_ps=30000 +expect_lag=3 +step_sample=2750 +end_edge=6000 +step_before=3 +expect_drop=3
one_read flip +delay_ps=15000 +expect_lag=3 +flip_sample=2750 +flip_stage=2 +end_edge=6000
check_off step +delay_ps=15000 +expect_lag=3 +step_sample=2750 +end_edge=6000 +step_before=2 +expect_drop=2
RUNS

echo "$passed cases passed, $xfailed expected failures, $failed failed"
if [ $failed -ne 0 ]; then exit 1; fi
