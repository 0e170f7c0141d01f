#!/bin/sh
# Requantizer unit test; extra arguments go to gen_vectors.py
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out="$root/build/back/requant"
mkdir -p "$out"
python3 "$here/gen_vectors.py" "$out" "$@"
verilator --binary --timing -j 2 --top-module tb_dbfn_requant -Mdir "$out/obj" \
  "$root/rtl/dbfn_requant.sv" "$root/rtl/dbfn_mult18.sv" "$here/tb_dbfn_requant.sv" >"$out/build.log" 2>&1 || { cat "$out/build.log"; exit 1; }
"$out/obj/Vtb_dbfn_requant" +dir="$out"
