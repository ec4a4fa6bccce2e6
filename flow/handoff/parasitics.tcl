# DESIGN
# The layout is read from its DEF with the kit's LEFs and those of the blocks inside, as the sign-off
# extraction reads it, so the parasitics are the ones that the sign-off timed.
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
set design [[ord::get_db_block] getName]
set tech [ord::get_db_tech]

# VIA RESISTANCE
# The technology LEF gives the cuts no resistance. Each cut layer takes the kit's figure from its RC
# settings, which give it in kilohms. V9 has no figure there and takes V8's.
set settings [open $::env(PLATFORM_DIR)/setRC.tcl]
set cut_ohms {}
foreach line [split [read $settings] "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohms]} {
    dict set cut_ohms $layer [expr {$kilohms * 1000.0}]
  }
}
close $settings
if {![dict exists $cut_ohms V8]} {
  error "parasitics: no via resistance for V8 in the kit's RC settings"
}
dict set cut_ohms V9 [dict get $cut_ohms V8]
dict for {layer ohms} $cut_ohms {
  [$tech findLayer $layer] setResistance $ohms
}
puts "Handoff: via resistance [join [lmap {layer ohms} $cut_ohms {format {%s %.1f} $layer $ohms}] {, }] ohm"

# EXTRACTION
# The kit's rules hold one model, so the slow and the fast corner get the same parasitics.
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
foreach corner {slow fast} {
  write_spef $::env(HANDOFF)/${design}_$corner.spef
}
