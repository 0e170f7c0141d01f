#!/bin/sh
# dbfn_spi_slave unit test; extra arguments go to gen_vectors.py (--corrupt must fail)
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out="$root/build/control/dbfn_spi_slave"
mkdir -p "$out"
python3 "$here/gen_vectors.py" "$out" "$@"
verilator --binary --timing -j 2 -Wno-fatal --top-module tb_dbfn_spi_slave -Mdir "$out/obj" \
  "$root/rtl/dbfn_spi_slave.sv" "$here/tb_dbfn_spi_slave.sv" \
  >"$out/build.log" 2>&1 || { cat "$out/build.log"; exit 1; }
"$out/obj/Vtb_dbfn_spi_slave" +dir="$out"
