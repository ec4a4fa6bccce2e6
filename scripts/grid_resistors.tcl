read_db $::env(DATABASE)

# RESISTANCE
# The kit's sheet and cut resistances, as the sign-off's IR check sets them, so that the resistors match
# the currents of its ir/NET.current.csv.
set tech [ord::get_db_tech]
foreach {layer ohms} {M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463 V5 11.8
                      M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401} {
    [$tech findLayer $layer] setResistance $ohms
}
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0

# NETWORK
# The writer stops with an error after the resistors, where it lists the sinks, so only the resistor
# section is kept and its end must be present.
catch {write_pg_spice -net $::env(NET) $::env(NETWORK)}
set file [open $::env(NETWORK)]
set text [read $file]
close $file
if {![regexp {\n\* Sinks} $text]} {
    error "grid resistors: $::env(NETWORK) has no complete resistor section"
}
puts "Grid: resistors of $::env(NET) written to $::env(NETWORK)"
