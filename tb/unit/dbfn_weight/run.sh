#!/bin/sh
# Weight lane unit test; extra arguments go to gen_vectors.py
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out="$root/build/back/weight"
mkdir -p "$out"
python3 "$here/gen_vectors.py" "$out" "$@"
verilator --binary --timing -j 2 --top-module tb_dbfn_weight -Mdir "$out/obj" \
  "$root/rtl/dbfn_secded_pkg.sv" "$root/rtl/dbfn_mult18.sv" "$root/rtl/dbfn_vote.sv" "$root/rtl/dbfn_weight.sv" \
  "$here/tb_dbfn_weight.sv" >"$out/build.log" 2>&1 || { cat "$out/build.log"; exit 1; }
"$out/obj/Vtb_dbfn_weight" +dir="$out"
# Same vectors in four-state simulation, where an unknown that Verilator sees as zero shows up
iverilog -g2012 -o "$out/weight.vvp" "$root/rtl/dbfn_secded_pkg.sv" "$root/rtl/dbfn_mult18.sv" "$root/rtl/dbfn_vote.sv" "$root/rtl/dbfn_weight.sv" \
  "$here/tb_dbfn_weight.sv" >"$out/icarus.log" 2>&1 || { cat "$out/icarus.log"; exit 1; }
vvp -n "$out/weight.vvp" +dir="$out" | tee "$out/icarus_run.log"
grep -q "dbfn_weight PASSED" "$out/icarus_run.log"
# Icarus reports a failed RTL check and runs on
if grep -q "^ERROR" "$out/icarus_run.log"; then
  echo "dbfn_weight: RTL checks failed in four-state simulation"
  exit 1
fi
