lassign $argv top out_dir sdc
set sources [lrange $argv 3 end]
set threads [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 8}]
set_thread_count $threads

# LIBRARIES
# RVT comes first: it sets the units and is the only flavour with registers and clock gates.
# SLVT adds faster logic, which the leakage price below keeps to the paths that need it.
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set regular {
    asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
    asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
    asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz
    asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz
    asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz
}
set fast {
    asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz
    asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz
    asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz
    asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz
}
foreach file [concat $regular $fast] {
    read_liberty $lib_dir/$file
}

# Macros and hardened blocks come last, as their views are in ns and pF.
set macro_libs [expr {[info exists ::env(SYNTH_MACRO_LIBS)] ? $::env(SYNTH_MACRO_LIBS) : ""}]
foreach file [concat $lib_dir/fakeram_256x128.lib $macro_libs] {
    read_liberty $file
}

# CELL CHOICE
# Weak xp and x1p cells crowd the pins of M1 and M2, as in the kit's own flow.
# Scan flops come in by layout. DFFHQx4 has no scan twin, and no level needs a latch or a
# falling-edge flop, so all of these stay out. DFFASRHQN stays in for the top's reset synchronizer,
# the only register asserted asynchronously.
set_dont_use {*xp*_ASAP7* *x1p*_ASAP7* SDF* DFFHQx4* DFFLQ* DHL* DLL*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}
set_layout_estimate -figures {leak_price 0.3 derate 0.05}

# REGISTERS
# Every register of the RTL keeps its own flop with its own polarity, so that register-level
# checks against the RTL pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
set blackboxes [expr {[info exists ::env(SYNTH_BLACKBOXES)] ? $::env(SYNTH_BLACKBOXES) : ""}]
set rtl_options [list -top $top -unit_per_file]
foreach module $blackboxes {
    lappend rtl_options -blackbox $module
}
read_rtl {*}$rtl_options {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# Port budgets count from the registers' mean clock arrival, which synthesis would otherwise
# shift by its own estimate of the tree. A zero latency keeps them at the registers' edge.
set_clock_latency 0 [all_clocks]

# Clock gates are instantiated in their wrapper; keep them even where an enable looks constant.
set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
    set_dont_touch $gates
}
puts "Synthesis: [llength $gates] instantiated clock gates kept"

# BUILD
file mkdir $out_dir
synthesize -effort high -stages $out_dir/stages

# RESULTS
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_checks -path_count 20 > $out_dir/checks.rpt
write_register_record $out_dir/registers.tsv
write_netlist $out_dir/$top.v
