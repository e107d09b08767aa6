source flow/setup.tcl
source tools/layout_hooks.tcl
read_db $env(ECO_START)
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]

# every cell of the start stays where it is: only the new cells are placed, and the repairs may not size or
# move the old ones
set start_status {}
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
      [$inst getSourceType]]
  }
}
puts "eco: [dict size $start_status] cells at the start, [llength $fillers] of them fillers"

global_route -start_incremental
remove_fillers

# the new cones, as written by the cone script: each input comes from a new net or from the net of a driver pin
# of the start
source $env(ECO_EDITS)
set eco_prefix $env(ECO_PREFIX)
set touched {}
proc source_net {reference} {
  lassign $reference kind name pin
  if {$kind eq "new"} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $::block $name]
    }
    return $net
  }
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { error "eco: no cell $name in the start database" }
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} { error "eco: $name/$pin drives no net" }
  dict set ::touched [$net getName] $net
  return $net
}

set new_cells {}
foreach cell $eco_cells {
  lassign $cell name master connections
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  foreach {pin reference} $connections {
    if {$reference ne ""} { [$inst findITerm $pin] connect [source_net $reference] }
  }
  lappend new_cells $inst
}

# each changed register input moves to its new cone; the old cone is then swept back from there
set emptied {}
foreach endpoint $eco_endpoints {
  lassign $endpoint name pin reference
  set iterm [[$block findInst $name] findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [source_net $reference]
  lappend emptied [$old getName]
  dict set touched [$old getName] $old
}

proc loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr count }
  }
  return $count
}

set removed {}
while {[llength $emptied] > 0} {
  set net [$block findNet [lindex $emptied 0]]
  set emptied [lrange $emptied 1 end]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [loads $net] > 0} { continue }
  set driver [lindex [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
  if {$driver eq ""} { continue }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock]} { continue }
  set live 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [loads [$iterm getNet]] > 0} { set live 1 }
  }
  if {$live} { continue }
  foreach iterm [$inst getITerms] {
    set input [$iterm getNet]
    if {$input ne "NULL" && [$iterm isInputSignal] && [$input getSigType] eq "SIGNAL"} { lappend emptied [$input getName] }
  }
  set outputs [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]} }]
  lappend removed [list [$inst getName] [$master getName]]
  odb::dbInst_destroy $inst
  foreach output $outputs {
    dict unset touched [$output getName]
    odb::dbNet_destroy $output
  }
}
puts "eco: [llength $new_cells] cells added, [llength $removed] removed without loads"
set handle [open $build_dir/removed.tsv w]
foreach item $removed { puts $handle [join $item "\t"] }
close $handle

# a new cell starts at the mean place of the registers that its output reaches through the new cones, where
# the old cones stood, and the legalizer then moves it to free sites nearby; a cone's sources are fewer and may
# stand far off, so their wires are the long ones
set driver_of {}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { dict set driver_of [[$iterm getNet] getName] $inst }
  }
}
set sinks {}
foreach endpoint $eco_endpoints {
  lassign $endpoint name pin reference
  if {[lindex $reference 0] ne "new"} { continue }
  set place [[$block findInst $name] getLocation]
  set stack [list [lindex $reference 1]]
  set seen {}
  while {[llength $stack] > 0} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {[dict exists $seen $net] || ![dict exists $driver_of $net]} { continue }
    dict set seen $net 1
    set inst [dict get $driver_of $net]
    dict lappend sinks [$inst getName] $place
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend stack [[$iterm getNet] getName] }
    }
  }
}
foreach inst $new_cells {
  if {![dict exists $sinks [$inst getName]]} { error "eco: [$inst getName] reaches no changed register" }
  set places [dict get $sinks [$inst getName]]
  set x 0
  set y 0
  foreach place $places {
    incr x [lindex $place 0]
    incr y [lindex $place 1]
  }
  $inst setLocation [expr {$x / [llength $places]}] [expr {$y / [llength $places]}]
  $inst setPlacementStatus PLACED
}

# the start's nets are held too, but for those that the edits touched, so that the repairs buffer and pad only
# the new logic and the nets that it reads; where new loads break a limit on such a net, its rebuffering may
# put some of the old loads behind the new buffers
proc hold_start_cells {} {
  foreach inst [$::block getInsts] {
    if {[dict exists $::start_status [$inst getName]]} {
      if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
      $inst setDoNotTouch 1
    }
  }
  foreach net [$::block getNets] {
    if {[$net getSigType] eq "SIGNAL" && ![dict exists $::touched [$net getName]] && ![string match $::eco_prefix* [$net getName]]} {
      $net setDoNotTouch 1
    }
  }
}
proc free_start_cells {} {
  foreach inst [$::block getInsts] {
    if {[dict exists $::start_status [$inst getName]]} {
      $inst setPlacementStatus [dict get $::start_status [$inst getName]]
      $inst setDoNotTouch 0
    }
  }
  foreach net [$::block getNets] { $net setDoNotTouch 0 }
}
hold_start_cells
detailed_placement

# the nets whose pins changed are routed again
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
global_route -start_incremental
constrain_with {estimate_parasitics -global_routing} 1
repair_design -slew_margin 25
constrain_with {estimate_parasitics -global_routing}
repair_timing -setup
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
unset_dont_use $hold_cells
repair_hold_misses 0.0
set_dont_use $hold_cells
detailed_placement
proc reroute_new_cells {} {
  foreach inst [$::block getInsts] {
    if {[dict exists $::start_status [$inst getName]]} { continue }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
  }
}
reroute_new_cells
global_route -end_incremental
report_worst_slack -max
report_worst_slack -min

detailed_route -output_drc $build_dir/eco_route_drc.rpt -droute_end_iter 64

# the last misses on extracted wires, as in the routing stage
proc read_extracted {} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::build_dir/7_final.spef
  read_spef -corner ss $::build_dir/7_final.spef
  read_spef -corner ff $::build_dir/7_final.spef
}
constrain_with read_extracted
unset_dont_use $hold_cells
repair_hold_routed 5.0 $platform/rcx_patterns.rules 5
set_dont_use $hold_cells
constrain_with read_extracted
report_worst_slack -max
report_worst_slack -min

# the start's fillers go back where no new cell stands, and new ones fill the rest; cells are one row high, so
# a filler can only meet a new cell of its own row
set new_boxes {}
foreach inst [$block getInsts] {
  if {![dict exists $start_status [$inst getName]]} {
    set box [$inst getBBox]
    dict lappend new_boxes [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set restored 0
foreach filler $fillers {
  lassign $filler name master x y orient source
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setSourceType $source
  $inst setOrient $orient
  $inst setLocation $x $y
  set box [$inst getBBox]
  set overlap 0
  if {[dict exists $new_boxes [$box yMin]]} {
    foreach span [dict get $new_boxes [$box yMin]] {
      if {[lindex $span 0] < [$box xMax] && [lindex $span 1] > [$box xMin]} { set overlap 1 }
    }
  }
  if {$overlap} {
    odb::dbInst_destroy $inst
  } else {
    $inst setPlacementStatus PLACED
    incr restored
  }
}
puts "eco: $restored of [llength $fillers] fillers back in place"
filler_placement -prefix ECO_FILLER_ [concat {*}[lmap cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} { list ${cell}_ASAP7_75t_L ${cell}_ASAP7_75t_SL }]]
free_start_cells
global_connect
check_placement

set handle [open $build_dir/added.tsv w]
foreach inst [$block getInsts] {
  if {![dict exists $start_status [$inst getName]] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
    puts $handle "[$inst getName]\t[[$inst getMaster] getName]"
  }
}
close $handle

write_db $build_dir/7_final.odb
write_def $build_dir/7_final.def
write_verilog $build_dir/7_final.v
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/7_final.spef
write_abstract_lef $build_dir/oleron.lef
