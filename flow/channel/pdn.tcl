# DESIGN
read_db $::env(RESULTS)/floorplan.odb
source [file dirname [info script]]/libraries.tcl
read_sdc $::env(SDC)
set_thread_count $::env(NUM_CORES)

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 follow the rows; M5 straps carry both nets over the whole block, macros included,
# and are the block's supply pins, so the top joins them from M6.
define_pdn_grid -name core -voltage_domains Core -pins M5 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.6 -pitch 10.8 -offset 2.4 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# SRAM GRID
# The SRAM supply pins are M4 bars across the whole macro; the M5 straps above cross them and drop vias.
define_pdn_grid -name sram -macro -cells fakeram_256x128 -voltage_domains Core -halo 1.08
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# CHECKS
check_power_grid -net VDD
check_power_grid -net VSS

# RESULT
write_db $::env(RESULTS)/pdn.odb
write_def $::env(RESULTS)/pdn.def
