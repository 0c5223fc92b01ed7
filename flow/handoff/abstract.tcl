source flow/common.tcl

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(BLOCK_LEFS)] {
  read_lef $lef
}
read_db $stage_dir/final.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [$die xMax]
set height [$die yMax]
set pin_depth [expr {round(1.0 * $dbu)}]
set gap [expr {round(0.072 * $dbu)}]

foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}

# SUPPLY PINS
# The chip's bumps land on the M9 straps, so these alone are kept as supply pins, cut to the
# outline. The grid's stubs on M1, M2, M6 and M8 at the edges are left out.
set straps {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "M9"} {
        lappend boxes [list [$box xMin] [expr {max([$box yMin], 0)}] [$box xMax] \
          [expr {min([$box yMax], $height)}]]
      }
    }
    odb::dbBPin_destroy $bpin
  }
  if {[llength $boxes] == 0} {
    error "abstract: [$bterm getName] has no M9 strap"
  }
  set bpin [odb::dbBPin_create $bterm]
  foreach box $boxes {
    odb::dbBox_create $bpin [$tech findLayer M9] {*}$box
  }
  $bpin setPlacementStatus FIRM
  set straps [concat $straps $boxes]
}

# SIGNAL PIN EDGES
# Signal pins stand on M4 at the east and west edges and on M5 at the north and south edges.
# Along each such edge the pin layer is open for a micron only on the pins' own tracks, with a
# free track on either side, as in the partition's abstract.
set edges {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$box xMin] <= 0} {
        dict lappend edges [list $layer west] [list [$box yMin] [$box yMax]]
      }
      if {[$box xMax] >= $width} {
        dict lappend edges [list $layer east] [list [$box yMin] [$box yMax]]
      }
      if {[$box yMin] <= 0} {
        dict lappend edges [list $layer south] [list [$box xMin] [$box xMax]]
      }
      if {[$box yMax] >= $height} {
        dict lappend edges [list $layer north] [list [$box xMin] [$box xMax]]
      }
    }
  }
}

# Obstructs the strip along one edge except the given spans, each widened by the gap.
proc block_edge_strip {layer edge spans} {
  set block [ord::get_db_block]
  switch $edge {
    west { set strip [list 0 0 $::pin_depth $::height] }
    east { set strip [list [expr {$::width - $::pin_depth}] 0 $::width $::height] }
    south { set strip [list 0 0 $::width $::pin_depth] }
    north { set strip [list 0 [expr {$::height - $::pin_depth}] $::width $::height] }
  }
  lassign $strip x_low y_low x_high y_high
  set along_y [expr {$edge in {west east}}]
  set end [expr {$along_y ? $y_high : $x_high}]
  set low 0
  foreach span [concat [lsort -integer -index 0 $spans] [list [list [expr {$end + $::gap}] $end]]] {
    lassign $span span_low span_high
    set stop [expr {min($span_low - $::gap, $end)}]
    if {$stop > $low} {
      if {$along_y} {
        odb::dbObstruction_create $block $layer $x_low $low $x_high $stop
      } else {
        odb::dbObstruction_create $block $layer $low $y_low $stop $y_high
      }
    }
    set low [expr {max($low, $span_high + $::gap)}]
  }
}

# LAYERS
# M1 to M8 are blocked over the whole die but for the pin strips. On M9 the straps and a spacing
# beside each stay open.
foreach name {M1 M2 M3 M4 M5 M6 M7 M8} {
  set layer [$tech findLayer $name]
  set x_low 0
  set y_low 0
  set x_high $width
  set y_high $height
  foreach edge {west east south north} {
    if {![dict exists $edges [list $name $edge]]} {
      continue
    }
    block_edge_strip $layer $edge [dict get $edges [list $name $edge]]
    switch $edge {
      west { set x_low $pin_depth }
      east { set x_high [expr {$width - $pin_depth}] }
      south { set y_low $pin_depth }
      north { set y_high [expr {$height - $pin_depth}] }
    }
  }
  odb::dbObstruction_create $block $layer $x_low $y_low $x_high $y_high
}

set m9 [$tech findLayer M9]
set spacing [expr {round(0.1 * $dbu)}]
set low 0
foreach strap [lsort -integer -index 0 $straps] {
  lassign $strap strap_low - strap_high
  if {$strap_low - $spacing > $low} {
    odb::dbObstruction_create $block $m9 $low 0 [expr {$strap_low - $spacing}] $height
  }
  set low [expr {max($low, $strap_high + $spacing)}]
}
if {$low < $width} {
  odb::dbObstruction_create $block $m9 $low 0 $width $height
}

# WIRES
# The obstructions stand for every wire, so the wires are left out and shapes written as drawn.
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
}
write_abstract_lef -bloat_factor 0 $::env(VIEW_OUT)

# OUTLINE
# The rails of the cells at the die edge and beside the partitions reach 9 nm past the outline
# on M1 and M2, so every rectangle of the file is cut to the outline.
set file [open $::env(VIEW_OUT)]
set lines [split [read $file] \n]
close $file
set width_um [expr {double($width) / $dbu}]
set height_um [expr {double($height) / $dbu}]
set edited {}
set cut 0
foreach line $lines {
  if {[regexp {^(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)(\s*;.*)$} $line -> head x_low y_low x_high y_high tail]} {
    set clipped [list [expr {max($x_low, 0)}] [expr {max($y_low, 0)}] \
      [expr {min($x_high, $width_um)}] [expr {min($y_high, $height_um)}]]
    if {$clipped ne [list $x_low $y_low $x_high $y_high]} {
      incr cut
      lassign $clipped x_low y_low x_high y_high
      if {$x_low >= $x_high || $y_low >= $y_high} {
        continue
      }
      set line "$head$x_low $y_low $x_high $y_high$tail"
    }
  }
  lappend edited $line
}
set file [open $::env(VIEW_OUT) w]
puts -nonewline $file [join $edited \n]
close $file
puts "abstract: $cut rectangles cut to the outline of [format %.3f $width_um] x [format %.3f $height_um] um"
