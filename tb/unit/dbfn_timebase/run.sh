#!/bin/sh
# dbfn_timebase unit test; extra arguments go to gen_vectors.py (--corrupt must fail)
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out="$root/build/control/dbfn_timebase"
mkdir -p "$out"
python3 "$here/gen_vectors.py" "$out/vectors.txt" --plants "$out/plants.txt" "$@"
verilator --binary --timing -j 2 -Wno-fatal --top-module tb_dbfn_timebase -Mdir "$out/obj" \
  "$root/rtl/dbfn_sync.sv" "$root/rtl/dbfn_vote.sv" "$root/rtl/dbfn_timebase.sv" "$here/tb_dbfn_timebase.sv" \
  >"$out/build.log" 2>&1 || { cat "$out/build.log"; exit 1; }
"$out/obj/Vtb_dbfn_timebase" +vectors="$out/vectors.txt"

# Flips of the grid_running and position copies in the main case, and the
# watchdogs: commits answered late or never, switches read late or never, and
# commit_busy and the change state flipped. PLANT_DEFINES can point the flips
# at other flops (RUNNING_COPY_A, POSITION_COPY_A and so on).
python3 "$here/gen_vectors.py" "$out/watchdog.txt" --watchdog --plants "$out/watchdog_plants.txt" "$@"
verilator --binary --timing -j 2 -Wno-fatal -DUPSET_PLANTS $PLANT_DEFINES --top-module tb_dbfn_timebase \
  -Mdir "$out/obj_plants" "$root/rtl/dbfn_sync.sv" "$root/rtl/dbfn_vote.sv" "$root/rtl/dbfn_timebase.sv" \
  "$here/tb_dbfn_timebase.sv" >"$out/plants_build.log" 2>&1 || { cat "$out/plants_build.log"; exit 1; }
status=0
"$out/obj_plants/Vtb_dbfn_timebase" +vectors="$out/vectors.txt" +plants="$out/plants.txt" || status=1
"$out/obj_plants/Vtb_dbfn_timebase" +vectors="$out/watchdog.txt" +plants="$out/watchdog_plants.txt" || status=1
exit $status
