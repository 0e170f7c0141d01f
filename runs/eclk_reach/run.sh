#!/usr/bin/env bash
# Place and route the edge-clock probe with and without the bridge
set -u
cd "$(dirname "$0")"
out=../../build/eclk_reach
mkdir -p $out
bb=$(yosys-config --datdir)/ecp5/cells_bb.v
for variant in direct bridge; do
  define=""
  [ $variant = bridge ] && define="-D BRIDGE"
  TMPDIR=/tmp yosys -q -p "read_slang --empty-blackboxes $define -v $bb eclk_reach.sv --top eclk_reach; synth_ecp5 -top eclk_reach -json $out/$variant.json"
  nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json $out/$variant.json --lpf eclk_reach.lpf \
    --log $out/$variant.log > /dev/null 2>&1
  echo "$variant: nextpnr exit $?"
  grep -E "Promoted|^ERROR|ECLKBRIDGECS:" $out/$variant.log
done
