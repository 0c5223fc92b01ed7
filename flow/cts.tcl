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

# Each memory clock pin gets a buffer on the net that feeds the memory's nearest register leaf,
# so that it is clocked with that leaf. Hung on the leaf itself, the 50 fF of a register file's
# two clock pins slowed the leaf to 95 ps of slew at TT and put its registers 40 ps behind the
# others. One buffer for both pins still gave 64 ps at SS, over the 60 ps clock-pin limit.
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

  # The buffers start just outside the halo on the pins' side, and legalizing finds their rows.
  set outline [[$block findInst $memory] getBBox]
  set clearance [expr {round(2.5 * [$block getDbUnitsPerMicron])}]
  if {$pin_x - [$outline xMin] < [$outline xMax] - $pin_x} {
    set x [expr {[$outline xMin] - $clearance - [$memory_buffer getWidth]}]
  } else {
    set x [expr {[$outline xMax] + $clearance}]
  }
  foreach item $pins {
    set buffer [odb::dbInst_create $block $memory_buffer clkbuf_memory_$count]
    set branch [odb::dbNet_create $block clknet_memory_$count]
    $branch setSigType CLOCK
    $buffer setLocation $x $pin_y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $best
    [$buffer findITerm Y] connect $branch
    [lindex $item 0] connect $branch
    incr count
  }
}
global_connect
puts "clock tree: $count memory clock pins on buffers of their own"

# TIMING BEHIND THE TREE
# Port budgets count from the mean arrival at the registers once the tree stands, so the
# constraints are read again.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# CLOCK SLEW
# The tree builder sizes its buffers by delay, and a buffer that drives a dozen clock gates
# across 40 um reached 61 ps at SS on the routed partition, over the 60 ps clock-pin limit. A
# tree buffer whose slowest pin is over the target here, ahead of routing, is sized up.
set slew_target_ps 48.0
set buffer_sizes {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L \
  BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
for {set round 0} {$round < 3} {incr round} {
  set resized 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set worst 0.0
    foreach iterm [$net getITerms] {
      set pin [get_pins -quiet [$iterm getName]]
      if {$pin eq ""} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
      set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    if {$worst <= $slew_target_ps} {
      continue
    }
    # A clock port drives the root buffer wherever the builder put it, and at the partition that
    # wire gave 59 ps at SS at the root buffer. A strong buffer beside the pin takes it over.
    if {$driver eq ""} {
      set bterms [$net getBTerms]
      if {[llength $bterms] == 1 && [[lindex $bterms 0] getIoType] eq "INPUT"} {
        lassign [bterm_centre [lindex $bterms 0]] x y
        set dbu [$block getDbUnitsPerMicron]
        set buffer [insert_buffer -net [$net getName] -buffer_cell BUFx12f_ASAP7_75t_L \
          -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name clkbuf_port]
        set_dont_touch $buffer
        puts "clock slew: [$net getName] buffered beside its pin by [get_full_name $buffer]"
        incr resized
      }
      continue
    }
    set size [lsearch -exact $buffer_sizes [[$driver getMaster] getName]]
    if {$size < 0 || $size == [llength $buffer_sizes] - 1} {
      continue
    }
    replace_cell [$driver getName] [lindex $buffer_sizes [expr {$size + 1}]]
    incr resized
  }
  puts "clock slew: round $round sized up $resized tree buffers"
  if {$resized == 0} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}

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
