#!/bin/sh
# Weight lane outputs, cycle by cycle, against the weight RTL of another commit
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
ref=${1:?usage: compare.sh COMMIT}
build=${BUILD:-$root/build/weight/compare}
rm -rf "$build"
mkdir -p "$build/ref/rtl"

# A commit older than the voter has no dbfn_vote.sv, and its lane needs none.
files="dbfn_secded_pkg.sv dbfn_mult18.sv dbfn_vote.sv dbfn_weight.sv"
for file in $files; do
  if git -C "$root" cat-file -e "$ref:rtl/$file" 2>/dev/null; then
    git -C "$root" show "$ref:rtl/$file" > "$build/ref/rtl/$file"
  fi
done

build_side() {
  side=$1 rtl_dir=$2
  mkdir -p "$build/$side"
  rtl=""
  for file in $files; do
    if [ -f "$rtl_dir/$file" ]; then rtl="$rtl $rtl_dir/$file"; fi
  done
  verilator --binary --timing -j 2 --top-module tb_dbfn_weight --Mdir "$build/$side/obj" \
    $rtl "$here/tb_dbfn_weight.sv" > "$build/$side.build.log" 2>&1 \
    || { echo "$side: build failed, see $build/$side.build.log"; exit 1; }
}

build_side ref "$build/ref/rtl"
build_side new "${RTL:-$root/rtl}"

# The main case must pass on both sides, the traffic cases only run to the end.
status=0
for name in main traffic1 traffic2 traffic3; do
  case=$build/case/$name
  mkdir -p "$case"
  if [ "$name" = main ]; then
    python3 "$here/gen_vectors.py" "$case"
    arguments="+trace"
    done_line="dbfn_weight PASSED"
  else
    python3 "$here/gen_vectors.py" "$case" --traffic "${name#traffic}"
    arguments="+traffic"
    done_line="cycles of traffic traced"
  fi
  rows=$(wc -l < "$case/stimulus.txt")
  for side in ref new; do
    mkdir -p "$build/$side/$name"
    cp "$case"/*.txt "$build/$side/$name/"
    "$build/$side/obj/Vtb_dbfn_weight" +dir="$build/$side/$name" $arguments > "$build/$side/$name.log" 2>&1 || true
    if ! grep -q "$done_line" "$build/$side/$name.log"; then
      echo "$name: $side testbench failed, see $build/$side/$name.log"
      status=1
      continue 2
    fi
  done
  lines=$(wc -l < "$build/new/$name/trace.txt")
  if [ "$lines" -ne "$rows" ]; then
    echo "$name: trace of $lines cycles for $rows stimulus rows"
    status=1
  elif cmp -s "$build/ref/$name/trace.txt" "$build/new/$name/trace.txt"; then
    echo "$name: $lines cycles, every output equal"
  else
    echo "$name: outputs differ from $ref, first difference at line $(cmp "$build/ref/$name/trace.txt" "$build/new/$name/trace.txt" | sed 's/.*line //')"
    status=1
  fi
done
exit $status
