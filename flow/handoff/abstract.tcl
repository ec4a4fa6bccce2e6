# DESIGN
read_db $::env(DATABASE)
set_thread_count $::env(NUM_CORES)
set design [[ord::get_db_block] getName]

# ABSTRACT
# Every layer that the level uses is blocked over the whole outline, apart from the pins.
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF)/$design.lef

# NETLIST WITH PHYSICAL CELLS
# Taps, fill and decaps stay in, with the supply connections of every cell.
write_verilog -include_pwr_gnd $::env(HANDOFF)/${design}_physical.v
