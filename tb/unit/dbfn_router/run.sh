#!/bin/sh
# Router and framers against the model: SAMPLES=16 main case, SAMPLES=64 full schedule, overflow build, copy of a bad word into the shadow, a flipped square table bit at both sizes, flips of the voted selects at both sizes
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD:-$root/build/router/tb_router}
rtl="$root/tb/primitives/DP16KD.v $root/tb/primitives/CCU2C.v $root/rtl/dbfn_secded_pkg.sv
 $root/rtl/dbfn_crc32_pkg.sv $root/rtl/dbfn_router_bank.sv $root/rtl/dbfn_router_writer.sv
 $root/rtl/dbfn_router_sched.sv $root/rtl/dbfn_router_fetch.sv $root/rtl/dbfn_carry_chain.sv
 $root/rtl/dbfn_router_counters.sv $root/rtl/dbfn_vote.sv $root/rtl/dbfn_router.sv $root/rtl/dbfn_framer.sv"
mkdir -p "$build"

# BROKEN=1 flips one expected payload bit of the main case; the run must then fail.
run_case() {
  name=$1 scenario=$2 samples=$3 slots=$4 flag=$5
  python3 "$here/gen_vectors.py" "$scenario" "$samples" "$build/$name" $flag
  obj="$build/obj_${samples}_${slots}"
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -O2 -j 2 \
    -GSAMPLES="$samples" -GBANK_SLOTS="$slots" --top-module tb_dbfn_router \
    --Mdir "$obj" $rtl "$here/counter_check.sv" "$here/tb_dbfn_router.sv" > "$build/$name.build.log"
  "$obj/Vtb_dbfn_router" +dir="$build/$name" > "$build/$name.log" || true
  grep -v '^-' "$build/$name.log"
  grep -q '^PASS' "$build/$name.log"
}

# A flipped square table bit must give parity failures, each K cycles after its read.
run_flip() {
  name=$1 case=$2 obj=$3 bit=$4
  "$build/$obj/Vtb_dbfn_router" +dir="$build/$case" +parity_flip="$bit" > "$build/$name.log" || true
  grep -v '^-' "$build/$name.log"
  grep -q '^PASS' "$build/$name.log"
}

run_case main16 main 16 64 "${BROKEN:+--broken}"
run_case full64 full 64 64
run_case overflow16 overflow 16 8  # OVERFLOW_SLOTS in gen_vectors.py
run_case shadow16 shadow 16 64
run_flip flip16 main16 obj_16_64 20
run_flip flip64 full64 obj_64_64 5

# Flips of one act_sel or map_sel copy around every select change and away from
# it, in three rotations: every packet still matches the model, and every
# router output is the same in every cycle as in the run without flips.
# PLANT_DEFINES can point the flips at other flops (ACT_SEL_COPY_A and so on).
run_plants() {
  name=$1 case=$2 samples=$3 slots=$4
  obj="$build/obj_plants_${samples}_${slots}"
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -O2 -j 2 \
    -GSAMPLES="$samples" -GBANK_SLOTS="$slots" -DUPSET_PLANTS $PLANT_DEFINES --top-module tb_dbfn_router \
    --Mdir "$obj" $rtl "$here/counter_check.sv" "$here/tb_dbfn_router.sv" > "$build/$name.build.log"
  "$obj/Vtb_dbfn_router" +dir="$build/$case" +trace +select_log="$build/$name.selects" > "$build/$name.log" || true
  grep -q '^PASS' "$build/$name.log" || { grep -v '^-' "$build/$name.log"; return 1; }
  mv "$build/$case/trace.txt" "$build/$name.trace"
  cycles=$(sed -n 's/^cycles //p' "$build/$case/meta.txt")
  result=0
  for rotation in 0 1 2; do
    python3 "$here/plants.py" "$build/$name.selects" "$samples" "$rotation" "$cycles" \
      "$build/$name.plants$rotation" > /dev/null
    "$obj/Vtb_dbfn_router" +dir="$build/$case" +trace +plants="$build/$name.plants$rotation" \
      > "$build/$name$rotation.log" || true
    if ! grep -q '^PASS' "$build/$name$rotation.log"; then
      grep -v '^-' "$build/$name$rotation.log" | head -20
      echo "$name rotation $rotation: FAIL"
      result=1
    elif ! cmp -s "$build/$name.trace" "$build/$case/trace.txt"; then
      echo "$name rotation $rotation: outputs differ from the run without flips at trace line" \
        "$(cmp "$build/$name.trace" "$build/$case/trace.txt" | sed 's/.*line //')"
      result=1
    else
      echo "$name rotation $rotation: $(grep -m1 'flips planted' "$build/$name$rotation.log"), outputs unchanged"
    fi
  done
  return $result
}

plant_status=0
run_plants plants16 main16 16 64 || plant_status=1
run_plants plants64 full64 64 64 || plant_status=1
exit $plant_status
