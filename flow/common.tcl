source $::env(PNR_HOOKS)

set design $::env(DESIGN_TOP)
set stage_dir $::env(STAGE_DIR)

# VIEWS
proc read_views {corner} {
  set corner [string toupper $corner]
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(BLOCK_LEFS)] {
    read_lef $lef
  }
  foreach lib [concat $::env(LIBS_$corner) $::env(MACRO_LIBS) $::env(BLOCK_LIBS_$corner)] {
    read_liberty $lib
  }
}

# Setup is repaired at SS and hold at FF, so both corners share one session from the clock tree on.
proc read_corner_views {corners} {
  define_corners {*}$corners
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(BLOCK_LEFS)] {
    read_lef $lef
  }
  foreach corner $corners {
    set upper [string toupper $corner]
    foreach lib [concat $::env(LIBS_$upper) $::env(MACRO_LIBS) $::env(BLOCK_LIBS_$upper)] {
      read_liberty -corner $corner $lib
    }
  }
}

# CONSTRAINTS AND WIRES
# Clock wires are estimated on M5, where the tree is routed, instead of the kit's mean of all layers.
proc read_constraints {{sdc ""}} {
  if {$sdc eq ""} {
    set sdc $::env(SDC)
  }
  read_sdc $sdc
  source $::env(PLATFORM)/setRC.tcl
  set_wire_rc -clock -layer M5
  set_dont_use $::env(DONT_USE)
}

proc master_area {master} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

# STAGE FIGURES
proc write_summary {stage} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set slvt 0
  set flops 0
  set scan_flops 0
  set physical 0
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + [master_area $master]}]
      continue
    }
    if {[$master getType] ne "CORE"} {
      incr physical
      continue
    }
    set name [$master getName]
    incr cells
    set cell_area [expr {$cell_area + [master_area $master]}]
    if {[string match *_SL $name]} {
      incr slvt
    }
    if {[string match DFF* $name]} {
      incr flops
    } elseif {[string match SDF* $name]} {
      incr scan_flops
    }
  }
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]

  set out [open $::stage_dir/$stage.summary w]
  puts $out "stage $stage"
  puts $out [format "die_width_um %.3f" [expr {double([$die dx]) / $dbu}]]
  puts $out [format "die_height_um %.3f" [expr {double([$die dy]) / $dbu}]]
  puts $out "cells $cells"
  puts $out "physical_cells $physical"
  puts $out "flops $flops"
  puts $out "scan_flops $scan_flops"
  puts $out [format "slvt_share_pct %.1f" [expr {100.0 * $slvt / max(1, $cells)}]]
  puts $out [format "cell_area_um2 %.1f" $cell_area]
  puts $out [format "macro_area_um2 %.1f" $macro_area]
  puts $out [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
  if {[llength [all_clocks]] > 0} {
    puts $out [format "setup_wns_ps %.1f" [expr {min(0.0, [worst_slack -max])}]]
    puts $out [format "setup_worst_slack_ps %.1f" [worst_slack -max]]
    puts $out [format "setup_tns_ps %.1f" [total_negative_slack -max]]
    puts $out [format "hold_worst_slack_ps %.1f" [worst_slack -min]]
  }
  close $out
}

proc save_stage {stage} {
  write_db $::stage_dir/$stage.odb
  write_def $::stage_dir/$stage.def
  write_summary $stage
}

# PORT BUFFERS
proc bterm_centre {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Timing repair may take an input port's buffer off again (trst_n at the top, scan_en in the
# partition). Each input port that is not a clock and now meets logic directly gets a buffer
# back beside its pin, kept from later repairs. A port that drives only buffers is left as it is.
proc restore_port_buffers {} {
  set block [ord::get_db_block]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      dict set clock_ports [get_full_name $source] 1
    }
  }
  set restored 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || $net eq "NULL"
        || [dict exists $clock_ports $name]} {
      continue
    }
    set loads [$net getITerms]
    if {[llength $loads] == 0} {
      continue
    }
    set buffered 1
    foreach load $loads {
      if {![string match BUF* [[[$load getInst] getMaster] getName]]} {
        set buffered 0
      }
    }
    if {$buffered} {
      continue
    }
    lassign [bterm_centre $bterm] x y
    set dbu [$block getDbUnitsPerMicron]
    set buffer [insert_buffer -net [$net getName] \
      -buffer_cell BUFx2_ASAP7_75t_L -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name port_buffer]
    set_dont_touch $buffer
    puts "port buffers: $name had none, given [get_full_name $buffer]"
    incr restored
  }
  puts "port buffers: $restored restored"
}

# The placer pulls an output's port buffer towards the register that feeds it, so the buffer
# then drives the whole wire to the pin and the next level sees a slow edge (331 ps against 320 ps
# at SS on a partition output of the second whole run of the top). Each output's buffer is moved
# beside its pin and kept there, and repair buffers the wire that now runs up to it.
proc pin_output_buffers {{reach_um 5.0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round($reach_um * $dbu)}]
  set moved 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] ne "SIGNAL" || $net eq "NULL"} {
      continue
    }
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers $iterm
      }
    }
    if {[llength $drivers] != 1 || [llength [$net getITerms]] != 1} {
      continue
    }
    set inst [[lindex $drivers 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [bterm_centre $bterm] x y
    lassign [$inst getLocation] inst_x inst_y
    if {abs($inst_x - $x) + abs($inst_y - $y) <= $reach} {
      continue
    }
    set core [$block getCoreArea]
    set master [$inst getMaster]
    set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
    set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
    $inst setLocation $x $y
    set_dont_touch [get_cells [$inst getName]]
    incr moved
  }
  puts "port buffers: $moved output buffers moved beside their pins"
}
