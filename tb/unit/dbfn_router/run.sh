#!/bin/sh
# Router and framers against the model: SAMPLES=16 main case, SAMPLES=64 full schedule, overflow build, copy of a bad word into the shadow, a flipped square table bit at both sizes, flips of the voted selects, flags and engine state at both sizes, a stuck engine and its watchdog at both sizes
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

# Flips of voted copies around every change and away from it, in three
# rotations: every packet still matches the model, and every router output and
# every vote is the same in every cycle as in the run without flips. The
# selects family flips act_sel and map_sel, the flags family switch_pending,
# map_commit_valid and the cleared flag around every change, commit and switch.
# The engine family puts an idle engine into its clear state, which must write
# nothing and last one cycle, so only shadow_ready may differ, low in that cycle.
# PLANT_DEFINES can point the flips at other flops (ACT_SEL_COPY_A and so on).
build_plants() {
  samples=$1 slots=$2
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -O2 -j 2 \
    -GSAMPLES="$samples" -GBANK_SLOTS="$slots" -DUPSET_PLANTS $PLANT_DEFINES --top-module tb_dbfn_router \
    --Mdir "$build/obj_plants_${samples}_${slots}" $rtl "$here/counter_check.sv" "$here/tb_dbfn_router.sv" \
    > "$build/plants_${samples}.build.log"
}

run_plants() {
  name=$1 case=$2 samples=$3 slots=$4 family=$5
  obj="$build/obj_plants_${samples}_${slots}"
  "$obj/Vtb_dbfn_router" +dir="$build/$case" +trace +select_log="$build/$name.selects" +votes="$build/$name.votes" \
    > "$build/$name.log" || true
  grep -q '^PASS' "$build/$name.log" || { grep -v '^-' "$build/$name.log"; return 1; }
  mv "$build/$case/trace.txt" "$build/$name.trace"
  cycles=$(sed -n 's/^cycles //p' "$build/$case/meta.txt")
  rotations="0 1 2"
  if [ "$family" = engine ]; then rotations=0; fi
  result=0
  for rotation in $rotations; do
    python3 "$here/plants.py" "$build/$name.selects" "$samples" "$rotation" "$cycles" \
      "$build/$name.plants$rotation" --family "$family" > "$build/$name.plants$rotation.summary"
    "$obj/Vtb_dbfn_router" +dir="$build/$case" +trace +plants="$build/$name.plants$rotation" \
      +votes="$build/$name$rotation.votes" > "$build/$name$rotation.log" || true
    mv "$build/$case/trace.txt" "$build/$name$rotation.trace"
    if [ "$family" = engine ]; then
      # field 3 holds shadow_ready and tbl_drop
      awk '{ $3 = substr($3, 2); print }' "$build/$name.trace" > "$build/$name.masked"
      awk '{ $3 = substr($3, 2); print }' "$build/$name$rotation.trace" > "$build/$name$rotation.masked"
      reference="$build/$name.masked" traced="$build/$name$rotation.masked"
    else
      reference="$build/$name.trace" traced="$build/$name$rotation.trace"
    fi
    if ! grep -q '^PASS' "$build/$name$rotation.log"; then
      grep -v '^-' "$build/$name$rotation.log" | head -20
      echo "$name rotation $rotation: FAIL"
      result=1
    elif ! cmp -s "$reference" "$traced"; then
      echo "$name rotation $rotation: outputs differ from the run without flips at trace line" \
        "$(cmp "$reference" "$traced" | sed 's/.*line //')"
      result=1
    elif ! cmp -s "$build/$name.votes" "$build/$name$rotation.votes"; then
      echo "$name rotation $rotation: a vote differs from the run without flips at cycle" \
        "$(($(cmp "$build/$name.votes" "$build/$name$rotation.votes" | sed 's/.*line //') - 1))"
      result=1
    elif [ "$family" = engine ]; then
      differ=$(cmp -l "$build/$name.trace" "$build/$name$rotation.trace" | wc -l)
      echo "$name: $(cat "$build/$name.plants$rotation.summary"), $(grep -m1 'none writing' "$build/$name$rotation.log")," \
        "outputs unchanged but for shadow_ready in $differ cycles"
    else
      echo "$name rotation $rotation: $(cat "$build/$name.plants$rotation.summary"), outputs unchanged"
    fi
  done
  return $result
}

# A copy that never ends after the first switch: the engine watchdog returns
# the engine to idle in the 4,096th cycle of the run, and a later commit and
# switch match the model. The first commit runs with the age's top bit flipped.
run_stuck() {
  name=$1 samples=$2 slots=$3
  python3 "$here/gen_vectors.py" stuck "$samples" "$build/$name"
  "$build/obj_plants_${samples}_${slots}/Vtb_dbfn_router" +dir="$build/$name" +plants="$build/$name/plants.txt" \
    > "$build/$name.log" || true
  grep -v '^-' "$build/$name.log"
  grep -q '^PASS' "$build/$name.log"
}

plant_status=0
build_plants 16 64
build_plants 64 64
run_plants plants16 main16 16 64 selects || plant_status=1
run_plants plants64 full64 64 64 selects || plant_status=1
run_plants flags16 main16 16 64 flags || plant_status=1
run_plants flags64 full64 64 64 flags || plant_status=1
run_plants engine16 main16 16 64 engine || plant_status=1
run_plants engine64 full64 64 64 engine || plant_status=1
run_stuck stuck16 16 64 || plant_status=1
run_stuck stuck64 64 64 || plant_status=1
exit $plant_status
