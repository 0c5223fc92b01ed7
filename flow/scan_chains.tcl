# SCAN CELLS
set scan_lockup_master DLLx1_ASAP7_75t_L
set scan_inverter_master INVx1_ASAP7_75t_L
set scan_mux_master AO22x1_ASAP7_75t_L
set scan_buffer_master BUFx2_ASAP7_75t_L
set scan_enable_leaf_master BUFx4f_ASAP7_75t_L
set scan_enable_trunk_master BUFx8_ASAP7_75t_L

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc new_net {name} {
  set block [ord::get_db_block]
  set net [odb::dbNet_create $block $name]
  $net setSigType SIGNAL
  return $net
}

proc new_cell {master_name name x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# CLOCK SOURCE
# A register's clock is traced back through gates, buffers and inverters to its port, so that
# the chains know each register's domain and edge.
proc clock_source {inst} {
  set inverted 0
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      break
    }
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [list [[lindex $bterms 0] getName] $inverted]
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      break
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$cell findITerm CLK] getNet]
      continue
    }
    set inputs {}
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      break
    }
    if {[string match *INV* $master]} {
      set inverted [expr {!$inverted}]
    }
    set net [[lindex $inputs 0] getNet]
  }
  error "scan chains: no clock port found for [$inst getName]"
}

# SCAN MULTIPLEXERS
# Flops with an asynchronous reset have no scan twin. Each gets an AND-OR multiplexer on D,
# with its own inverter for the low side of scan_en. Returns the flops and their scan inputs.
proc add_scan_muxes {scan_enable} {
  set block [ord::get_db_block]
  set muxed {}
  set index 0
  foreach inst [$block getInsts] {
    if {![string match DFFASR* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [inst_centre $inst] x y
    set data_pin [$inst findITerm D]
    set data_net [$data_pin getNet]
    set mux [new_cell $::scan_mux_master scan_mux_$index $x $y]
    set inverter [new_cell $::scan_inverter_master scan_mux_inv_$index $x $y]
    set mux_out [new_net scan_mux_out_$index]
    set enable_low [new_net scan_mux_en_n_$index]
    $data_pin disconnect
    [$mux findITerm A1] connect $data_net
    [$mux findITerm A2] connect $enable_low
    [$mux findITerm B2] connect $scan_enable
    [$mux findITerm Y] connect $mux_out
    [$inverter findITerm A] connect $scan_enable
    [$inverter findITerm Y] connect $enable_low
    $data_pin connect $mux_out
    lappend muxed [list $inst [$mux findITerm B1]]
    incr index
  }
  puts "scan chains: $index flops with asynchronous reset take a scan multiplexer"
  return $muxed
}

# SYNCHRONIZER PAIRS
# A synchronizer's first stage is always followed in its chain by its own second stage, so
# that no chain ends on it and its output feeds nothing else of the chain.
proc register_name {inst} {
  return [lindex [split [$inst getName] \$] 0]
}

proc second_stage {name registers} {
  if {![regexp {\.meta(\\?\[|$)} $name]} {
    return ""
  }
  foreach partner {sync_out stage} {
    set candidate [regsub {\.meta(?=(\\?\[|$))} $name ".$partner"]
    if {[dict exists $registers $candidate]} {
      return [dict get $registers $candidate]
    }
  }
  return ""
}

# CHAIN ORDER
# Each chain takes a lane of the layout, cut at right angles to the edge that holds the scan
# pins and sized to an equal count of flops. The chain runs away from the edge in one half of
# its lane and back in the other. Within a half, each clock domain forms one run, so that
# lockup latches are few.
proc order_lane {units along inbound} {
  set domains {}
  foreach unit $units {
    dict lappend domains [dict get $unit domain] [dict get $unit depth]
  }
  set rank {}
  dict for {domain depths} $domains {
    set mean [expr {[tcl::mathop::+ {*}$depths] / double([llength $depths])}]
    dict set rank $domain [expr {$inbound ? -$mean : $mean}]
  }
  set keyed {}
  foreach unit $units {
    set depth [dict get $unit depth]
    lappend keyed [list [dict get $rank [dict get $unit domain]] [expr {$inbound ? -$depth : $depth}] $unit]
  }
  set ordered {}
  foreach item [lsort -real -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

proc chain_orders {units pins} {
  set chains [llength $pins]
  set in_x {}
  set in_y {}
  foreach pin $pins {
    lassign $pin name in_box out_box
    lappend in_x [lindex $in_box 0]
    lappend in_y [lindex $in_box 1]
  }
  set spread_x [expr {[tcl::mathfunc::max {*}$in_x] - [tcl::mathfunc::min {*}$in_x]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$in_y] - [tcl::mathfunc::min {*}$in_y]}]
  # Pins on an east or west edge give lanes along x, pins on a north or south edge lanes along y.
  set across [expr {$spread_y > $spread_x ? 1 : 0}]
  set along [expr {1 - $across}]
  set edge [lindex [lindex [lindex $pins 0] 1] $along]

  set total 0
  set keyed {}
  foreach unit $units {
    set position [dict get $unit position]
    dict set unit depth [expr {abs([lindex $position $along] - $edge)}]
    dict set unit across [lindex $position $across]
    incr total [llength [dict get $unit flops]]
    lappend keyed $unit
  }
  set keyed [lmap item [lsort -real -index 0 [lmap unit $keyed { list [dict get $unit across] $unit }]] {
    lindex $item 1
  }]

  # Lanes in order across the edge, filled to equal counts.
  set lanes {}
  set lane {}
  set filled 0
  set lane_index 0
  foreach unit $keyed {
    set target [expr {round(double($total) * ($lane_index + 1) / $chains)}]
    lappend lane $unit
    incr filled [llength [dict get $unit flops]]
    if {$filled >= $target && $lane_index < $chains - 1} {
      lappend lanes $lane
      set lane {}
      incr lane_index
    }
  }
  lappend lanes $lane

  # Chains in order of their pins across the edge take the lanes in the same order.
  set pin_order {}
  foreach pin $pins {
    lassign $pin name in_box out_box
    lappend pin_order [list $name [expr {([lindex $in_box $across] + [lindex $out_box $across]) / 2.0}] \
      [expr {[lindex $in_box $across] <= [lindex $out_box $across]}]]
  }
  set orders {}
  foreach pin [lsort -real -index 1 $pin_order] lane $lanes {
    lassign $pin name middle low_side_out
    set cut [expr {[llength $lane] / 2}]
    set low [lrange $lane 0 [expr {$cut - 1}]]
    set high [lrange $lane $cut end]
    if {$low_side_out} {
      set order [concat [order_lane $low $along 0] [order_lane $high $along 1]]
    } else {
      set order [concat [order_lane $high $along 0] [order_lane $low $along 1]]
    }
    dict set orders $name $order
  }
  return $orders
}

# Falling-edge flops lead their chain, followed by the rising-edge flops of their clock. A
# falling-edge flop after a rising one of the same clock would take its data in the same cycle.
proc falling_first {order} {
  set falling {}
  set clocks {}
  foreach unit $order {
    if {[dict get $unit fall]} {
      lappend falling $unit
      dict set clocks [dict get $unit domain] 1
    }
  }
  if {[llength $falling] == 0} {
    return $order
  }
  set same {}
  set rest {}
  foreach unit $order {
    if {[dict get $unit fall]} {
      continue
    } elseif {[dict exists $clocks [dict get $unit domain]]} {
      lappend same $unit
    } else {
      lappend rest $unit
    }
  }
  return [concat $falling $same $rest]
}

# SCAN ENABLE TREE
# scan_en reaches every scan flop, gate and multiplexer, so it gets a tree of its own: leaf
# buffers over clusters of nearby loads, and trunk buffers over clusters of leaves.
proc cluster_pins {items size_um most} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set step [expr {round($size_um * $dbu)}]
  set cells {}
  foreach item $items {
    lassign [lindex $item 1] x y
    dict lappend cells "[expr {$x / $step}] [expr {$y / $step}]" $item
  }
  set clusters {}
  dict for {key members} $cells {
    set members [lsort -integer -index 0 [lmap member $members {
      list [lindex [lindex $member 1] 0] $member
    }]]
    set count [llength $members]
    set parts [expr {($count + $most - 1) / $most}]
    for {set part 0} {$part < $parts} {incr part} {
      set first [expr {$part * $count / $parts}]
      set last [expr {($part + 1) * $count / $parts - 1}]
      lappend clusters [lmap member [lrange $members $first $last] { lindex $member 1 }]
    }
  }
  return $clusters
}

proc build_enable_level {clusters master prefix} {
  set drivers {}
  set index 0
  foreach cluster $clusters {
    set sum_x 0
    set sum_y 0
    foreach item $cluster {
      lassign [lindex $item 1] x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $cluster]}]
    set y [expr {$sum_y / [llength $cluster]}]
    set buffer [new_cell $master ${prefix}_$index $x $y]
    set net [new_net ${prefix}_net_$index]
    [$buffer findITerm Y] connect $net
    foreach item $cluster {
      set pin [lindex $item 0]
      $pin disconnect
      $pin connect $net
    }
    lappend drivers [list [$buffer findITerm A] [list $x $y]]
    incr index
  }
  return $drivers
}

# Buffers and inverters that placement put on scan_en are taken out first. Loads behind an odd
# count of inverters keep one inverter of their own.
proc enable_loads {root_net} {
  set loads {}
  set inverted_loads {}
  set stages {}
  set queue [list [list $root_net 0]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net parity
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set output [$inst findITerm Y]
      if {[regexp {^(BUF|INV|CKINV)} $master] && $output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend stages $inst
        lappend queue [list [$output getNet] [expr {$parity ^ [string match *INV* $master]}]]
      } elseif {$parity} {
        lappend inverted_loads $iterm
      } else {
        lappend loads $iterm
      }
    }
  }
  foreach inst $stages {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  if {[llength $inverted_loads] > 0} {
    lassign [inst_centre [[lindex $inverted_loads 0] getInst]] x y
    set inverter [new_cell $::scan_inverter_master scan_en_inv $x $y]
    set net [new_net scan_en_n]
    [$inverter findITerm A] connect $root_net
    [$inverter findITerm Y] connect $net
    foreach iterm $inverted_loads {
      $iterm connect $net
    }
  }
  foreach iterm $loads {
    $iterm connect $root_net
  }
  puts "scan chains: [llength $stages] buffers and inverters taken off scan_en"
  return $loads
}

# Partition pins stay on the root net, since their budget leaves no room for the tree's levels.
proc build_enable_tree {root_net} {
  set loads {}
  foreach iterm [enable_loads $root_net] {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      lappend loads [list $iterm [inst_centre [$iterm getInst]]]
    }
  }
  set level [build_enable_level [cluster_pins $loads 24.0 24] $::scan_enable_leaf_master scan_en_leaf]
  set counts [llength $level]
  set size 48.0
  set depth 1
  while {[llength $level] > 4} {
    set level [build_enable_level [cluster_pins $level $size 6] $::scan_enable_trunk_master \
      scan_en_trunk$depth]
    lappend counts [llength $level]
    set size [expr {$size * 2}]
    incr depth
  }
  foreach item $level {
    [lindex $item 0] connect $root_net
  }
  puts "scan chains: scan_en drives [llength $loads] pins through levels of [join $counts {, }] buffers"
}

# STITCH
# chains is a list of {index in_port out_port}. Partition chains end in a lockup latch ahead of
# scan_out. The scan flops have only QN, so a chain with an odd count of flops gets an inverter
# at its end and every chain passes its input to scan_out uninverted.
proc port_source_net {block port_name} {
  set bterm [$block findBTerm $port_name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [new_net $port_name]
    $bterm connect $net
  }
  return $net
}

# The scan output arrives tied low, directly or through its port buffer. The tie is taken off,
# a port buffer is added where there is none, and the net into that buffer is returned.
proc port_sink_net {block port_name} {
  set bterm [$block findBTerm $port_name]
  set port_net [$bterm getNet]
  if {$port_net eq "NULL"} {
    set port_net [new_net $port_name]
    $bterm connect $port_net
  }
  set driver [net_driver $port_net]
  if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    set tie_net [$input getNet]
    $input disconnect
    set tie [net_driver $tie_net]
    if {$tie ne "" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
      odb::dbInst_destroy [$tie getInst]
      odb::dbNet_destroy $tie_net
    }
  } else {
    if {$driver ne ""} {
      set tie [$driver getInst]
      $driver disconnect
      odb::dbInst_destroy $tie
    }
    lassign [bterm_centre $bterm] x y
    set buffer [new_cell $::scan_buffer_master ${port_name}_buf $x $y]
    [$buffer findITerm Y] connect $port_net
    set input [$buffer findITerm A]
  }
  set net [new_net ${port_name}_chain]
  $input connect $net
  return $net
}

proc stitch_scan_chains {chains lockup_at_end} {
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set buffered [net_driver $scan_enable]
  if {$buffered ne ""} {
    set scan_enable [[[$buffered getInst] findITerm Y] getNet]
  }

  # Scan flops and their scan inputs
  set scan_inputs {}
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      dict set scan_inputs [$inst getName] [$inst findITerm SI]
    }
  }
  foreach item [add_scan_muxes $scan_enable] {
    lassign $item inst pin
    dict set scan_inputs [$inst getName] $pin
  }

  set registers {}
  dict for {name pin} $scan_inputs {
    dict set registers [register_name [$block findInst $name]] $name
  }

  # Units of the order: one flop, or a synchronizer's two stages
  set paired {}
  set units {}
  dict for {name pin} $scan_inputs {
    if {[dict exists $paired $name]} {
      continue
    }
    set inst [$block findInst $name]
    set flops [list $name]
    set partner [second_stage [register_name $inst] $registers]
    if {$partner ne ""} {
      lappend flops $partner
      dict set paired $partner 1
    }
    dict set paired $name 1
    lassign [clock_source $inst] port inverted
    lappend units [dict create flops $flops position [inst_centre $inst] domain $port fall $inverted]
  }
  # A first stage found after its second stage leaves that one as a unit of its own too.
  set seen {}
  set kept {}
  foreach unit [lreverse $units] {
    set flops [dict get $unit flops]
    if {[llength $flops] == 1 && [dict exists $seen [lindex $flops 0]]} {
      continue
    }
    foreach flop $flops {
      dict set seen $flop 1
    }
    lappend kept $unit
  }
  set units $kept

  set pins {}
  foreach chain $chains {
    lassign $chain index in_port out_port
    lappend pins [list $index [bterm_centre [$block findBTerm $in_port]] \
      [bterm_centre [$block findBTerm $out_port]]]
  }
  set orders [chain_orders $units $pins]

  set lockups 0
  set inverters 0
  foreach chain $chains {
    lassign $chain index in_port out_port
    set order [falling_first [dict get $orders $index]]

    # Input buffer at the pin
    set in_bterm [$block findBTerm $in_port]
    lassign [bterm_centre $in_bterm] x y
    set buffer [new_cell $::scan_buffer_master scan_in_buf_$index $x $y]
    [$buffer findITerm A] connect [port_source_net $block $in_port]
    set net [new_net scan_chain_${index}_in]
    [$buffer findITerm Y] connect $net

    set domain ""
    set last ""
    set count 0
    set link 0
    foreach unit $order {
      foreach flop [dict get $unit flops] {
        set inst [$block findInst $flop]
        if {$domain ne "" && $domain ne [dict get $unit domain]} {
          lassign [inst_centre $last] x y
          set latch [new_cell $::scan_lockup_master scan_lockup_${index}_$link $x $y]
          [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
          [$latch findITerm D] connect $net
          set net [new_net scan_chain_${index}_lockup_$link]
          [$latch findITerm Q] connect $net
          incr link
          incr lockups
        }
        [dict get $scan_inputs $flop] connect $net
        set output [$inst findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
          set net [new_net scan_chain_${index}_$count]
          $output connect $net
        }
        set domain [dict get $unit domain]
        set last $inst
        incr count
      }
    }

    lassign [inst_centre $last] x y
    if {$lockup_at_end} {
      set latch [new_cell $::scan_lockup_master scan_lockup_${index}_end $x $y]
      [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
      [$latch findITerm D] connect $net
      set net [new_net scan_chain_${index}_end]
      [$latch findITerm Q] connect $net
      incr lockups
    }
    set out_net [port_sink_net $block $out_port]
    if {$count % 2 == 1} {
      set inverter [new_cell $::scan_inverter_master scan_out_inv_$index $x $y]
      [$inverter findITerm A] connect $net
      [$inverter findITerm Y] connect $out_net
      incr inverters
    } else {
      foreach iterm [$out_net getITerms] {
        $iterm disconnect
        $iterm connect $net
      }
      odb::dbNet_destroy $out_net
    }
    puts "scan chains: chain $index has $count flops"
  }
  puts "scan chains: [llength $chains] chains, $lockups lockup latches, $inverters end inverters"

  # Timing repair took the input buffer off one top chain that starts at a scan multiplexer,
  # which left its port without a buffer, so the input buffers are kept.
  foreach chain $chains {
    set_dont_touch [get_cells scan_in_buf_[lindex $chain 0]]
  }

  build_enable_tree $scan_enable
}
