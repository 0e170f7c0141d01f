#!/bin/sh
# Subband FFT unit test; extra arguments go to gen_vectors.py (--corrupt must fail)
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out="$root/build/front/dbfn_fft64"
mkdir -p "$out"
python3 "$here/gen_vectors.py" "$out/stimulus.txt" "$out/expected.txt" "$@"
verilator --binary --timing -j 2 --x-assign unique --x-initial unique --top-module tb_dbfn_fft64 -Mdir "$out/obj" \
  "$root/rtl/dbfn_front_frame_delay.sv" "$root/rtl/dbfn_fft_delay.sv" "$root/rtl/dbfn_fft_stage.sv" \
  "$root/rtl/dbfn_fft_twiddle.sv" "$root/rtl/dbfn_mult18.sv" "$root/rtl/dbfn_fft64.sv" "$here/tb_dbfn_fft64.sv" \
  >"$out/build.log" 2>&1 || { cat "$out/build.log"; exit 1; }
"$out/obj/Vtb_dbfn_fft64" +verilator+rand+reset+2 +verilator+seed+5 +stimulus="$out/stimulus.txt" +expected="$out/expected.txt"
