#!/bin/sh
# dbfn_router_counters unit test at SAMPLES = 16 and 64. A planted wrong expectation must make the run fail:
# BROKEN=1 the update delay D one cycle late, 2 entries read as zero while COUNT_PERIOD reads 0,
# 3 a datapath reset taken one edge early, 4 a period's bank chosen away from the last closed
# period rather than the last to end, 5 the period over the sequence wrap read as first block 0,
# 6 the discarded-block count wrapping at 2,048 instead of saturating, 7 a parity failure kept when dp_rst
# rises in the cycle before it is seen, 8 two flips in one word giving the right square, 9 a period length
# flipped to 0 lasting 2,047 rounds, 10 a round count raised by 1,024 leaving the period's length as it was,
# 11 the clip count's carry out of 2,048 full-scale packets read as one packet
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${BUILD:-$root/build/router/counters}
mkdir -p "$out"

build_size() {
  samples=$1
  verilator --binary --timing --timescale 1ns/1ps -O3 -j 2 -Wno-fatal -Wno-lint -Wno-style \
    -GSAMPLES="$samples" --top-module tb_dbfn_router_counters -Mdir "$out/obj_$samples" \
    -MAKEFLAGS "OPT_FAST=-O2 OPT_GLOBAL=-O2" \
    "$root/tb/primitives/DP16KD.v" "$root/tb/primitives/CCU2C.v" "$root/rtl/dbfn_carry_chain.sv" \
    "$root/rtl/dbfn_router_counters.sv" "$here/tb_dbfn_router_counters.sv" \
    > "$out/build_$samples.log" 2>&1 || { cat "$out/build_$samples.log"; return 1; }
}

show() {
  grep -v '^- ' "$1"
  grep -q '^PASS' "$1"
}

case "${BROKEN:-}" in
  "") planted= ;;
  1) planted=+delay=12 ;;
  2) planted=+plant=wrap ;;
  3) planted=+plant=reset ;;
  4) planted=+plant=bank ;;
  5) planted=+plant=first ;;
  6) planted=+plant=discard ;;
  7) planted=+plant=parity_gate ;;
  8) planted=+plant=double ;;
  9) planted=+plant=length ;;
  10) planted=+plant=stretch ;;
  11) planted=+plant=carry ;;
  *) echo "BROKEN=$BROKEN is not a planted fault"; exit 1 ;;
esac

status=0
wrap=

# The period number wrap (65,537 one-block periods) takes most of the time,
# so it runs as a second process beside the other steps.
if build_size 16; then
  "$out/obj_16/Vtb_dbfn_router_counters" $planted +wrap > "$out/run_16_wrap.log" 2>&1 &
  wrap=$!
  "$out/obj_16/Vtb_dbfn_router_counters" $planted > "$out/run_16.log" 2>&1
  show "$out/run_16.log" || status=1
  "$out/obj_16/Vtb_dbfn_router_counters" $planted +length_zero > "$out/run_16_zero.log" 2>&1
  show "$out/run_16_zero.log" || status=1
else
  status=1
fi

if build_size 64; then
  "$out/obj_64/Vtb_dbfn_router_counters" $planted > "$out/run_64.log" 2>&1
  show "$out/run_64.log" || status=1
  "$out/obj_64/Vtb_dbfn_router_counters" $planted +length_zero > "$out/run_64_zero.log" 2>&1
  show "$out/run_64_zero.log" || status=1
else
  status=1
fi

if [ -n "$wrap" ]; then
  wait "$wrap"
  show "$out/run_16_wrap.log" || status=1
fi
exit $status
