#!/bin/sh
# Framer of each link at SAMPLES=16 and 64 against the model's packets
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD:-$root/build/router/tb_framer}
mkdir -p "$build"

# BROKEN=1 flips one expected CRC bit in every case; each run must then fail.
for samples in 16 64; do
  for link in 0 1; do
    name="s${samples}_l${link}"
    python3 "$here/gen_vectors.py" "$samples" "$link" "$build/$name" ${BROKEN:+--broken}
    verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -O2 -j 2 \
      -GSAMPLES="$samples" -GLINK="$link" --top-module tb_dbfn_framer --Mdir "$build/obj_$name" \
      "$root/rtl/dbfn_crc32_pkg.sv" "$root/rtl/dbfn_framer.sv" "$here/tb_dbfn_framer.sv" \
      > "$build/$name.build.log"
    "$build/obj_$name/Vtb_dbfn_framer" +dir="$build/$name" > "$build/$name.log" || true
    echo "$name: $(grep -E '^(PASS|FAIL)' "$build/$name.log" | head -3)"
    grep -q '^PASS' "$build/$name.log"
  done
done
