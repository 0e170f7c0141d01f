# Synthesis of the whole design for the LFE5U-85F
yosys -import

set rtl $::env(RTL)
set samples $::env(SAMPLES)
read_slang --empty-blackboxes -D SYNTHESIS -v $::env(CELLS_BB) {*}$rtl --top dbfn_top -G SAMPLES=$samples

# Copies of a flop kept
# A flop that drives a (* keep *) wire is a deliberate copy, one per lane or
# bank, placed beside its loads. Yosys keeps the wire but still merges equal
# flops into one, so the keep goes onto the flop itself.
yosys proc
yosys setattr -set keep 1 a:keep %ci1 t:$*dff* %i

# Every flop of the four datapath lanes is kept in its lane. Their control
# counters and markers are equal in every lane, and one shared copy would
# drive all four lanes across the die.
yosys setattr -set keep 1 t:$*dff* n:*g_front* n:*g_weight* %u %i

# Flat netlist for nextpnr, hierarchy names kept for the floorplan view
synth_ecp5 -top dbfn_top -nowidelut -json $::env(OUT)
tee -o [file rootname $::env(OUT)].stat stat

# Verilog netlist for the netlist smoke test, when asked for
if {[info exists ::env(VERILOG)]} {
    write_verilog -noattr $::env(VERILOG)
}
