# NETLIST FOR SIMULATION
# Taps, fill and decaps have no function and no simulation model, so they are left out.
read_db $::env(DATABASE)
set_thread_count $::env(NUM_CORES)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST)
