#!/usr/bin/env bash
# Out-of-context place and route of one weight lane at both speed grades
set -u
cd "$(dirname "$0")/../.."
out=build/ooc_weight
mkdir -p $out
bb=$(yosys-config --datdir)/ecp5/cells_bb.v

TMPDIR=/tmp yosys -q -l $out/yosys.log -p "read_slang --empty-blackboxes -D SYNTHESIS -v $bb rtl/dbfn_secded_pkg.sv rtl/dbfn_mult18.sv rtl/dbfn_vote.sv rtl/dbfn_weight.sv --top dbfn_weight; synth_ecp5 -nowidelut -top dbfn_weight -json $out/weight.json"

for speed in 8 7; do
  nextpnr-ecp5 --85k --package CABGA554 --speed $speed --out-of-context --json $out/weight.json \
    --freq 133 --log $out/pnr$speed.log > /dev/null 2>&1
  echo "speed $speed: nextpnr exit $?"
  grep "Max frequency" $out/pnr$speed.log | tail -1
done
