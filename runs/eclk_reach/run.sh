#!/usr/bin/env bash
# Place and route the edge-clock probes
set -u
cd "$(dirname "$0")"
out=../../build/eclk_reach
mkdir -p $out
bb=$(yosys-config --datdir)/ecp5/cells_bb.v

run() {
  name=$1 top=$2 lpf=$3
  shift 3
  TMPDIR=/tmp yosys -q -p "read_slang --empty-blackboxes $* -v $bb $top.sv --top $top; synth_ecp5 -top $top -json $out/$name.json"
  nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json $out/$name.json --lpf $lpf \
    --log $out/$name.log > /dev/null 2>&1
  echo "$name: nextpnr exit $?"
  grep -E "Promoted|^ERROR|ECLKBRIDGECS:|CLKDIVF:" $out/$name.log | grep -v "Packing design failed"
}

# One link, one side at a time
run direct eclk_reach eclk_reach.lpf
run bridge eclk_reach eclk_reach.lpf -D BRIDGE

# Both sides with their ADC links
run near_direct eclk_sides eclk_sides.lpf
run two_bridges eclk_sides eclk_sides.lpf -D TWO_BRIDGES
run shared eclk_sides eclk_sides.lpf -D SHARED
