proc scan_flops {} {
  set flops {}
  foreach inst [$::block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops $inst }
  }
  return $flops
}

proc master_named {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} { error "scan: no cell $name" }
  return $master
}

proc net_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { return NULL }
  return [$iterm getNet]
}

proc new_net {name} {
  return [odb::dbNet_create $::block $name]
}

# the flop keeps its name, place and nets; only the cell changes to its scan twin
proc swap_scan_flops {scan_enable} {
  set swapped 0
  foreach inst [$::block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|SL)$} $master -> drive vt]} continue
    set name [$inst getName]
    set nets [dict create D [net_of $inst D] CLK [net_of $inst CLK] QN [net_of $inst QN]]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $::block [master_named SDFHx${drive}_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
    }
    [$scan findITerm SE] connect $scan_enable
    $scan setOrient $orient
    $scan setLocation {*}$location
    incr swapped
  }

  # clock gates pass the clock while the scan enable is high
  foreach inst [$::block getInsts] {
    if {![string match ICGx* [[$inst getMaster] getName]]} continue
    set test [$inst findITerm SE]
    if {[$test getNet] ne $scan_enable} {
      $test disconnect
      $test connect $scan_enable
    }
  }
  return $swapped
}

# the flop or port that drives a net, through buffers and inverters
proc net_source {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return {} }
    if {[regexp {^(BUF|INV)x} [[$driver getMaster] getName]]} {
      set net [net_of $driver A]
      continue
    }
    return [list cell [$driver getName]]
  }
  return {}
}

# a synchroniser's first stage takes the raw reset pin or a register of the other clock straight into D
proc first_stages {domain_of} {
  set found {}
  dict for {name domain} $domain_of {
    lassign [net_source [net_of [$::block findInst $name] D]] kind source
    if {$kind eq "port" && $source in {core_rst_n reg_rst_n}} {
      dict set found $name 1
    } elseif {$kind eq "cell" && [dict exists $domain_of $source] && [dict get $domain_of $source] ne $domain} {
      dict set found $name 1
    }
  }
  return $found
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# serpentine order through horizontal bands of the given height
proc serpentine {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [centre $inst] x y
    set row [expr {int($y / $band)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
}

# no segment may end on a synchroniser's first stage: that flop would also feed a latch or a port gate
proc end_clear {segment first} {
  set last [expr {[llength $segment] - 1}]
  for {set i $last} {$i >= 0} {incr i -1} {
    if {![dict exists $first [[lindex $segment $i] getName]]} break
  }
  if {$i < 0} { error "scan: a segment of [llength $segment] holds only synchroniser first stages" }
  if {$i != $last} {
    set keep [lindex $segment $i]
    set segment [lreplace $segment $i $i]
    lappend segment $keep
  }
  return $segment
}

proc connect_scan {from_inst to_inst} {
  set net [net_of $from_inst QN]
  if {$net eq "NULL"} {
    set net [new_net "[$from_inst getName]_scan"]
    [$from_inst findITerm QN] connect $net
  }
  [$to_inst findITerm SI] connect $net
}

# flops grouped by the clock net at their pins, the groups in a serpentine of their centres and each group's flops
# in a serpentine of their own, so that a hop between neighbours stays on one leaf of the tree wherever it can
proc leaf_order {insts band} {
  set groups [dict create]
  foreach inst $insts { dict lappend groups [[net_of $inst CLK] getName] $inst }
  set keyed {}
  dict for {net members} $groups {
    set x 0
    set y 0
    foreach inst $members {
      lassign [centre $inst] cx cy
      incr x $cx
      incr y $cy
    }
    set count [llength $members]
    lappend keyed [list [expr {$y / $count / $band}] [expr {$x / $count}] $members]
  }
  set ordered {}
  foreach item [lsort -integer -index 1 $keyed] {
    lassign $item row x members
    if {$row % 2} { set x [expr {-$x}] }
    lappend ordered [list $row $x $members]
  }
  set flops {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $ordered]] {
    lappend flops {*}[serpentine [lindex $item 2] [ord::microns_to_dbu 1.08]]
  }
  return $flops
}

# take the chains apart, so that they can be stitched again in another order: the scan inputs, the lockup latches
# and the scan-out gates go, and the next stitch puts them back
proc unstitch_chains {} {
  foreach inst [scan_flops] {
    set scan_in [$inst findITerm SI]
    if {[$scan_in getNet] ne "NULL"} { $scan_in disconnect }
  }
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[string match scan_lockup_* $name]} {
      set out [net_of $inst Q]
    } elseif {[regexp {^scan_out_(gate|repeater)_} $name]} {
      set out [net_of $inst Y]
    } elseif {[string match scan_out_buffer_* $name]} {
      set out NULL
    } else {
      continue
    }
    odb::dbInst_destroy $inst
    if {$out ne "NULL"} { odb::dbNet_destroy $out }
  }

  # buffers and inverters that the old chains' wires had, now without loads, go too, each in turn; spare cells
  # have no loads by design and stay
  set pruned 1
  while {$pruned} {
    set pruned 0
    foreach inst [$::block getInsts] {
      if {![regexp {^(BUF|INV)x} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
      set out [net_of $inst Y]
      if {$out eq "NULL" || ([llength [$out getITerms]] == 1 && ![llength [$out getBTerms]])} {
        odb::dbInst_destroy $inst
        if {$out ne "NULL"} { odb::dbNet_destroy $out }
        set pruned 1
      }
    }
  }
}

# chains by location: vertical strips of core_clk flops, west to east, each a serpentine, and the reg_clk flops
# behind a lockup latch at the tails of the westmost chains; with order leaf, each strip follows the clock tree's
# leaves instead
proc stitch_chains {count scan_enable {order location}} {
  set domain_of [dict create]
  foreach clock {core_clk reg_clk} {
    foreach cell [all_registers -clock $clock -edge_triggered -cells] {
      set inst [sta::sta_to_db_inst $cell]
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        dict set domain_of [$inst getName] $clock
      }
    }
  }
  set flops [scan_flops]
  if {[llength $flops] != [dict size $domain_of]} {
    error "scan: [llength $flops] scan flops, but [dict size $domain_of] of them are clocked by core_clk or reg_clk"
  }
  set first [first_stages $domain_of]
  puts "scan: [dict size $first] synchroniser first stages: [dict keys $first]"

  set core {}
  set reg {}
  foreach inst $flops {
    if {[dict get $domain_of [$inst getName]] eq "core_clk"} { lappend core $inst } else { lappend reg $inst }
  }
  set total [llength $flops]
  set sizes {}
  for {set chain 0} {$chain < $count} {incr chain} {
    lappend sizes [expr {$total / $count + ($chain < $total % $count ? 1 : 0)}]
  }

  # the register port lies west, so its flops fill the tails of the westmost chains, at most half of each; a tail
  # is never one flop
  set band [ord::microns_to_dbu 5.4]
  set reg [serpentine $reg $band]
  set tails {}
  set left [llength $reg]
  foreach size $sizes {
    set take [expr {min($left, $size / 2)}]
    if {$left - $take == 1} { incr take -1 }
    lappend tails $take
    incr left -$take
  }
  if {$left} { error "scan: $left reg_clk flops found no chain" }

  set keyed [lmap inst $core { list [lindex [centre $inst] 0] $inst }]
  set core [lmap item [lsort -integer -index 0 $keyed] { lindex $item 1 }]
  if {$order eq "leaf"} { set core [leaf_order $core [ord::microns_to_dbu 1000.0]] }
  set chains {}
  set core_start 0
  set reg_start 0
  foreach size $sizes tail $tails {
    set heads [expr {$size - $tail}]
    set members [lrange $core $core_start [expr {$core_start + $heads - 1}]]
    incr core_start $heads
    if {$order eq "leaf"} {
      set members [leaf_order $members [ord::microns_to_dbu 10.8]]
    } else {
      set members [serpentine $members $band]
    }
    set segments [list [end_clear $members $first]]
    if {$tail} {
      set members [lrange $reg $reg_start [expr {$reg_start + $tail - 1}]]
      incr reg_start $tail
      lappend segments [end_clear $members $first]
    }
    lappend chains $segments
  }

  set and_master [master_named AND2x2_ASAP7_75t_L]
  set latch_master [master_named DLLx1_ASAP7_75t_L]
  set buffer_master [master_named BUFx2_ASAP7_75t_L]
  set repeater_master [master_named BUFx4_ASAP7_75t_L]
  set report {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set segments [lindex $chains $chain]
    set head [lindex $segments 0 0]
    set scan_in [$::block findNet "scan_in\[$chain\]"]
    [$head findITerm SI] connect $scan_in
    set previous ""
    set latches 0
    foreach segment $segments {
      if {$previous ne ""} {
        set latch [odb::dbInst_create $::block $latch_master "scan_lockup_$chain"]
        [$latch findITerm CLK] connect [net_of $previous CLK]
        [$latch findITerm D] connect [net_of $previous QN]
        set out [new_net "scan_lockup_${chain}_q"]
        [$latch findITerm Q] connect $out
        [[lindex $segment 0] findITerm SI] connect $out
        $latch setLocation {*}[$previous getLocation]
        incr latches
        set previous ""
      }
      foreach inst $segment {
        if {$previous ne ""} { connect_scan $previous $inst }
        set previous $inst
      }
    }

    # the port shows the chain only while shifting; the RTL ties it low
    set port_net [$::block findNet "scan_out\[$chain\]"]
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        set tie_net [net_of $driver A]
        odb::dbInst_destroy $driver
        if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
          odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
          odb::dbNet_destroy $tie_net
        }
      }
    }
    set gate [odb::dbInst_create $::block $and_master "scan_out_gate_$chain"]
    [$gate findITerm A] connect [net_of $previous QN]
    [$gate findITerm B] connect $scan_enable
    set gate_net [new_net "scan_out_gate_${chain}_y"]
    [$gate findITerm Y] connect $gate_net
    $gate setLocation {*}[$previous getLocation]

    # repeaters at most 80 um apart carry the chain's end to a port buffer beside the pin, which takes the place of
    # the one that the port buffering gave the tie
    lassign [$previous getLocation] end_x end_y
    set pin_box [[lindex [$port_net getBTerms] 0] getBBox]
    set pin_x [expr {max([$pin_box xMin], [[$::block getCoreArea] xMin])}]
    set pin_y [$pin_box yMin]
    set run [expr {abs($end_x - $pin_x) + abs($end_y - $pin_y)}]
    set repeaters [expr {($run + [ord::microns_to_dbu 80.0] - 1) / [ord::microns_to_dbu 80.0]}]
    set feed $gate_net
    for {set step 0} {$step < $repeaters} {incr step} {
      set along [expr {$run * $step / ($repeaters + 0.0)}]
      set across [expr {abs($end_x - $pin_x)}]
      if {$along <= $across} {
        set x [expr {$end_x + ($pin_x < $end_x ? -1 : 1) * $along}]
        set y $end_y
      } else {
        set x $pin_x
        set y [expr {$end_y + ($pin_y < $end_y ? -1 : 1) * ($along - $across)}]
      }
      set repeater [odb::dbInst_create $::block $repeater_master "scan_out_repeater_${chain}_$step"]
      [$repeater findITerm A] connect $feed
      set feed [new_net "scan_out_repeater_${chain}_${step}_y"]
      [$repeater findITerm Y] connect $feed
      $repeater setLocation [expr {int($x)}] [expr {int($y)}]
    }
    set buffer [odb::dbInst_create $::block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $port_net
    $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
    set length 0
    foreach segment $segments { incr length [llength $segment] }
    lappend report [list $chain $length $latches [[lindex $segments 0 0] getName] [$previous getName]]
  }
  return $report
}

proc write_chains {chains path} {
  set out [open $path w]
  puts $out "chain\tflops\tlockups\tfirst\tlast"
  foreach chain $chains { puts $out [join $chain \t] }
  close $out
}
