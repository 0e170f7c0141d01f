#!/bin/sh
# Router outputs, cycle by cycle, against the router RTL of another commit
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
ref=${1:?usage: compare.sh COMMIT}
build=${BUILD:-$root/build/router/compare}
rm -rf "$build"
mkdir -p "$build/ref/rtl"

# A file that the other commit lacks is left out on its side.
files="dbfn_secded_pkg.sv dbfn_crc32_pkg.sv dbfn_router_bank.sv dbfn_router_writer.sv
 dbfn_router_sched.sv dbfn_router_fetch.sv dbfn_carry_chain.sv dbfn_router_counters.sv dbfn_vote.sv dbfn_router.sv
 dbfn_framer.sv"
for file in $files; do
  git -C "$root" show "$ref:rtl/$file" > "$build/ref/rtl/$file" 2> /dev/null || rm -f "$build/ref/rtl/$file"
done

run() {
  side=$1 rtl_dir=$2 name=$3 scenario=$4 samples=$5 slots=$6
  out="$build/$side/$name"
  mkdir -p "$out"
  python3 "$here/gen_vectors.py" "$scenario" "$samples" "$out" > /dev/null
  obj="$build/$side/obj_${samples}_${slots}"
  rtl="$root/tb/primitives/DP16KD.v $root/tb/primitives/CCU2C.v"
  for file in $files; do
    if [ -f "$rtl_dir/$file" ]; then rtl="$rtl $rtl_dir/$file"; fi
  done
  [ -x "$obj/Vtb_dbfn_router" ] || verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint \
    -Wno-style -O2 -j 2 -GSAMPLES="$samples" -GBANK_SLOTS="$slots" -DNO_COUNTER_CHECK --top-module tb_dbfn_router \
    --Mdir "$obj" $rtl "$here/tb_dbfn_router.sv" > "$out.build.log"
  "$obj/Vtb_dbfn_router" +dir="$out" +trace > "$out.log" || true
  grep -q '^PASS' "$out.log" || { echo "$side $name: testbench failed, see $out.log"; exit 1; }
}

status=0
for line in "main16 main 16 64" "full64 full 64 64" "overflow16 overflow 16 8"; do
  set -- $line
  run ref "$build/ref/rtl" "$@"
  run new "$root/rtl" "$@"
  lines=$(wc -l < "$build/new/$1/trace.txt")
  if [ "$lines" -eq 0 ]; then
    echo "$1: empty trace"
    status=1
  elif cmp -s "$build/ref/$1/trace.txt" "$build/new/$1/trace.txt"; then
    echo "$1: $lines cycles, every output equal"
  else
    echo "$1: outputs differ from $ref, first difference at line $(cmp "$build/ref/$1/trace.txt" "$build/new/$1/trace.txt" | sed 's/.*line //')"
    status=1
  fi
done
exit $status
