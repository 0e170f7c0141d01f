#!/bin/sh
# dbfn_timebase unit test; extra arguments go to gen_vectors.py (--corrupt must fail)
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out="$root/build/control/dbfn_timebase"
mkdir -p "$out"
python3 "$here/gen_vectors.py" "$out/vectors.txt" "$@"
verilator --binary --timing -j 2 -Wno-fatal --top-module tb_dbfn_timebase -Mdir "$out/obj" \
  "$root/rtl/dbfn_sync.sv" "$root/rtl/dbfn_vote.sv" "$root/rtl/dbfn_timebase.sv" "$here/tb_dbfn_timebase.sv" \
  >"$out/build.log" 2>&1 || { cat "$out/build.log"; exit 1; }
"$out/obj/Vtb_dbfn_timebase" +vectors="$out/vectors.txt"
