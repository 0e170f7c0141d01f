#!/bin/sh
# Spatial FFT unit test; extra arguments go to gen_vectors.py
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out="$root/build/back/spatial_fft"
mkdir -p "$out"
python3 "$here/gen_vectors.py" "$out" "$@"
verilator --binary --timing -j 2 --top-module tb_dbfn_spatial_fft -Mdir "$out/obj" \
  "$root/rtl/dbfn_back_radix4.sv" "$root/rtl/dbfn_back_twiddle.sv" "$root/rtl/dbfn_mult18.sv" "$root/rtl/dbfn_spatial_fft.sv" \
  "$here/tb_dbfn_spatial_fft.sv" >"$out/build.log" 2>&1 || { cat "$out/build.log"; exit 1; }
"$out/obj/Vtb_dbfn_spatial_fft" +dir="$out"
