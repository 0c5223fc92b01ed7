source flow/common.tcl

read_corner_views {ss ff}
read_db $stage_dir/place.odb
read_constraints
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)
set block [ord::get_db_block]

# MEMORY CLOCK PINS
# The tree builder would give the memories a tree of their own, clocked well ahead of the
# registers, and hold repair would then pad every memory input. Their clock pins are taken off
# before the tree is built and given a buffer of their own after, beside the register leaves.
set memory_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] in $::env(BLACKBOXES)} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set mterm [$iterm getMTerm]
    if {$net ne "NULL" && ([$mterm getSigType] eq "CLOCK" || [regexp {^[rw]?clk$} [$mterm getName]])} {
      dict lappend memory_pins [$inst getName] [list $iterm [$net getName]]
      $iterm disconnect
    }
  }
}

# CLOCK TREE
# Skew is bounded so that the port registers stay within the window that sign-off allows.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_size 24 {*}[tree_options]

# Leaf nets under a memory's own clock net, with an even count of inverters above them.
proc tree_leaves {net} {
  set leaves {}
  set queue [list [list $net 0]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net inverted
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV|CKBUF)} $master]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] [expr {$inverted ^ [string match *INV* $master]}]]
        }
      } elseif {[[$inst getMaster] isSequential]} {
        incr registers
      }
    }
    if {$registers > 0 && !$inverted} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc net_driver_point {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set box [[$iterm getInst] getBBox]
      return [list [$box xMin] [$box yMin]]
    }
  }
  set box [[lindex [$net getBTerms] 0] getBBox]
  return [list [$box xMin] [$box yMin]]
}

# Each memory gets a buffer on the net that feeds its nearest register leaf, so that it is
# clocked with that leaf. Hung on the leaf itself, the 50 fF of a register file's two clock pins
# slowed the leaf to 95 ps of slew at TT and put its registers 40 ps behind the others.
set memory_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set count 0
dict for {memory pins} $memory_pins {
  lassign [lindex $pins 0] first_pin name
  set net [$block findNet $name]
  set pin [$first_pin getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]

  set best ""
  set best_distance 0
  foreach leaf [tree_leaves $net] {
    set driver [net_driver $leaf]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    lassign [net_driver_point $leaf] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [[$driver findITerm A] getNet]
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    set best $net
  }

  # The buffer starts just outside the halo on the pin's side, and legalizing finds its row.
  set outline [[$block findInst $memory] getBBox]
  set clearance [expr {round(2.5 * [$block getDbUnitsPerMicron])}]
  if {$pin_x - [$outline xMin] < [$outline xMax] - $pin_x} {
    set x [expr {[$outline xMin] - $clearance - [$memory_buffer getWidth]}]
  } else {
    set x [expr {[$outline xMax] + $clearance}]
  }
  set buffer [odb::dbInst_create $block $memory_buffer clkbuf_memory_$count]
  set branch [odb::dbNet_create $block clknet_memory_$count]
  $branch setSigType CLOCK
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $branch
  foreach item $pins {
    [lindex $item 0] connect $branch
  }
  incr count
}
global_connect
puts "clock tree: $count memories on buffers of their own"

# TIMING BEHIND THE TREE
# Port budgets count from the mean arrival at the registers once the tree stands, so the
# constraints are read again.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
  > $stage_dir/cts.timing
report_checks -path_delay min -format full_clock_expanded -digits 1 >> $stage_dir/cts.timing
report_clock_skew -digits 1 >> $stage_dir/cts.timing
save_stage cts
