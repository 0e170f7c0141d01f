#!/bin/sh
# Coarse delay, filter bank, subband FFT and corner turn of one lane against the model
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out="$root/build/front/dbfn_front_chain"
mkdir -p "$out"
python3 "$here/gen_vectors.py" "$out/stimulus.txt" "$out/expected.txt" "$@"
verilator --binary --timing -j 2 --x-assign unique --x-initial unique --top-module tb_dbfn_front_chain -Mdir "$out/obj" \
  -I"$root/rtl" "$root/rtl/dbfn_front_frame_delay.sv" "$root/rtl/dbfn_coarse_delay.sv" "$root/rtl/dbfn_pfb.sv" "$root/rtl/dbfn_mult18.sv" \
  "$root/rtl/dbfn_fft_delay.sv" "$root/rtl/dbfn_fft_stage.sv" "$root/rtl/dbfn_fft_twiddle.sv" "$root/rtl/dbfn_fft64.sv" \
  "$root/rtl/dbfn_corner_turn.sv" "$here/tb_dbfn_front_chain.sv" \
  >"$out/build.log" 2>&1 || { cat "$out/build.log"; exit 1; }
"$out/obj/Vtb_dbfn_front_chain" +verilator+rand+reset+2 +verilator+seed+5 +stimulus="$out/stimulus.txt" +expected="$out/expected.txt"
