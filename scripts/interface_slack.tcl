# Worst setup at the slow corner and worst hold at the fast corner of each group of interface paths,
# on a level's final database with extracted parasitics, and the clock arrival of the register that the
# port budgets count from. The figures explain the top's misses on the demapper inputs; they judge
# nothing, and the sign-off command's slack check stays the measure.
#
# Environment: LEVEL (dint_channel or dint_top), DB (the final .odb), PLATFORM_DIR, and for the top
# CHANNEL_VIEWS. A group that matches no path is printed as such, never as a slack.
set level $::env(LEVEL)
read_db $::env(DB)
set ::env(CORNERS) {slow fast}
set ::clock_tree_built 1
if {$level eq "dint_top"} {
  source flow/top/libraries.tcl
  read_sdc constraints/dint_top.sdc
} else {
  source flow/channel/libraries.tcl
  read_sdc constraints/dint_channel.sdc
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_thread_count 4
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing

proc worst {label args} {
  foreach {kind scene check} {max slow setup min fast hold} {
    set paths [find_timing_paths {*}$args -path_delay $kind -scene $scene -group_path_count 1]
    if {[llength $paths] == 0} {
      puts [format "Interface: %-26s %-5s %s corner: no path" $label $check $scene]
      continue
    }
    set path [lindex $paths 0]
    puts [format "Interface: %-26s %-5s %s corner %8.1f ps  %s -> %s" $label $check $scene \
      [get_property $path slack] [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
  }
}

# THE REFERENCE
# The budgets count from the clock pin of the register that the constraints name as the reference
# (at_mean_arrival). Its latest arrival is the slow corner's, its earliest the fast corner's.
set reference [get_pins [lindex [at_mean_arrival core_clk] end]]
puts [format "Interface: reference %s, clock at %.1f ps late (slow corner), %.1f ps early (fast corner)" \
  [get_full_name $reference] [get_property $reference arrival_max_rise] [get_property $reference arrival_min_rise]]
foreach group {dm_valid* dm_header* dm_count* dm_data*} {
  worst "inputs $group" -from [get_ports $group]
}

if {$level eq "dint_top"} {
  set outputs {}
  set inputs {}
  foreach cell [get_cells -filter "ref_name == dint_channel" *] {
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      lappend outputs $pin
    }
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {![string match *core_clk [get_full_name $pin]] && ![string match *dm_* [get_full_name $pin]]} {
        lappend inputs $pin
      }
    }
  }
  worst "partition to spine" -through $outputs -to [all_registers]
  worst "spine to partition" -from [all_registers] -to $inputs
  worst "outputs dec_data" -to [get_ports dec_data*]
}
