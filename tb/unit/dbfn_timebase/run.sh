#!/bin/sh
# dbfn_timebase unit test at SAMPLES = 16 and 64; extra arguments go to gen_vectors.py (--corrupt must fail)
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
status=0

for samples in 16 64; do
  out="$root/build/control/dbfn_timebase/$samples"
  mkdir -p "$out"
  echo "SAMPLES = $samples"

  # Main case
  python3 "$here/gen_vectors.py" "$out/vectors.txt" --samples "$samples" --plants "$out/plants.txt" "$@" \
    || { status=1; continue; }
  verilator --binary --timing -j 2 -Wno-fatal -GSAMPLES="$samples" --top-module tb_dbfn_timebase -Mdir "$out/obj" \
    "$root/rtl/dbfn_sync.sv" "$root/rtl/dbfn_vote.sv" "$root/rtl/dbfn_timebase.sv" "$here/tb_dbfn_timebase.sv" \
    >"$out/build.log" 2>&1 || { cat "$out/build.log"; status=1; continue; }
  "$out/obj/Vtb_dbfn_timebase" +vectors="$out/vectors.txt" || status=1

  # Flips of the grid_running and position copies in the main case, and the
  # watchdogs: commits answered late or never, switches read late or never, and
  # commit_busy and the change state flipped. PLANT_DEFINES can point the flips
  # at other flops (RUNNING_COPY_A, POSITION_COPY_A and so on).
  python3 "$here/gen_vectors.py" "$out/watchdog.txt" --samples "$samples" --watchdog \
    --plants "$out/watchdog_plants.txt" "$@" || { status=1; continue; }
  verilator --binary --timing -j 2 -Wno-fatal -GSAMPLES="$samples" -DUPSET_PLANTS $PLANT_DEFINES \
    --top-module tb_dbfn_timebase -Mdir "$out/obj_plants" "$root/rtl/dbfn_sync.sv" "$root/rtl/dbfn_vote.sv" \
    "$root/rtl/dbfn_timebase.sv" "$here/tb_dbfn_timebase.sv" >"$out/plants_build.log" 2>&1 \
    || { cat "$out/plants_build.log"; status=1; continue; }
  "$out/obj_plants/Vtb_dbfn_timebase" +vectors="$out/vectors.txt" +plants="$out/plants.txt" || status=1

  # The answers at the last cycle before each expiry lie past the margin that the
  # RTL's own check asks of a legal run, so its messages for them are let through
  # and every other one fails the run.
  "$out/obj_plants/Vtb_dbfn_timebase" +vectors="$out/watchdog.txt" +plants="$out/watchdog_plants.txt" \
    +verilator+error+limit+1000 > "$out/watchdog.log" 2>&1 || status=1
  grep -v '^- ' "$out/watchdog.log"
  grep -q '^PASS' "$out/watchdog.log" || status=1
  if grep -v "commit answered after 4095 cycles\|read side switched after $((1024 * samples - 1)) cycles" \
      "$out/watchdog.log" | grep -q 'Error'; then
    echo "dbfn_timebase: RTL checks failed in the watchdog case at SAMPLES = $samples"
    status=1
  fi
done
exit $status
