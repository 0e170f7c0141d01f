#!/bin/sh
# Back datapath chain test; extra arguments go to gen_vectors.py
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out="$root/build/back/chain"
mkdir -p "$out"
python3 "$here/gen_vectors.py" "$out" "$@"
verilator --binary --timing -j 2 --top-module tb_dbfn_back_chain -Mdir "$out/obj" \
  "$root/rtl/dbfn_secded_pkg.sv" "$root/rtl/dbfn_mult18.sv" "$root/rtl/dbfn_vote.sv" "$root/rtl/dbfn_weight.sv" "$root/rtl/dbfn_back_radix4.sv" \
  "$root/rtl/dbfn_back_twiddle.sv" "$root/rtl/dbfn_spatial_fft.sv" "$root/rtl/dbfn_requant.sv" \
  "$here/tb_dbfn_back_chain.sv" >"$out/build.log" 2>&1 || { cat "$out/build.log"; exit 1; }
"$out/obj/Vtb_dbfn_back_chain" +dir="$out"
# Same vectors in four-state simulation, where an unknown that Verilator sees as zero shows up
iverilog -g2012 -o "$out/chain.vvp" "$root/rtl/dbfn_secded_pkg.sv" "$root/rtl/dbfn_mult18.sv" "$root/rtl/dbfn_vote.sv" "$root/rtl/dbfn_weight.sv" \
  "$root/rtl/dbfn_back_radix4.sv" "$root/rtl/dbfn_back_twiddle.sv" "$root/rtl/dbfn_spatial_fft.sv" \
  "$root/rtl/dbfn_requant.sv" "$here/tb_dbfn_back_chain.sv" >"$out/icarus.log" 2>&1 || { cat "$out/icarus.log"; exit 1; }
vvp -n "$out/chain.vvp" +dir="$out" | tee "$out/icarus_run.log"
grep -q "dbfn_back_chain PASSED" "$out/icarus_run.log"
