#!/bin/sh
# dbfn_clock_monitor unit test; extra arguments go to gen_vectors.py (--corrupt must fail)
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out="$root/build/control/dbfn_clock_monitor"
mkdir -p "$out"
python3 "$here/gen_vectors.py" "$out" "$@"
verilator --binary --timing -j 2 -Wno-fatal --top-module tb_dbfn_clock_monitor -Mdir "$out/obj" \
  "$root/rtl/dbfn_sync.sv" "$root/rtl/dbfn_gray_sync.sv" "$root/rtl/dbfn_ctl_reset_sync.sv" \
  "$root/rtl/dbfn_vote.sv" "$root/rtl/dbfn_clock_monitor.sv" "$here/tb_dbfn_clock_monitor.sv" \
  >"$out/build.log" 2>&1 || { cat "$out/build.log"; exit 1; }
"$out/obj/Vtb_dbfn_clock_monitor" +dir="$out"
