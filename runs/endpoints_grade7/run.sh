#!/usr/bin/env bash
# Every failing dp_clk endpoint of the release 1.0 routed designs (commit d77bea0),
# grades 7 and 8, seeds 1 to 4, with the cross-check against nextpnr's worst paths.
set -u
cd "$(dirname "$0")"
release=${RELEASE:-/var/cache/embrun-dbfn/release/embrun-dbfn/build}
sdf=${SDF:-/var/cache/embrun-dbfn/sta}
out=${1:-../../build/endpoints_grade7}
mkdir -p "$out"
for grade in 7 8; do
  for seed in 1 2 3 4; do
    run=$release/pnr/grade${grade}_seed${seed}
    name=g${grade}s${seed}
    # The release runs wrote no SDF: load the routed design back and write it.
    if [ ! -f "$sdf/$name.sdf" ]; then
      nextpnr-ecp5 --85k --package CABGA554 --speed "$grade" --json "$run/routed.json" \
        --no-pack --no-place --no-route --sdf "$sdf/$name.sdf" > "$out/$name.sdf.log" 2>&1
    fi
    python3 ../../flow/endpoints.py --sdf "$sdf/$name.sdf" --json "$run/routed.json" --log "$run/nextpnr.log" \
      --netlist "$release/synth/dbfn_top.json" --margin 1.0 --top 10 --paths 1 \
      --save "$out/$name.json" --label "$name" > "$out/$name.txt"
    echo "$name: endpoints.py exit $?"
  done
done
cp "$out/g7s1.txt" seed1.txt
{
  python3 ../../flow/endpoints.py --union "$out"/g7s{1,2,3,4}.json --starts 15
  echo
  python3 ../../flow/endpoints.py --union "$out"/g8s{1,2,3,4}.json --margin 0.5 --starts 10
} > union.txt
grep -h "nextpnr log" "$out"/g?s?.txt | sed -E 's/ [^ ]+ -> [^ ]+;/;/; s/ [^ ]+ -> [^ ]+,/,/'
