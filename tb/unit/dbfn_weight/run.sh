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

# Flips of the clear flags during and after each reset's clears and of
# switch_wait around every switch and read_switched: the clears end in the same
# cycles, and every output traces as in the run without flips, shadow_ready
# included. The main case also meets its expected values.
status=0
for name in flags flags_traffic; do
  mkdir -p "$out/$name"
  if [ "$name" = flags ]; then
    python3 "$here/gen_vectors.py" "$out/$name" --flags
    mode=+trace done_line="dbfn_weight PASSED"
  else
    python3 "$here/gen_vectors.py" "$out/$name" --traffic 2 --flags
    mode=+traffic done_line="cycles of traffic traced"
  fi
  "$out/obj_plants/Vtb_dbfn_weight" +dir="$out/$name" $mode > "$out/$name.plain.log" 2>&1 || true
  grep -q "$done_line" "$out/$name.plain.log" || { cat "$out/$name.plain.log"; exit 1; }
  mv "$out/$name/trace.txt" "$out/$name.plain.trace"
  "$out/obj_plants/Vtb_dbfn_weight" +dir="$out/$name" $mode +plants="$out/$name/plants.txt" \
    > "$out/$name.log" 2>&1 || true
  plain_ends=$(grep "^clears ended" "$out/$name.plain.log")
  ends=$(grep "^clears ended" "$out/$name.log" || true)
  if ! grep -q "$done_line" "$out/$name.log"; then
    grep -v '^-' "$out/$name.log" | head -20
    echo "dbfn_weight $name: FAIL with flips"
    status=1
  elif [ "$ends" != "$plain_ends" ]; then
    echo "dbfn_weight $name: with flips $ends, without them $plain_ends"
    status=1
  elif ! cmp -s "$out/$name.plain.trace" "$out/$name/trace.txt"; then
    line=$(cmp "$out/$name.plain.trace" "$out/$name/trace.txt" | sed 's/.*line //')
    echo "dbfn_weight $name: outputs with flips differ from the run without them at cycle $((line - 1))"
    status=1
  else
    echo "dbfn_weight $name: $(grep -m1 'flips planted' "$out/$name.log"), $plain_ends," \
      "$(wc -l < "$out/$name.plain.trace") cycles equal"
  fi
done
exit $status
