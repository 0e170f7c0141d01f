#!/bin/sh
# Router and framers against the model: SAMPLES=16 main case, SAMPLES=64 full schedule, overflow build, copy of a bad word into the shadow, a flipped square table bit at both sizes
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD:-$root/build/router/tb_router}
rtl="$root/tb/primitives/DP16KD.v $root/tb/primitives/CCU2C.v $root/rtl/dbfn_secded_pkg.sv
 $root/rtl/dbfn_crc32_pkg.sv $root/rtl/dbfn_router_bank.sv $root/rtl/dbfn_router_writer.sv
 $root/rtl/dbfn_router_sched.sv $root/rtl/dbfn_router_fetch.sv $root/rtl/dbfn_carry_chain.sv
 $root/rtl/dbfn_router_counters.sv $root/rtl/dbfn_vote.sv $root/rtl/dbfn_router.sv $root/rtl/dbfn_framer.sv"
mkdir -p "$build"

# BROKEN=1 flips one expected payload bit of the main case; the run must then fail.
run_case() {
  name=$1 scenario=$2 samples=$3 slots=$4 flag=$5
  python3 "$here/gen_vectors.py" "$scenario" "$samples" "$build/$name" $flag
  obj="$build/obj_${samples}_${slots}"
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -O2 -j 2 \
    -GSAMPLES="$samples" -GBANK_SLOTS="$slots" --top-module tb_dbfn_router \
    --Mdir "$obj" $rtl "$here/counter_check.sv" "$here/tb_dbfn_router.sv" > "$build/$name.build.log"
  "$obj/Vtb_dbfn_router" +dir="$build/$name" > "$build/$name.log" || true
  grep -v '^-' "$build/$name.log"
  grep -q '^PASS' "$build/$name.log"
}

# A flipped square table bit must give parity failures, each K cycles after its read.
run_flip() {
  name=$1 case=$2 obj=$3 bit=$4
  "$build/$obj/Vtb_dbfn_router" +dir="$build/$case" +parity_flip="$bit" > "$build/$name.log" || true
  grep -v '^-' "$build/$name.log"
  grep -q '^PASS' "$build/$name.log"
}

run_case main16 main 16 64 "${BROKEN:+--broken}"
run_case full64 full 64 64
run_case overflow16 overflow 16 8  # OVERFLOW_SLOTS in gen_vectors.py
run_case shadow16 shadow 16 64
run_flip flip16 main16 obj_16_64 20
run_flip flip64 full64 obj_64_64 5
