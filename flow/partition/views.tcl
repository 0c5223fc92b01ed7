source flow/common.tcl
source flow/bands.tcl

set view $::env(VIEW)

# ABSTRACT
# Before routing, the placed database holds few wires, so the abstract blocks M1 to M5 over the
# whole partition and M6 everywhere but the reserved bands and the supply straps. M4 stays open
# for a micron at the east and west edges, where the pins are.
if {$view eq "lef"} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  read_db $stage_dir/place.odb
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
  odb::dbObstruction_create $block [$tech findLayer M4] $pin_depth 0 [expr {$width - $pin_depth}] $height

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
  write_abstract_lef $stage_dir/$design.lef
  exit
}

# TIMING MODEL
# The clock port's driving cell would be counted into every arc of the model, so the view is
# written from the constraints without any driving cell.
read_views $view
read_db $stage_dir/place.odb
rename set_driving_cell set_driving_cell_of_constraints
proc set_driving_cell {args} {}
read_constraints
estimate_parasitics -placement
write_timing_model -library_name ${design}_$view $stage_dir/${design}_$view.lib
