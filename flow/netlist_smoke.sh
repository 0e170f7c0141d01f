#!/usr/bin/env bash
# Smoke test of the synthesized short-frame netlist with the top-level testbench
set -euo pipefail
cd "$(dirname "$0")/.."
out=build/netlist
mkdir -p $out
datdir=$(yosys-config --datdir)

# Netlist, by the same synthesis script as the placed design
rtl="$(echo $(ls rtl/*_pkg.sv) $(ls rtl/*.sv | grep -v _pkg))"
CELLS_BB=$datdir/ecp5/cells_bb.v RTL="$rtl" SAMPLES=16 OUT=$out/dbfn_top_16.json VERILOG=$out/dbfn_top_16.v \
  TMPDIR=/tmp yosys -q -l $out/yosys.log -c flow/synth.tcl > /dev/null

# Cell models
# The DP16KD that yosys ships has parameters and no behaviour, so every block RAM
# read would return a constant. The shipped file is read as a library, so that
# tb/primitives/DP16KD.v takes its place. Any other cell needs a model of its own.
ours=$(sed -n 's/^module \\\?\([^ (]*\).*/\1/p' tb/primitives/*.v tb/netlist/*.v)
cells=$(grep -oE '^  \\?[A-Za-z_$][A-Za-z0-9_$]* +(#\(|[^ ]+ +\()' $out/dbfn_top_16.v | awk '{print $1}' | tr -d '\\' | sort -u)
for cell in $cells; do
  case " LUT4 TRELLIS_FF CCU2C TRELLIS_DPR16X4 $(echo $ours) " in
    *" $cell "*) ;;
    *) echo "no simulation model for cell $cell"; exit 1 ;;
  esac
done

# Testbench on the netlist
verilator --binary --timing -O1 --x-assign unique --x-initial unique --x-initial-edge --timescale 1ps/1ps \
  -Wno-fatal -Wno-lint -Wno-style --build-jobs 4 -GSAMPLES=16 -DTB_NETLIST --top-module tb_top -Mdir $out/obj -o Vtb_top \
  -I$datdir/lattice +incdir+rtl -v $datdir/lattice/cells_sim_ecp5.v tb/primitives/*.v tb/netlist/*.v \
  $out/dbfn_top_16.v \
  tb/top/tb_top.sv > $out/build.log 2>&1 || { tail -30 $out/build.log; exit 1; }

# One case
python3 -m model.run tests/cases/tone_noise.json $out/tone_noise --samples 16 > /dev/null
$out/obj/Vtb_top +case=$out/tone_noise +verilator+rand+reset+2 +verilator+seed+1 > $out/tone_noise.log 2>&1 \
  || { tail -20 $out/tone_noise.log; exit 1; }
grep -E "passed, [0-9]+ failed" $out/tone_noise.log
