# DESIGN
read_db $::env(RESULTS)/pdn.odb
set block [ord::get_db_block]
set db [ord::get_db]

# SCAN FLOPS
# Each DFFHQNxN of the spine becomes SDFHxN of the same drive under the same name. Both store the data pin
# inverted at QN, so the function with scan enable low is unchanged. The cell has more pins, so it is made
# anew. The reset synchronizer's DFFASRHQN flops have no scan twin and stay off the chains.
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_R$} [[$inst getMaster] getName] -> drive]} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_R] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}
global_connect
puts "Scan: $swapped flops replaced by scan flops"

# SCAN OUTPUTS
# The RTL ties the spine's scan outputs low, and synthesis drives them by buffers from a tie cell. The
# buffers are removed here, and placement joins each pin to the last flop of its chain.
set channels [llength [lsearch -all [lmap inst [$block getInsts] { [$inst getMaster] getName }] dint_channel]]
set constants {}
set removed 0
for {set bit [expr {4 * $channels}]} {$bit <= 4 * $channels + 4} {incr bit} {
  foreach iterm [[[$block findBTerm "scan_out\[$bit\]"] getNet] getITerms] {
    set driver [$iterm getInst]
    lappend constants [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    incr removed
  }
}

# A tie cell left with no load goes too.
foreach net [lsort -unique $constants] {
  set loaded [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    incr loaded [$iterm isInputSignal]
  }
  if {!$loaded} {
    foreach iterm [$net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
      incr removed
    }
    odb::dbNet_destroy $net
  }
}
puts "Scan: $removed constant drivers of the spine's scan outputs removed"

# RESULT
write_db $::env(RESULTS)/scan.odb
write_def $::env(RESULTS)/scan.def
