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

# Flips of one half select copy at every switch and away from it: the main case
# still meets every expected value, and a traffic run traces as without flips.
# HALF_COPY_A/B/C name other flops to plant into, for example an unvoted select.
verilator --binary --timing -j 2 -Wno-MULTIDRIVEN -DUPSET_PLANTS $PLANT_DEFINES --top-module tb_dbfn_weight \
  -Mdir "$out/obj_plants" "$root/rtl/dbfn_secded_pkg.sv" "$root/rtl/dbfn_mult18.sv" "$root/rtl/dbfn_vote.sv" \
  "$root/rtl/dbfn_weight.sv" "$here/tb_dbfn_weight.sv" >"$out/plants_build.log" 2>&1 \
  || { cat "$out/plants_build.log"; exit 1; }
mkdir -p "$out/plants" "$out/traffic" "$out/traffic_plants"
python3 "$here/gen_vectors.py" "$out/plants" --plants
"$out/obj_plants/Vtb_dbfn_weight" +dir="$out/plants" +plants="$out/plants/plants.txt" | tee "$out/plants.log"
grep -q "dbfn_weight PASSED" "$out/plants.log"
python3 "$here/gen_vectors.py" "$out/traffic" --traffic 1
python3 "$here/gen_vectors.py" "$out/traffic_plants" --traffic 1 --plants
"$out/obj_plants/Vtb_dbfn_weight" +dir="$out/traffic" +traffic > "$out/traffic.log"
"$out/obj_plants/Vtb_dbfn_weight" +dir="$out/traffic_plants" +traffic +plants="$out/traffic_plants/plants.txt" \
  > "$out/traffic_plants.log" || true
cat "$out/traffic_plants.log"
grep -q "cycles of traffic traced" "$out/traffic_plants.log"
if ! cmp -s "$out/traffic/trace.txt" "$out/traffic_plants/trace.txt"; then
  line=$(cmp "$out/traffic/trace.txt" "$out/traffic_plants/trace.txt" | sed 's/.*line //')
  echo "dbfn_weight: traffic with flips differs from the run without them at cycle $((line - 1))"
  exit 1
fi
echo "dbfn_weight: $(wc -l < "$out/traffic/trace.txt") cycles of traffic with flips equal to the run without them"
