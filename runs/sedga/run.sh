#!/usr/bin/env bash
# Soft-error detector (SEDGA) through synthesis, place and route and packing
set -u
here=$(cd "$(dirname "$0")" && pwd)
out=${1:-$here/../../build/sedga}
mkdir -p "$out"
cd "$out"
rm -f ./*.json ./*.config ./*.bit ./*.log ./*.out
export TMPDIR=/tmp

YOSYS=${YOSYS:-yosys}
NEXTPNR=${NEXTPNR:-nextpnr-ecp5}
ECPPACK=${ECPPACK:-ecppack}
ECPUNPACK=${ECPUNPACK:-ecpunpack}
expected="not encoded"

fail() {
  echo "sedga: FAIL $*"
  exit 1
}

# Cells of one type in a yosys or nextpnr netlist, with bel and parameters
cells() {
  python3 - "$1" "$2" <<'EOF'
import json, sys
netlist = json.load(open(sys.argv[1]))
for module in netlist["modules"].values():
    for name, cell in module.get("cells", {}).items():
        if cell["type"] == sys.argv[2]:
            bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "-")
            settings = " ".join(f"{key}={value}" for key, value in sorted(cell["parameters"].items()))
            print(f"{name} {bel} {settings}")
EOF
}

"$YOSYS" -V || fail "no yosys"
"$NEXTPNR" --version 2>&1 | grep -m1 Version || fail "no nextpnr-ecp5"
"$ECPPACK" --help 2>&1 | grep -m1 Version || fail "no ecppack"

# Synthesis
# The synthesis library has no SEDGA, so the probe brings its own black box,
# read again after slang so that the cell keeps its parameters.
"$YOSYS" -q -l synth.log -p "read_slang --empty-blackboxes -v $here/sedga_cell.v $here/sedga_probe.sv --top sedga_probe;
  read_verilog -lib -overwrite $here/sedga_cell.v; synth_ecp5 -top sedga_probe -json probe.json; stat" > /dev/null \
  || fail "synthesis exit $?"
synth_cells=$(cells probe.json SEDGA) || fail "cannot read probe.json"
[ "$(echo "$synth_cells" | grep -c .)" = 1 ] || fail "synthesis kept $(echo "$synth_cells" | grep -c .) SEDGA cells"
echo "synthesis: $synth_cells"
grep -E "^ +[0-9]+ +SEDGA$" synth.log | tail -1 | sed 's/^ *\([0-9]*\) *SEDGA/synthesis: stat counts \1 SEDGA/'

# Place and route
"$NEXTPNR" --85k --package CABGA554 --speed 8 --json probe.json --lpf "$here/probe.lpf" \
  --write routed.json --log pnr.log > pnr.out 2>&1 || fail "place and route exit $?"
placed=$(cells routed.json SEDGA) || fail "cannot read routed.json"
bel=$(echo "$placed" | awk '{print $2}')
[ -n "$bel" ] && [ "$bel" != "-" ] || fail "SEDGA not placed: '$placed'"
grep -E "SEDGA: +1/ +1" pnr.log | sed 's/^Info: */place and route: /' | tr -s '\t ' ' ' \
  || fail "no SEDGA line in the utilisation of pnr.log"
echo "place and route: $bel"
python3 - routed.json <<'EOF' || fail "cannot read the SEDGA nets in routed.json"
import json, sys
module = next(iter(json.load(open(sys.argv[1]))["modules"].values()))
cell = next(cell for cell in module["cells"].values() if cell["type"] == "SEDGA")
for port, bits in sorted(cell["connections"].items()):
    net = next(name for name, net in module["netnames"].items() if net["bits"] == bits)
    pips = module["netnames"][net].get("attributes", {}).get("ROUTING", "").count(";") // 3
    assert pips > 0, f"{port} unrouted"
    print(f"place and route: {port} on {net}, {pips} pips")
EOF

# Bitstream configuration
{ "$NEXTPNR" --85k --package CABGA554 --speed 8 --json probe.json --lpf "$here/probe.lpf" \
  --textcfg probe.config --log config.log > config.out 2>&1; } 2> /dev/null
status=$?
echo "configuration: nextpnr exit $status"
if [ $status -ne 0 ] && [ ! -e probe.config ] && grep -q "unsupported cell type" config.out; then
  grep -m1 "Assertion failure" config.out | sed 's/^ *what(): */configuration: /'
  verdict="not encoded"
elif [ $status -eq 0 ] && [ -s probe.config ]; then
  grep "SED\." probe.config | sed 's/^/configuration: /'
  if grep -q "SED\." probe.config; then
    "$ECPPACK" probe.config probe.bit || fail "ecppack exit $? on the SEDGA configuration"
    "$ECPUNPACK" probe.bit probe_back.config > /dev/null 2>&1 || fail "ecpunpack exit $?"
    grep "SED\." probe_back.config | sed 's/^/packed: /'
    grep -q "SED\." probe_back.config || fail "ecppack dropped every SED setting"
    verdict="encoded"
  else
    verdict="dropped"
  fi
else
  tail -5 config.out
  fail "configuration stage not understood (exit $status)"
fi

# Trellis database
db=${TRELLIS_DB:-$(dirname "$(command -v "$ECPPACK")")/../share/trellis/database}
settings=$(grep -l "^\.config_enum SED\." "$db"/ECP5/tiledata/*/bits.db) || fail "no SED setting in $db"
for file in $settings; do
  awk -v tile="$(basename "$(dirname "$file")")" '
    /^\.config_enum SED\./ { name = $2; line = "database: " tile " " name ", default " $3 ":"; next }
    name != "" && NF == 0 { print line; name = "" }
    name != "" { line = line " " $1 }' "$file"
done

# Control build without the detector, and its configuration with the SED
# settings written in by hand, to see what ecppack does with them
"$YOSYS" -q -l control_synth.log -p "read_slang -D NO_SED $here/sedga_probe.sv --top sedga_probe;
  synth_ecp5 -top sedga_probe -json control.json" > /dev/null || fail "control synthesis exit $?"
"$NEXTPNR" --85k --package CABGA554 --speed 8 --json control.json --lpf "$here/probe.lpf" \
  --textcfg control.config --log control.log > control.out 2>&1 || fail "control place and route exit $?"
[ -s control.config ] || fail "no control configuration"
echo "control: $(grep -c "SED\." control.config) SED settings in the configuration"
{ cat control.config; printf '\n.tile MIB_R95C6:EFB2_PICB0\nenum: SED.CLK_FREQ 2.4\nenum: SED.CHECKALWAYS ENABLED\n'; } > edited.config
for name in control edited; do
  "$ECPPACK" $name.config $name.bit || fail "ecppack exit $? on $name.config"
  "$ECPUNPACK" $name.bit ${name}_back.config > /dev/null 2>&1 || fail "ecpunpack exit $? on $name.bit"
  echo "$name: $(stat -c %s $name.bit) bytes packed, read back: $(grep "SED\." ${name}_back.config | tr '\n' ' ')"
done
grep -q "SED.CLK_FREQ 2.4" edited_back.config || fail "the hand-written SED settings did not pack"

echo "sedga: $verdict (recorded: $expected)"
[ "$verdict" = "$expected" ] || fail "the tools no longer give the recorded result"
