source [file dirname [info script]]/read_levels.tcl

# ACTIVITY
# The file holds the toggles of every cell pin over the state's window, from the routed netlist
# simulated inside the bench.
read_saif -scope $::env(ACTIVITY_SCOPE) $::env(ACTIVITY)
set results [file rootname $::env(POWER)]
report_activity_annotation > $results.annotation

# POWER
report_power -format json -digits 4 > $::env(POWER)
report_power
puts "Measure: power of $::env(MEASURE_TOP) from $::env(ACTIVITY), written to $::env(POWER)"
