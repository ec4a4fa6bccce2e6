# DESIGN
# LEVEL, DATABASE, CORNERS (one corner), BLOCK_LIBS, SPEF, SDC, MODE and FIGURES name the session.
set level $::env(LEVEL)
read_db $::env(DATABASE)
source flow/handoff/libraries.tcl
set_thread_count $::env(NUM_CORES)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)

# The parasitics are read again, since a port load set after them is timed wrongly until then.
read_spef $::env(SPEF)
set figures [open $::env(FIGURES).new w]
puts $figures "session $level $::env(MODE) $::env(CORNERS)"

# GROUPS
# Each group of partition ports, with its ends on the partition and at the top. At the top, paths end at a
# partition's input pin, where its view holds the check, and leave through its output pins.
set partition_groups {
  dm_decoded    in  {dm_valid dm_header dm_data[0] dm_data[1] dm_data[2] dm_data[3]}
  dm_registered in  {dm_count* dm_data*}
  dm_ready   out {dm_ready}
  cw_outputs out {cw_valid cw_first cw_last cw_profile* cw_data* cw_req}
  cw_ready   in  {cw_ready}
  cfg_inputs in  {cfg_enable cfg_profiles*}
  stat       out {stat_dropped stat_errored}
  scan_in    in  {scan_in*}
  scan_out   out {scan_out*}
  scan_en    in  {scan_en}
  core_rst_n in  {core_rst_n}
}

# The registered demapper inputs are the count and the data bits above the profile.
proc without_profile {group objects} {
  if {$group ne "dm_registered"} {
    return $objects
  }
  set kept {}
  foreach object $objects {
    if {![regexp {(^|/)dm_data\[[0-3]\]$} [get_full_name $object]]} {
      lappend kept $object
    }
  }
  return $kept
}

proc worst {group side args} {
  foreach {kind check} {max setup min hold} {
    set found [find_timing_paths {*}$args -path_delay $kind -group_path_count 1]
    if {![llength $found]} {
      puts $::figures "group $group $side $check none"
      continue
    }
    set path [lindex [lsort -real -index 0 [lmap path $found { list [get_property $path slack] $path }]] 0 1]
    puts $::figures [format "group %s %s %s %.1f %s %s" $group $side $check [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}

set partitions [get_cells -quiet -filter "ref_name == dint_channel" *]
foreach {group direction ports} $partition_groups {
  if {$level eq "dint_channel"} {
    set objects [without_profile $group [get_ports -quiet $ports]]
    if {![llength $objects]} {
      error "budgets: no port matches $ports"
    }
    worst $group partition [expr {$direction eq "in" ? "-from" : "-to"}] $objects
  } else {
    set pins {}
    foreach cell $partitions {
      foreach port $ports {
        lappend pins {*}[get_pins -quiet -of_objects $cell -filter "name =~ $port"]
      }
    }
    set pins [without_profile $group $pins]
    if {![llength $pins]} {
      error "budgets: no partition pin matches $ports"
    }
    worst $group top [expr {$direction eq "in" ? "-to" : "-through"}] $pins
  }
}

# OUTER PINS
# The worst setup and hold slack through each pin of the outer groups: on the partition alone at its ports, at
# the top at every instance's pins. Where the top's slack at a pin is below the partition's, the top spends
# more between its port and that pin than the partition's budget leaves it.
set outer_groups {
  dm_decoded    {dm_valid dm_header dm_data[0] dm_data[1] dm_data[2] dm_data[3]}
  dm_registered {dm_count* dm_data*}
  dm_ready  {dm_ready}
  scan_in   {scan_in*}
  scan_out  {scan_out*}
}
foreach {group ports} $outer_groups {
  if {$level eq "dint_channel"} {
    set objects [get_ports -quiet $ports]
  } else {
    set objects {}
    foreach cell $partitions {
      foreach port $ports {
        lappend objects {*}[get_pins -quiet -of_objects $cell -filter "name =~ $port"]
      }
    }
  }
  set objects [without_profile $group $objects]
  if {![llength $objects]} {
    error "budgets: no outer pin matches $ports"
  }
  foreach object $objects {
    set setup [get_property $object slack_max]
    set hold [get_property $object slack_min]
    if {![string is double -strict $setup] || ![string is double -strict $hold]} {
      error "budgets: no slack at [get_full_name $object]"
    }
    puts $figures [format "outer %s %s %.1f %.1f" $group [get_full_name $object] $setup $hold]
  }
}

# CLOCK ARRIVAL
# Late and early arrival of the rising edge. In the partition alone the arrival counts from its clock port,
# and the registers are the sinks that the port budgets count from; clock gates are not among them.
proc arrival {pin} {
  list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]
}

proc spread {label pins} {
  set late {}
  set early {}
  foreach pin $pins {
    lassign [arrival $pin] max min
    lappend late $max
    lappend early $min
  }
  if {![llength $late]} {
    error "budgets: no $label"
  }
  puts $::figures [format "sinks %s %d late %.1f %.1f %.1f early %.1f %.1f %.1f" $label [llength $late] \
    [tcl::mathfunc::min {*}$late] [expr {[tcl::mathop::+ {*}$late] / [llength $late]}] [tcl::mathfunc::max {*}$late] \
    [tcl::mathfunc::min {*}$early] [expr {[tcl::mathop::+ {*}$early] / [llength $early]}] [tcl::mathfunc::max {*}$early]]
}

if {$level eq "dint_channel"} {
  puts $figures [format "port core_clk late %.1f early %.1f" {*}[arrival [get_ports core_clk]]]
  set registers {}
  foreach pin [all_registers -clock_pins] {
    if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend registers $pin
    }
  }
  set macros [get_pins -of_objects [get_cells -filter "ref_name == fakeram_256x128" *] -filter "name == clk"]
  spread registers $registers
  spread macros $macros
} else {
  foreach cell $partitions {
    set pin [get_pins -of_objects $cell -filter "name == core_clk"]
    puts $figures [format "pin %s late %.1f early %.1f" [get_full_name $cell] {*}[arrival $pin]]
  }
  foreach clock {core_clk hclk} {
    set port [get_ports $clock]
    puts $figures [format "port %s slew %.1f %.1f" $clock [get_property $port slew_max_rise] [get_property $port slew_min_rise]]
    set registers {}
    foreach pin [all_registers -clock_pins -clock $clock] {
      set master [get_property [get_cells -of_objects $pin] ref_name]
      if {$master ne "dint_channel" && ![string match ICG* $master]} {
        lappend registers $pin
      }
    }
    spread spine_$clock $registers
  }
}
set reference [lindex [at_mean_arrival core_clk] end]
puts $figures [format "reference %s late %.1f early %.1f mean %.1f" [get_full_name $reference] {*}[arrival $reference] \
  [mean_clock_arrival core_clk]]
puts $figures "end"
close $figures
file rename -force $::env(FIGURES).new $::env(FIGURES)
