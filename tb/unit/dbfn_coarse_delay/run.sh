#!/bin/sh
# Coarse delay unit test; extra arguments go to gen_vectors.py (--corrupt must fail)
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out="$root/build/front/dbfn_coarse_delay"
mkdir -p "$out"
python3 "$here/gen_vectors.py" "$out/stimulus.txt" "$out/expected.txt" "$@"
verilator --binary --timing -j 2 --x-assign unique --x-initial unique --top-module tb_dbfn_coarse_delay -Mdir "$out/obj" \
  "$root/rtl/dbfn_coarse_delay.sv" "$here/tb_dbfn_coarse_delay.sv" >"$out/build.log" 2>&1 || { cat "$out/build.log"; exit 1; }
"$out/obj/Vtb_dbfn_coarse_delay" +verilator+rand+reset+2 +verilator+seed+5 +stimulus="$out/stimulus.txt" +expected="$out/expected.txt"
