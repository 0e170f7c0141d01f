#!/bin/sh
# dbfn_router_counters unit test at SAMPLES = 16 and 64; BROKEN=1 expects the update delay D one cycle late, and the run must then fail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${BUILD:-$root/build/router/counters}
mkdir -p "$out"

run_size() {
  samples=$1
  obj="$out/obj_$samples"
  verilator --binary --timing --timescale 1ns/1ps -O3 -j 2 -Wno-fatal -Wno-lint -Wno-style \
    -GSAMPLES="$samples" --top-module tb_dbfn_router_counters -Mdir "$obj" \
    "$root/tb/primitives/DP16KD.v" "$root/tb/primitives/CCU2C.v" "$root/rtl/dbfn_carry_chain.sv" \
    "$root/rtl/dbfn_router_counters.sv" "$here/tb_dbfn_router_counters.sv" \
    > "$out/build_$samples.log" 2>&1 || { cat "$out/build_$samples.log"; return 1; }
  "$obj/Vtb_dbfn_router_counters" ${BROKEN:+"+delay=12"} > "$out/run_$samples.log" 2>&1
  grep -v '^- ' "$out/run_$samples.log"
  grep -q '^PASS' "$out/run_$samples.log"
}

status=0
run_size 16 || status=1
run_size 64 || status=1
exit $status
