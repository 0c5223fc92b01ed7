read_db $::env(STAGE_DB)
set block [ord::get_db_block]

# SCAN OUTPUTS
# The chains have no counterpart in the RTL, so their outputs become internal nets of this copy.
set removed 0
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
    incr removed
  }
}
puts "equivalence netlist: $removed scan outputs removed"

# OPEN SCAN INPUTS
# Until the chains are stitched, every open SI pin is joined to the first scan input, so that
# the check still proves that scan data never reaches the function while scan_en is low.
set scan_net [[$block findBTerm "scan_in\[0\]"] getNet]
set joined 0
foreach inst [$block getInsts] {
  set pin [$inst findITerm SI]
  if {$pin ne "NULL" && [$pin getNet] eq "NULL"} {
    $pin connect $scan_net
    incr joined
  }
}
puts "equivalence netlist: $joined open scan inputs joined to scan_in\[0\]"

# NETLIST
# Taps and other cells without a signal pin are left out.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
        break
      }
    }
    if {!$signal} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST)
