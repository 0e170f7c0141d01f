#!/bin/sh
# SECDED package unit test; extra arguments go to gen_vectors.py
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out="$root/build/back/secded"
mkdir -p "$out"
python3 "$here/gen_vectors.py" "$out/vectors.txt" "$@"
verilator --binary --timing -j 2 --top-module tb_dbfn_secded -Mdir "$out/obj" \
  "$root/rtl/dbfn_secded_pkg.sv" "$here/tb_dbfn_secded.sv" >"$out/build.log" 2>&1 || { cat "$out/build.log"; exit 1; }
"$out/obj/Vtb_dbfn_secded" +vectors="$out/vectors.txt"
