source flow/common.tcl
source flow/bands.tcl

set view $::env(VIEW)

# ABSTRACT
# The routed partition fills M1 to M5 over its whole area, so the abstract blocks those layers,
# and M6 everywhere but the reserved bands and the supply straps. At the east and west edges
# M4 is open for a micron only on the tracks of the pins, so that the top reaches each pin
# along its own track and never beside the partition's own wires there.
if {$view eq "lef"} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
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

  foreach obstruction [$block getObstructions] {
    odb::dbObstruction_destroy $obstruction
  }
  foreach name {M1 M2 M3 M5} {
    odb::dbObstruction_create $block [$tech findLayer $name] 0 0 $width $height
  }

  set m4 [$tech findLayer M4]
  odb::dbObstruction_create $block $m4 $pin_depth 0 [expr {$width - $pin_depth}] $height
  # A free track on either side of each pin keeps the top's wire clear of the wide obstruction.
  set gap [expr {round(0.072 * $dbu)}]
  foreach {edge_low edge_high} [list 0 $pin_depth [expr {$width - $pin_depth}] $width] {
    set pins {}
    foreach bterm [$block getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[$box getTechLayer] eq $m4 && [$box xMax] > $edge_low && [$box xMin] < $edge_high} {
            lappend pins [list [$box yMin] [$box yMax]]
          }
        }
      }
    }
    set low 0
    foreach pin [lsort -integer -index 0 $pins] {
      lassign $pin pin_low pin_high
      if {$pin_low - $gap > $low} {
        odb::dbObstruction_create $block $m4 $edge_low $low $edge_high [expr {$pin_low - $gap}]
      }
      set low [expr {max($low, $pin_high + $gap)}]
    }
    if {$low < $height} {
      odb::dbObstruction_create $block $m4 $edge_low $low $edge_high $height
    }
  }

  set keep {}
  foreach band [reserved_bands [expr {double($height) / $dbu}]] {
    lassign $band low high
    lappend keep [list [expr {round($low * $dbu)}] [expr {round($high * $dbu)}]]
  }
  set m6 [$tech findLayer M6]
  set spacing [expr {round(0.1 * $dbu)}]
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M6"} {
          lappend keep [list [expr {[$box yMin] - $spacing}] [expr {[$box yMax] + $spacing}]]
        }
      }
    }
  }
  set low 0
  foreach span [lsort -integer -index 0 $keep] {
    lassign $span span_low span_high
    if {$span_low > $low} {
      odb::dbObstruction_create $block $m6 0 $low $width $span_low
    }
    set low [expr {max($low, $span_high)}]
  }
  if {$low < $height} {
    odb::dbObstruction_create $block $m6 0 $low $width $height
  }

  # The obstructions stand for every wire, so the wires themselves are left out. Drawn, the
  # supply rails would reach past the outline and clash with the top's own rails.
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
  }
  # SUPPLY PIN PIECES
  # The top's drop analysis draws a block's current at the centre of each pin shape. Written as
  # one shape, a supply strap took its whole current (about 9.6 mA) at its middle, and the M6
  # from the nearest landing to there gave 10 mV of the top's 10.9 mV. So each M6 supply pin is
  # written as pieces of one landing pitch, each centred on a landing of its rail, and the
  # current enters the top's grid where the top's M7 meets the strap.
  set pitch [expr {round($landing_pitch * $dbu)}]
  foreach net {VDD VSS} {
    set phase [expr {round([dict get $landing_phase $net] * $dbu)}]
    foreach bterm [[$block findNet $net] getBTerms] {
      foreach bpin [$bterm getBPins] {
        set boxes {}
        foreach box [$bpin getBoxes] {
          lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        set status [$bpin getPlacementStatus]
        odb::dbBPin_destroy $bpin
        set pin [odb::dbBPin_create $bterm]
        foreach item $boxes {
          lassign $item layer x_low y_low x_high y_high
          # A sliver that lies inside a strap would take its own share at its own centre.
          set inside 0
          foreach other $boxes {
            lassign $other other_layer other_x_low other_y_low other_x_high other_y_high
            if {$other ne $item && $other_layer eq $layer && $other_x_low <= $x_low && $x_high <= $other_x_high
                && $other_y_low <= $y_low && $y_high <= $other_y_high} {
              set inside 1
            }
          }
          if {$inside} {
            continue
          }
          if {[$layer getName] ne "M6" || $x_high - $x_low <= $pitch} {
            odb::dbBox_create $pin $layer $x_low $y_low $x_high $y_high
            continue
          }
          # Cuts midway between landings, none closer than half a pitch to an end of the strap.
          set cuts {}
          set cut [expr {$phase - $pitch / 2 + (($x_low - $phase + $pitch / 2) / $pitch + 1) * $pitch}]
          for {} {$cut < $x_high - $pitch / 2} {incr cut $pitch} {
            if {$cut >= $x_low + $pitch / 2} {
              lappend cuts $cut
            }
          }
          set x $x_low
          foreach cut [concat $cuts $x_high] {
            odb::dbBox_create $pin $layer $x $y_low $cut $y_high
            set x $cut
          }
        }
        $pin setPlacementStatus $status
      }
    }
  }

  # Shapes are kept as drawn: grown, the strips between pins would close over the pins.
  write_abstract_lef -bloat_factor 0 $stage_dir/$design.lef
  exit
}

# TIMING MODEL
# The clock port's driving cell would be counted into every arc of the model, so the view is
# written from the constraints without any driving cell.
read_views $view
read_db $stage_dir/final.odb
rename set_driving_cell set_driving_cell_of_constraints
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_constraints
extract_for_timing $::env(PLATFORM)/rcx_patterns.rules
write_timing_model -library_name ${design}_$view $stage_dir/${design}_$view.lib

# INSERTION DELAY
# The model's max_clock_tree_path is the latest of all clock sinks, the memories' clock pins
# included, which arrive up to about 20 ps after the latest flop at SS (final.clocks). The table
# is moved so that at a zero slew it states the latest flop (early and late averaged), as this
# session times them with the clock port undriven, and the top's tree is balanced to that. Moved
# to the flops' mean instead, it left the top's registers 26 ps ahead of the partitions' flops
# after routing, and port_credit missed setup at the top by 17 ps.
set latencies {}
foreach pin [all_registers -rise_clock clk_core -edge_triggered -clock_pins] {
  set master [[ord::get_db] findMaster [get_property [get_cells -of_objects $pin] ref_name]]
  if {$master eq "NULL" || [$master isBlock]} {
    continue
  }
  sta::with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {[regexp {\(clk_core \^\) r ([\d.]+):([\d.]+)} $text -> early late]} {
    lappend latencies [expr {($early + $late) / 2}]
  }
}
set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]

set file [open $stage_dir/${design}_$view.lib]
set lines [split [read $file] \n]
close $file
set stated ""
set in_max 0
foreach line $lines {
  if {[string match "*timing_type : max_clock_tree_path;*" $line]} {
    set in_max 1
  } elseif {$in_max && [regexp {^\s*values\("([-\d.]+)} $line -> first]} {
    set stated $first
    break
  }
}
if {$stated eq ""} {
  error "views: no max_clock_tree_path table in the timing model"
}
set shift [expr {[tcl::mathfunc::max {*}$latencies] - $stated}]
puts [format "views: %d flops at %.1f ps on average and %.1f ps at the latest; the model states %.1f ps, moved by %.1f ps" \
  [llength $latencies] $mean [tcl::mathfunc::max {*}$latencies] $stated $shift]

set in_max 0
set edited {}
foreach line $lines {
  if {[string match "*timing_type : max_clock_tree_path;*" $line]} {
    set in_max 1
  } elseif {[regexp {timing_type :|^\s*(pin|bus|internal_power)\(} $line]} {
    set in_max 0
  }
  if {$in_max && [regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head numbers tail]} {
    set numbers [join [lmap value [split $numbers ,] { format %.2f [expr {$value + $shift}] }] ,]
    set line "$head$numbers$tail"
  }
  lappend edited $line
}
set file [open $stage_dir/${design}_$view.lib w]
puts -nonewline $file [join $edited \n]
close $file
