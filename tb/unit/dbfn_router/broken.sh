#!/bin/sh
# The collision checks must fire on copies of the router with a planted fault
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD:-$root/build/router/broken}
rm -rf "$build"
mkdir -p "$build"
python3 "$here/gen_vectors.py" main 16 "$build/case" > /dev/null

files="dbfn_secded_pkg.sv dbfn_crc32_pkg.sv dbfn_router_bank.sv dbfn_router_writer.sv
 dbfn_router_sched.sv dbfn_router_fetch.sv dbfn_carry_chain.sv dbfn_router_counters.sv dbfn_vote.sv dbfn_router.sv
 dbfn_framer.sv"

# name, file, sed expression, expected message
plant() {
  name=$1 file=$2 expression=$3 message=$4
  copy="$build/$name"
  mkdir -p "$copy/rtl"
  rtl="$root/tb/primitives/DP16KD.v $root/tb/primitives/CCU2C.v"
  for each in $files; do
    cp "$root/rtl/$each" "$copy/rtl/$each"
    rtl="$rtl $copy/rtl/$each"
  done
  sed -i "$expression" "$copy/rtl/$file"
  if cmp -s "$root/rtl/$file" "$copy/rtl/$file"; then
    echo "$name: the fault was not planted"
    return 1
  fi
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -O2 -j 2 \
    -GSAMPLES=16 -GBANK_SLOTS=64 --top-module tb_dbfn_router --Mdir "$copy/obj" $rtl \
    "$here/counter_check.sv" "$here/tb_dbfn_router.sv" > "$copy/build.log"
  "$copy/obj/Vtb_dbfn_router" +dir="$build/case" > "$copy/run.log" 2>&1 || true
  if grep -q "router: $message" "$copy/run.log"; then
    echo "$name: caught ($(grep -m1 "router: $message" "$copy/run.log" | sed 's/.*router: //'))"
  else
    echo "$name: NOT caught"
    return 1
  fi
}

status=0
plant no_bypass dbfn_router_sched.sv \
  's/bypass      <= mem_we_q && mem_waddr_q == rd_addr_q;/bypass      <= 1'"'"'b0;/' \
  "table_mem read" || status=1
plant alloc_reads_placements dbfn_router_sched.sv \
  's/ENG_ALLOC: scr_raddr = {3'"'"'d0, alloc_ahead};/ENG_ALLOC: scr_raddr = {1'"'"'b1, place_group};/' \
  "scratch seen word of subband" || status=1
plant forward_never dbfn_router_sched.sv \
  's/c4_forward <= fwd_next \&\& /c4_forward <= 1'"'"'b0 \&\& /' \
  "early forwarding compare" || status=1
plant map_same_copy dbfn_router_sched.sv \
  's/map_addr = {~map_sel, place_group};/map_addr = {map_sel, place_group};/' \
  "write-map write" || status=1
plant bank_same_half dbfn_router_fetch.sv \
  's/read_addr <= {cur_half, cur_entry\[next_link\].place, next_index};/read_addr <= {~cur_half, cur_entry[next_link].place, next_index};/' \
  "bank" || status=1
exit $status
