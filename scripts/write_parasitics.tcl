read_db $::env(DATABASE)
set_thread_count $::env(NUM_CORES)
set results [file dirname $::env(DATABASE)]
set design [[ord::get_db_block] getName]

# EXTRACTION
# A layout with opens or shorts still gets its parasitics, so that its timing can be read, and the
# count of faults is printed; the routing check of the sign-off judges them.
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set text ""
if {[catch {with_output_to_variable text { extract_parasitics -ext_model_file $rules }}]} {
    if {![regexp {(\d+) faults of the layout} $text -> faults]} {
        error "extraction of $design failed: $text"
    }
    extract_parasitics -allow_connection_faults -ext_model_file $rules
} else {
    set faults 0
}
puts "Measure: $design extracted with $faults faults of the layout"

# RESULT
write_spef $results/$design.spef
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $results/$design.v
write_def $results/$design.def
