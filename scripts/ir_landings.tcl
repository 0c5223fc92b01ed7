# Static drop of the top with each partition drawn as current sinks at its landings.
# Reads $::env(LEFS) (the sink cells' own LEF among them), $::env(DEF) and the data file
# $::env(DATA), and writes NET.voltage.csv into $::env(OUT).
source $::env(DATA)

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set out $::env(OUT)
set units [$block getDbUnitsPerMicron]

# SHEET RESISTANCE
# The platform states wire resistance per um of a minimum-width wire and via resistance per cut,
# in kohm, for the timing tools. M8 and M9 have none there, and take M7's sheet resistance.
set rc [open $::env(PLATFORM_RC)]
foreach line [split [read $rc] "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-(layer|via)\s+(\S+)\s+-resistance\s+(\S+)} $line -> kind name value]} {
    set layer [$tech findLayer $name]
    if {$kind eq "layer"} {
      $layer setResistance [expr {$value * 1000 * [$layer getWidth] / double($units)}]
    } else {
      $layer setResistance [expr {$value * 1000}]
    }
  }
}
close $rc
foreach name {M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6 V7} {
  if {[[$tech findLayer $name] getResistance] == 0} {
    error "$::env(PLATFORM_RC) gives no resistance for $name"
  }
}
set m7 [[$tech findLayer M7] getResistance]
foreach name {M8 M9} {
  [$tech findLayer $name] setResistance $m7
}
puts "sheet resistance: [join [lmap layer [$tech getLayers] {
  expr {[$layer getResistance] > 0 ? "[$layer getName] [format %.4g [$layer getResistance]]" : [continue]}
}] {, }]"

# SUPPLIES
foreach net [$block getNets] {
  switch [$net getSigType] {
    POWER { set_pdnsim_net_voltage -net [$net getName] -voltage $supply_volts }
    GROUND { set_pdnsim_net_voltage -net [$net getName] -voltage 0 }
  }
}

# PARTITIONS OUT
# A partition's abstract ties every supply pin shape to one node, so its current would go
# wherever the top's grid is strongest. Each copy is taken out and its landings placed in the
# top's coordinates as the copy's orientation maps them.
set copies {}
foreach name $partitions {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name in the top"
  }
  set box [$inst getBBox]
  lappend copies $name [$inst getOrient] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  odb::dbInst_destroy $inst
}

proc top_point {orient x_min y_min x_max y_max x y} {
  switch $orient {
    R0 { return [list [expr {$x_min + $x}] [expr {$y_min + $y}]] }
    MY { return [list [expr {$x_max - $x}] [expr {$y_min + $y}]] }
    MX { return [list [expr {$x_min + $x}] [expr {$y_max - $y}]] }
    R180 { return [list [expr {$x_max - $x}] [expr {$y_max - $y}]] }
    default { error "orientation $orient is not handled" }
  }
}

# TOP CELLS
# Names as the power report prints them, without the escapes of the database.
set matched 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $cell_watts $name]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $cell_watts $name]
    incr matched
  }
}
if {$matched != [dict size $cell_watts]} {
  error "[expr {[dict size $cell_watts] - $matched}] instances of the power report are not in the top"
}
puts "cells: $matched with power"

# SOURCES
# The net's own pins become plain wires, and the bump points become its pins.
proc feed {block tech net points} {
  set wire [odb::dbSWire_create $net ROUTED]
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $pin
    }
  }
  set port [lindex [$net getBTerms] 0]
  if {$port eq ""} {
    set port [odb::dbBTerm_create $net feed_[$net getName]]
  }
  set pin [odb::dbBPin_create $port]
  foreach point $points {
    lassign $point layer_name x y
    set x [expr {round($x * $::units)}]
    set y [expr {round($y * $::units)}]
    set layer [$tech findLayer $layer_name]
    set half [expr {[strap_width $block $net $layer $x $y] / 2}]
    odb::dbBox_create $pin $layer [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
  }
  $pin setPlacementStatus FIRM
}

proc strap_width {block net layer x y} {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box getTechLayer] eq $layer && [$box xMin] <= $x && $x <= [$box xMax]
          && [$box yMin] <= $y && $y <= [$box yMax]} {
        return [expr {min([$box getDX], [$box getDY])}]
      }
    }
  }
  error "no [$layer getName] strap of [$net getName] under the source at ($x, $y)"
}

# ANALYSIS
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set count 0
  set sinks {}
  set master [[ord::get_db] findMaster landing_sink_$net_name]
  set half [expr {[$master getWidth] / 2}]
  foreach {name orient x_min y_min x_max y_max} $copies {
    foreach landing [dict get $landings $net_name] {
      lassign $landing x y amperes
      set x [expr {round($x * $units)}]
      set y [expr {round($y * $units)}]
      lassign [top_point $orient $x_min $y_min $x_max $y_max $x $y] top_x top_y
      set inst [odb::dbInst_create $block $master ${name}_landing_$count]
      $inst setLocation [expr {$top_x - $half}] [expr {$top_y - $half}]
      $inst setPlacementStatus FIRM
      [$inst findITerm $net_name] connect $net
      set_pdnsim_inst_power -inst [$inst getName] -power [expr {$amperes * $supply_volts}]
      lappend sinks $inst
      incr count
    }
  }
  puts "sinks: $count on $net_name"
  feed $block $tech $net [dict get $sources $net_name]
  analyze_power_grid -net $net_name -voltage_file $out/$net_name.voltage.csv
  foreach inst $sinks {
    odb::dbInst_destroy $inst
  }
}
