#!/bin/bash
# Cycle traces of the receive link's deskew controller at a base commit and in the worktree,
# over every case of the dbfn_rx_link unit testbench. Usage: trace_compare.sh BASE [--plant]
set -e
cd "$(dirname "$0")/../.."
root=$(pwd)
base=${1:?base commit}
plant=${2:-}
out=build/trace_compare
jobs=${TRACE_JOBS:-3}
rm -rf $out
mkdir -p $out/base $out/head

# Sources: the base commit's RTL, and a copy of the worktree's
git archive "$base" rtl | tar -x -C $out/base
cp -r rtl $out/head/
if [ "$plant" = "--plant" ]; then
  # The flush mark one count late must show up as a trace difference
  sed -i "s/wait_count == 13'(FLUSH_SAMPLES - 2)/wait_count == 13'(FLUSH_SAMPLES - 1)/" $out/head/rtl/dbfn_rx_deskew.sv
  grep -q "FLUSH_SAMPLES - 1);" $out/head/rtl/dbfn_rx_deskew.sv || { echo "trace_compare: plant not applied"; exit 2; }
fi

# Builds
for side in base head; do
  defines=""
  [ $side = head ] && defines="-DTRACE_CHECKS"
  (cd $out/$side && verilator --binary --timing -Wno-fatal -Wno-DECLFILENAME -j 1 --Mdir obj --top-module trace_deskew \
     $defines -o tb $root/tb/primitives/*.v rtl/dbfn_sync.sv rtl/dbfn_ctl_reset_sync.sv rtl/dbfn_gray_sync.sv \
     rtl/dbfn_async_fifo.sv rtl/dbfn_clock_monitor.sv rtl/dbfn_rx_eye.sv rtl/dbfn_rx_deskew.sv rtl/dbfn_rx_core.sv \
     rtl/dbfn_rx_link.sv $root/tb/unit/dbfn_rx_link/tb_dbfn_rx_link.sv $root/runs/ooc_rx_link/trace_deskew.sv \
     > build.log 2>&1) || { tail -20 $out/$side/build.log; exit 2; }
done

# Cases, taken from check.sh with its variables expanded
python3 - tb/unit/dbfn_rx_link/check.sh > $out/cases.txt <<'EOF'
import re, shlex, sys
names = {}
for line in open(sys.argv[1]):
    line = line.rstrip("\n")
    match = re.match(r'^(\w+)="(.*)"$', line)
    if match:
        names[match.group(1)] = match.group(2)
        continue
    match = re.match(r'^echo "[^"]*";\s*(run|xfail)\s+(.*)$', line)
    if match:
        text = match.group(2)
        for name, value in names.items():
            text = text.replace("$" + name, value)
        words = shlex.split(text)
        if match.group(1) == "xfail":
            words = words[2:]
        print(" ".join(word for word in words if word.startswith("+")))
EOF
count=$(wc -l < $out/cases.txt)
[ "$count" -gt 20 ] || { echo "trace_compare: only $count cases read from check.sh"; exit 2; }
python3 tb/unit/dbfn_rx_link/gen_vectors.py $out/samples.hex

# Runs
case=0
while read -r args; do
  case=$((case + 1))
  for side in base head; do
    mkdir -p $out/$side/case$case
    cp $out/samples.hex $out/$side/case$case/
    echo "cd $out/$side/case$case && ../obj/tb $args +trace_file=trace.txt > tb.log 2>&1; true"
  done
done < $out/cases.txt | xargs -P $jobs -I{} bash -c "{}"

# Compare
failed=0
for case in $(seq 1 $count); do
  old=$out/base/case$case
  new=$out/head/case$case
  lines=$(wc -l < $old/trace.txt)
  verdict="same"
  if [ "$lines" -lt 1000 ] || ! grep -qE "^(PASS|FAIL)" $old/tb.log; then
    verdict="no trace"
  elif ! cmp -s $old/trace.txt $new/trace.txt; then
    verdict="trace differs at line $(cmp $old/trace.txt $new/trace.txt | awk '{print $NF}')"
  elif ! diff -q <(grep -v '^- Verilator' $old/tb.log) <(grep -v '^- Verilator' $new/tb.log) > /dev/null; then
    verdict="testbench log differs"
  elif grep -q MISMATCH $new/trace.txt; then
    verdict="$(grep -c MISMATCH $new/trace.txt) flag mismatches"
  fi
  [ "$verdict" = "same" ] || failed=$((failed + 1))
  echo "case $case: $lines trace lines, $verdict ($(grep -E '^(PASS|FAIL)' $old/tb.log | head -1))"
done
echo "$count cases, $failed differ"
[ $failed -eq 0 ]
