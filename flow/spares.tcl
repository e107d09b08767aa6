# spare kinds and their cells
set spare_cells {
  ao21  AO21x1_ASAP7_75t_L
  ao22  AO22x1_ASAP7_75t_L
  oa21  OA21x2_ASAP7_75t_L
  oa22  OA22x2_ASAP7_75t_L
  nand2 NAND2x1_ASAP7_75t_L
  nor2  NOR2x1_ASAP7_75t_L
  and2  AND2x2_ASAP7_75t_L
  or2   OR2x2_ASAP7_75t_L
  xor2  XOR2x1_ASAP7_75t_L
  inv   INVx1_ASAP7_75t_L
  buf   BUFx2_ASAP7_75t_L
  flop  DFFHQNx1_ASAP7_75t_L
}

# cells of each kind in a cluster: a full cluster holds every kind, the others only gates
set spare_recipes {
  full    {ao21 3 ao22 3 oa21 2 oa22 2 nand2 2 nor2 2 and2 1 or2 1 xor2 1 inv 3 buf 1 flop 1}
  control {ao21 4 ao22 4 oa21 2 oa22 2 nand2 2 nor2 2 and2 2 or2 1 inv 2}
  walk    {ao21 17 ao22 17 oa21 2 oa22 2 nand2 2 nor2 3 and2 3 or2 2 inv 2}
}

# control registers of each unit, by name; datapath arrays (tags, fill data and tile coordinates, sequencer
# increments, writer buffer and addresses, configuration copies) are left out
set spare_walk_marks {^u_tcache\.u_tags\.walk_mark\[}
set spare_groups {
  tags          {^u_tcache\.u_tags\.(valid|pending|used|age|hit_last|look_present|look_want|look_start|walk_bank|mark_write|found_(valid|set|way)|write_(valid|set|way)|fill_touch(_set|_way)?)(\[|\$)}
  fill          {^u_tcache\.u_fill\.(state|(accept|prepare|return|done)_ptr|entry_(plane|slot)|done_(valid|slot)|tile_(fold|plane)|multiply_step|send_(valid|burst|fold|half|sum_ready)|address_(valid|half)|outstanding|beat|buffer_(valid|tile)|ready|ev_rd_err)(\[|\$)}
  prefetch      {^u_tcache\.u_prefetch\.(state|plane|corner|col_count|row_count|walk_(col|row|tc|tr))(\[|\$)}
  sequencer     {^u_seq\.(la_(state|bx|by|plane)|settle|frame_start|core_busy|ev_done|pf_(valid|plane)|block_rows_done|diff_column_q|finish_y|next_(full|taken|plane|last)|issue_(active|done|last|plane|s0)|c[1-3]_(valid|plane|first)|g_(valid|plane|first|s0))(\[|\$)}
  writer        {^u_writer\.(active|aw_(credit|lead|done|j|bx|by|plane)|count|(read|write)_ptr|(in|out)_beat|outstanding|awvalid_q|wvalid_q|wr_full|dst_axi_wlast|ev_wr_err|g_pack\.(fill|in_bx|in_s0|in_plane))(\[|\$)}
  register_port {^u_regs\.(ack|busy_out|busy_prev|cmd_(ack_core|orient_bit|orient_reset|req|start|start_bit)|core_in_reset|core_reset_seen|ctrl_wait|ev_(ack|data|pending|req)|irq|irq_en|reset_hold|status|u_[a-z_]+_sync\.[a-z_]+)(\[|\$)}
}

# every control register must see 42 spare gates within 30 um, a full and a control cluster's worth; gates are
# counted within 29 um, since legalization still moves the registers
set spare_group_gates 42
set spare_group_reach 29.0
set spare_group_radius 25.0

# grid cells of at most 35 x 42.5 um keep every point within 27.6 um of a cell's centre, which leaves 2.4 um
# for the spread of a cluster about its centre
set spare_pitch_x 35.0
set spare_pitch_y 42.5
set spare_window 4.32

# sites taken by cells that the legalizer will not move: taps, slices and spares already placed
proc fixed_spans {} {
  set spans [dict create]
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isCore] || [$inst getPlacementStatus] ni {FIRM FIXED LOCKED}} continue
    set box [$inst getBBox]
    dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
  }
  return $spans
}

# each cell on the first free site in a window of rows round the cluster's place, nearest rows first, with a
# gap of its own width after it, so that the legalizer moves few neighbours and a change can reach its pins; a
# window that runs past the end of a row slides back into it, since the taps at a channel's edge would leave it
# no room and the cells would go to the rows below the SRAMs
proc place_cluster {insts x y} {
  set half [expr {[ord::microns_to_dbu $::spare_window] / 2}]
  set site [[lindex [$::block getRows] 0] getSpacing]
  set keyed {}
  foreach row [$::block getRows] {
    set box [$row getBBox]
    set left [expr {max([$box xMin], min($x - $half, [$box xMax] - 2 * $half))}]
    set right [expr {min([$box xMax], $left + 2 * $half)}]
    if {$right - $left < 4 * $site} continue
    set shift [expr {abs($left - ($x - $half))}]
    lappend keyed [list [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y) + $shift}] $row $left $right]
  }
  set pending $insts
  foreach item [lsort -integer -index 0 $keyed] {
    lassign $item distance row left right
    set row_y [[$row getBBox] yMin]
    set origin [lindex [$row getOrigin] 0]
    set cursor [expr {$origin + (($left - $origin + $site - 1) / $site) * $site}]
    while {[llength $pending]} {
      set inst [lindex $pending 0]
      set width [[$inst getMaster] getWidth]
      set moved 1
      while {$moved} {
        set moved 0
        if {![dict exists $::spare_spans $row_y]} break
        foreach span [dict get $::spare_spans $row_y] {
          lassign $span from to
          if {$cursor < $to && $cursor + $width > $from} {
            set cursor [expr {$origin + (($to - $origin + $site - 1) / $site) * $site}]
            set moved 1
          }
        }
      }
      if {$cursor + $width > $right} break
      $inst setOrient [$row getOrient]
      $inst setLocation $cursor $row_y
      $inst setPlacementStatus FIRM
      dict lappend ::spare_spans $row_y [list $cursor [expr {$cursor + $width}]]
      set cursor [expr {$cursor + 2 * $width}]
      set pending [lrange $pending 1 end]
    }
    if {![llength $pending]} return
  }
  error "spares: no room for [llength $pending] cells near ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y]) um"
}

# one cluster: its tie cells, then the recipe's cells with every input tied and every output open; inverters and
# buffers take the high tie, so that each level is on hand in every cluster
proc spare_cluster {name recipe x y} {
  set db [ord::get_db]
  set prefix spare_$name
  set ties {}
  set insts {}
  foreach {kind master pin level} {tiehi TIEHIx1_ASAP7_75t_L H high tielo TIELOx1_ASAP7_75t_L L low} {
    set inst [odb::dbInst_create $::block [$db findMaster $master] ${prefix}_$kind]
    set net [odb::dbNet_create $::block ${prefix}_$level]
    [$inst findITerm $pin] connect $net
    dict set ties $level $net
    lappend insts $inst
    lappend ::spare_gates [$inst getName]
    lappend ::spare_nets [$net getName]
  }
  foreach {kind count} $recipe {
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $::block [$db findMaster [dict get $::spare_cells $kind]] ${prefix}_${kind}_$index]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          $iterm connect $::spare_clock
        } elseif {$kind in {inv buf}} {
          $iterm connect [dict get $ties high]
        } else {
          $iterm connect [dict get $ties low]
        }
      }
      if {$kind ne "flop"} { lappend ::spare_gates [$inst getName] }
      lappend insts $inst
    }
  }
  place_cluster $insts $x $y
  foreach inst $insts {
    if {[regexp {_(tiehi|tielo|flop_\d+)$} [$inst getName]]} continue
    set box [$inst getBBox]
    lappend ::spare_points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [llength $insts]
}

# centres of the registers whose names match an expression
proc registers {expression} {
  set points {}
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} continue
    if {![regexp $expression [string map {\\ {}} [$inst getName]]]} continue
    set box [$inst getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  if {![llength $points]} { error "spares: no register matches $expression" }
  return $points
}

proc median {values} {
  return [lindex [lsort -integer $values] [expr {[llength $values] / 2}]]
}

# points of a list within a reach of a point
proc count_near {point points reach} {
  lassign $point x y
  set count 0
  foreach other $points {
    lassign $other other_x other_y
    if {($other_x - $x) ** 2 + ($other_y - $y) ** 2 <= $reach ** 2} { incr count }
  }
  return $count
}

# full clusters on a grid over the rows below the SRAM row and along each SRAM channel, and gate clusters by the
# control registers; spare flops start on the core clock's root net, and the clock tree stage moves them to
# a leaf
proc insert_spares {} {
  set ::spare_spans [fixed_spans]
  set ::spare_gates {}
  set ::spare_nets {}
  set ::spare_points {}
  set ::spare_clock [[$::block findBTerm core_clk] getNet]
  set recipes $::spare_recipes
  set core [$::block getCoreArea]
  set cells 0
  set clusters 0

  set srams {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend srams [list [[$inst getBBox] xMin] $inst] }
  }
  set srams [lmap item [lsort -integer -index 0 $srams] { lindex $item 1 }]
  set sram_bottom [lindex [lsort -integer [lmap inst $srams { [$inst getBBox] yMin }]] 0]
  set grid_top [$core yMin]
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {[$box xMin] == [$core xMin] && [$box xMax] == [$core xMax]} { set grid_top [expr {max($grid_top, [$box yMax])}] }
  }

  set width [expr {[$core xMax] - [$core xMin]}]
  set height [expr {$grid_top - [$core yMin]}]
  set columns [expr {int(ceil($width / double([ord::microns_to_dbu $::spare_pitch_x])))}]
  set rows [expr {int(ceil($height / double([ord::microns_to_dbu $::spare_pitch_y])))}]
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set x [expr {[$core xMin] + ($column * 2 + 1) * $width / ($columns * 2)}]
      set y [expr {[$core yMin] + ($row * 2 + 1) * $height / ($rows * 2)}]
      incr cells [spare_cluster grid_${column}_$row [dict get $recipes full] $x $y]
      incr clusters
    }
  }

  set channel 0
  foreach west [lrange $srams 0 end-1] east [lrange $srams 1 end] {
    set left [[$west getBBox] xMax]
    set right [[$east getBBox] xMin]
    if {$right - $left < [ord::microns_to_dbu 4.0]} continue
    set height [expr {[$core yMax] - $sram_bottom}]
    set parts [expr {int(ceil($height / double([ord::microns_to_dbu $::spare_pitch_y])))}]
    for {set part 0} {$part < $parts} {incr part} {
      set y [expr {$sram_bottom + ($part * 2 + 1) * $height / ($parts * 2)}]
      incr cells [spare_cluster channel_${channel}_$part [dict get $recipes full] [expr {($left + $right) / 2}] $y]
      incr clusters
    }
    incr channel
  }

  # the walk mark clusters stand on a circle of 8 um round the marks' median
  set marks [registers $::spare_walk_marks]
  set x [median [lmap point $marks { lindex $point 0 }]]
  set y [median [lmap point $marks { lindex $point 1 }]]
  set radius [ord::microns_to_dbu 8.0]
  for {set index 0} {$index < 4} {incr index} {
    set angle [expr {2 * acos(-1) * ($index + 0.5) / 4}]
    set cluster_x [expr {int($x + $radius * cos($angle))}]
    set cluster_y [expr {int($y + $radius * sin($angle))}]
    incr cells [spare_cluster walk_mark_$index [dict get $recipes walk] $cluster_x $cluster_y]
    incr clusters
  }

  lassign [control_clusters] added_cells added_clusters
  incr cells $added_cells
  incr clusters $added_clusters

  # every repair leaves the gates, tie cells and tie nets alone; the flops stay free, since the clock tree stage
  # connects their clock pins
  set_dont_touch [get_cells $::spare_gates]
  set_dont_touch [get_nets $::spare_nets]
  global_connect
  return "$cells cells in $clusters clusters"
}

# control clusters, group by group, each at the median of the short registers within 25 um of the one with the
# most such neighbours, until no register of the group is short; a group in several places gets one at each
proc control_clusters {} {
  set cells 0
  set clusters 0
  set reach [ord::microns_to_dbu $::spare_group_reach]
  set radius [ord::microns_to_dbu $::spare_group_radius]
  foreach {group expression} $::spare_groups {
    set points [registers $expression]
    set index 0
    while {[$::block findInst spare_${group}_${index}_tiehi] ne "NULL"} { incr index }
    for {set added 0} {1} {incr added} {
      set short [lmap point $points {
        expr {[count_near $point $::spare_points $reach] < $::spare_group_gates ? $point : [continue]}
      }]
      if {![llength $short]} break
      if {$added == 8} { error "spares: [llength $short] registers of $group see fewer than $::spare_group_gates gates" }
      set part {}
      foreach point $short {
        set near [lmap other $short { expr {[count_near $other [list $point] $radius] ? $other : [continue]} }]
        if {[llength $near] > [llength $part]} { set part $near }
      }
      set x [median [lmap point $part { lindex $point 0 }]]
      set y [median [lmap point $part { lindex $point 1 }]]
      puts "spares: ${group}_$index at ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y]) um for [llength $part] registers"
      incr cells [spare_cluster ${group}_$index [dict get $::spare_recipes control] $x $y]
      incr clusters
      incr index
    }
  }
  return [list $cells $clusters]
}

# the spare state of a placed block, for a later stage that adds control clusters
proc spare_state {} {
  set ::spare_spans [fixed_spans]
  set ::spare_gates {}
  set ::spare_nets {}
  set ::spare_points {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name] || [regexp {_flop_\d+$} $name]} continue
    lappend ::spare_gates $name
    if {[regexp {_(tiehi|tielo)$} $name]} continue
    set box [$inst getBBox]
    lappend ::spare_points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  foreach net [$::block getNets] {
    if {[regexp {^spare_.*_(high|low)$} [$net getName]]} { lappend ::spare_nets [$net getName] }
  }
}

# control registers that a later legalization moved out of reach of their spare gates get clusters of their own
proc top_up_spares {} {
  spare_state
  lassign [control_clusters] cells clusters
  set_dont_touch [get_cells $::spare_gates]
  set_dont_touch [get_nets $::spare_nets]
  global_connect
  return "$cells cells in $clusters clusters added"
}

# spare flops leave the clock while the tree is built and then join the leaf net of their nearest register that no
# clock gate stops: as sinks of the tree builder's own they drew leaf buffers of their own and moved its root buffer
# away from the clock pin, which delayed the SRAM branch behind the same pin
proc spare_flops {} {
  return [lmap inst [$::block getInsts] { expr {[string match spare_*_flop_* [$inst getName]] ? $inst : [continue]} }]
}

proc ungated {net root} {
  while {$net ne $root} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match BUFx* [[$driver getMaster] getName]]} { return 0 }
    set net [[$driver findITerm A] getNet]
  }
  return 1
}

proc hang_spare_flops {flops root} {
  set leaves {}
  set ungated [dict create]
  foreach inst [$::block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} continue
    if {![dict exists $ungated [$net getName]]} { dict set ungated [$net getName] [ungated $net $root] }
    if {[dict get $ungated [$net getName]]} { lappend leaves [list {*}[$inst getLocation] $net] }
  }
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set nearest ""
    foreach leaf $leaves {
      lassign $leaf leaf_x leaf_y net
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
        set best $net
      }
    }
    if {$nearest eq ""} { error "spares: no ungated leaf for [$flop getName]" }
    [$flop findITerm CLK] connect $best
  }
  return [llength $flops]
}
