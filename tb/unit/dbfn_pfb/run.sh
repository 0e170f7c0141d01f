#!/bin/sh
# Filter bank unit test; extra arguments go to gen_vectors.py (--corrupt must fail)
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out="$root/build/front/dbfn_pfb"
mkdir -p "$out"
python3 "$here/gen_vectors.py" "$out/stimulus.txt" "$out/expected.txt" "$@"
verilator --binary --timing -j 2 --x-assign unique --x-initial unique --top-module tb_dbfn_pfb -Mdir "$out/obj" \
  -I"$root/rtl" "$root/rtl/dbfn_front_frame_delay.sv" "$root/rtl/dbfn_pfb.sv" "$root/rtl/dbfn_mult18.sv" "$here/tb_dbfn_pfb.sv" \
  >"$out/build.log" 2>&1 || { cat "$out/build.log"; exit 1; }
"$out/obj/Vtb_dbfn_pfb" +verilator+rand+reset+2 +verilator+seed+5 +stimulus="$out/stimulus.txt" +expected="$out/expected.txt"
