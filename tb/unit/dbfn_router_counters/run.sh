#!/bin/sh
# dbfn_router_counters unit test at SAMPLES = 16 and 64. A planted wrong expectation must make the run fail:
# BROKEN=1 the update delay D one cycle late, 3 a datapath reset taken one edge early,
# 4 a period's bank chosen away from the last closed period rather than the last to end
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${BUILD:-$root/build/router/counters}
mkdir -p "$out"

run_size() {
  samples=$1
  obj="$out/obj_$samples"
  verilator --binary --timing --timescale 1ns/1ps -O3 -j 2 -Wno-fatal -Wno-lint -Wno-style \
    -GSAMPLES="$samples" --top-module tb_dbfn_router_counters -Mdir "$obj" -MAKEFLAGS "OPT_FAST=-O2 OPT_GLOBAL=-O2" \
    "$root/tb/primitives/DP16KD.v" "$root/tb/primitives/CCU2C.v" "$root/rtl/dbfn_carry_chain.sv" \
    "$root/rtl/dbfn_router_counters.sv" "$here/tb_dbfn_router_counters.sv" \
    > "$out/build_$samples.log" 2>&1 || { cat "$out/build_$samples.log"; return 1; }
  "$obj/Vtb_dbfn_router_counters" $planted > "$out/run_$samples.log" 2>&1
  grep -v '^- ' "$out/run_$samples.log"
  grep -q '^PASS' "$out/run_$samples.log"
}

case "${BROKEN:-}" in
  "") planted= ;;
  1) planted=+delay=12 ;;
  3) planted=+plant=reset ;;
  4) planted=+plant=bank ;;
  *) echo "BROKEN=$BROKEN is not a planted fault"; exit 1 ;;
esac

status=0
run_size 16 || status=1
run_size 64 || status=1
exit $status
