# DESIGN
read_db $::env(RESULTS)/floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# SPINE AND BANDS
# Rails on M1 and M2 under the rows, M5 straps over the spine and the bands, and the M8 and M9 mesh over the
# whole die, which also feeds the partitions. The M9 straps are the block's supply pins. The M5 straps
# stand 5.4 um apart: at 10.8 um, the rails of a spine clock buffer midway between two straps dropped
# 1.77% on VDD in the sign-off run of commit 1a29375, against the top's 1.5%.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.6 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Vias between M6 and M7 need a cut pitch of 78 nm and vias between M8 and M9 one of 114 nm, or the kit's
# spacing rules fail; pdngen's default arrays are denser. Under a 1.6 um M8 strap, a stack from M5 took 20
# rows of cuts, whose M6 landing broke the kit's widest M6 of 640 nm across its direction, and whose V7 row
# more than V6's stood outside the M7 landing. Six rows keep the landings at 422 nm, with V6 and V7 alike.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 6
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# PARTITIONS
# The M8 straps cross each partition's M5 straps, and via stacks join them there.
define_pdn_grid -name partition -macro -cells dint_channel
add_pdn_connect -grid partition -layers {M5 M8} -cut_pitch 0.078 -max_rows 6

pdngen

# CHECKS
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# RESULT
write_db $::env(RESULTS)/pdn.odb
write_def $::env(RESULTS)/pdn.def
