# SCAN TWINS
# Every plain flop of the netlist has a scan twin with the same D, CLK and QN pins.
proc scan_twin {name} {
  if {[regexp {^DFF([HL])QNx([123])_(ASAP7_75t_.*)$} $name -> edge drive suffix]} {
    return SDF${edge}x${drive}_$suffix
  }
  return ""
}

proc port_net {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "scan swap: no port $port"
  }
  return [$bterm getNet]
}

proc tied_low {net} {
  if {$net eq "NULL"} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# SWAP
# ODB cannot swap to a master with more pins, so each flop is built anew under its own name.
proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_enable [port_net $block scan_en]
  set swapped 0
  set kept {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[string match ICG* $master_name]} {
      set test_enable [$inst findITerm SE]
      if {[tied_low [$test_enable getNet]]} {
        $test_enable disconnect
        $test_enable connect $scan_enable
      }
      continue
    }
    if {[$master isBlock] || ![$master isSequential] || [string match SDF* $master_name]} {
      continue
    }
    set twin_name [scan_twin $master_name]
    if {$twin_name eq ""} {
      lappend kept [$inst getName]
      continue
    }
    set twin [$db findMaster $twin_name]
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend pins [[$iterm getMTerm] getName] $net
      }
    }
    $inst rename "${name}.plain"
    set scan [odb::dbInst_create $block $twin $name]
    foreach {pin net} $pins {
      [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    incr swapped
  }
  puts "scan swap: $swapped flops swapped, [llength $kept] without a scan twin"
  foreach name [lrange $kept 0 19] {
    puts "scan swap: no twin for $name"
  }
  return $swapped
}
