# DESIGN
# One corner a session: with several loaded, every view would take the slow corner's clock-to-output.
read_db $::env(DATABASE)
source [file dirname [info script]]/libraries.tcl
set_thread_count $::env(NUM_CORES)
set design [[ord::get_db_block] getName]
set corner $::env(CORNERS)
read_spef $::env(SPEF)

# CONSTRAINTS WITHOUT DRIVING CELLS
# The model would count the clock port's driving cell into every arc, and the level above adds its own
# driver, so the view is timed from a copy of the constraints without the set_driving_cell lines.
set source [open $::env(SDC)]
set lines [split [read $source] "\n"]
close $source
set constraints $::env(HANDOFF)/views_$corner.sdc
set copy [open $constraints w]
puts $copy [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] "\n"]
close $copy
set ::clock_tree_built 1
read_sdc $constraints
file delete $constraints

# The parasitics are read again, since a port load set after them is timed wrongly until then.
read_spef $::env(SPEF)
puts [format "Handoff: %s corner, worst setup %.1f ps, worst hold %.1f ps" $corner \
  [sta::worst_slack -max] [sta::worst_slack -min]]

# VIEW
write_timing_model -library_name ${design}_$corner -cell_name $design $::env(HANDOFF)/${design}_$corner.lib

# MINIMUM PERIOD
# The model writer's minimum period on a clock pin follows none of the level's paths, so each clock pin
# takes the timer's figure instead, port paths included, in the view's unit of 1 ps.
set view $::env(HANDOFF)/${design}_$corner.lib
set file [open $view]
set text [read $file]
close $file
if {![regexp {time_unit : "1ps"} $text]} {
  error "views: $view is not in ps"
}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set written [regexp -inline [format {related_pin : "%s";\s*timing_type : minimum_period;\s*rise_constraint\(scalar\) \{\s*values\("([0-9.]+)} $name] $text]
  set value [format %.5f [expr {[sta::find_clk_min_period $clock 1] * 1e12}]]
  set pattern [format {(related_pin : "%s";\s*timing_type : minimum_period;\s*rise_constraint\(scalar\) \{\s*values\(")[0-9.]+("\);\s*\}\s*fall_constraint\(scalar\) \{\s*values\(")[0-9.]+} $name]
  if {[regsub $pattern $text "\\1$value\\2$value" text] != 1} {
    error "views: $view has no single minimum period for $name"
  }
  puts [format "Handoff: %s minimum period %.1f ps, %.1f ps as the model writer gave it" $name $value [lindex $written 1]]
}
set file [open $view w]
puts -nonewline $file $text
close $file
