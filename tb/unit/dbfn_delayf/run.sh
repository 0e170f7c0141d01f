#!/bin/bash
# DELAYF step check under Icarus and Verilator; the planted fault must fail in both
set -e
cd "$(dirname "$0")/../../.."
out=build/io/delayf
mkdir -p $out
sources="tb/primitives/DELAYF.v tb/unit/dbfn_delayf/tb_dbfn_delayf.sv"

iverilog -g2012 -s tb_dbfn_delayf -o $out/tb.vvp $sources > $out/icarus_build.log 2>&1 \
  || { cat $out/icarus_build.log; exit 1; }
verilator --binary --timing -Wno-fatal -j 3 --Mdir $out/obj --top-module tb_dbfn_delayf -o tb $sources \
  > $out/verilator_build.log 2>&1 || { tail -30 $out/verilator_build.log; exit 1; }

failed=0
check() {
  name=$1
  want=$2
  shift 2
  "$@" > $out/case.log 2>&1 || true
  grep -E "^(ERROR|PASS|FAIL)" $out/case.log | head -4 | sed "s/^/  /"
  if [ "$want" = pass ] && grep -q "^PASS" $out/case.log; then
    echo "$name: pass"
  elif [ "$want" = fail ] && grep -q "^FAIL" $out/case.log; then
    echo "$name: planted fault caught"
  else
    echo "$name: FAILED, expected $want"
    failed=$((failed + 1))
  fi
}

check "icarus" pass vvp -n $out/tb.vvp
check "verilator" pass $out/obj/tb
check "icarus, DIRECTION with MOVE" fail vvp -n $out/tb.vvp +fault=1
check "verilator, DIRECTION with MOVE" fail $out/obj/tb +fault=1

if [ $failed -ne 0 ]; then exit 1; fi
