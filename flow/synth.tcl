# Synthesis of the whole design for the LFE5U-85F
yosys -import

set rtl $::env(RTL)
set samples $::env(SAMPLES)
read_slang --empty-blackboxes -D SYNTHESIS -v $::env(CELLS_BB) {*}$rtl --top dbfn_top -G SAMPLES=$samples

# Flat netlist for nextpnr, hierarchy names kept for the floorplan view
synth_ecp5 -top dbfn_top -nowidelut -json $::env(OUT)
tee -o [file rootname $::env(OUT)].stat stat
