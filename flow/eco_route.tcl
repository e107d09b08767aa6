# a metal-only change on a routed block: the change table's pin moves on the start DEF, the touched nets routed
# on M2 to M4 in a scratch database that holds every other net fixed; the splice takes their entries back
source flow/setup.tcl
read_physical_libraries
read_def $env(ECO_START)
set block [ord::get_db_block]

# the change table: each pin leaves the net that it had in the start and joins its new one
set touched [dict create]
set moves 0
set handle [open $env(ECO_CHANGE)]
while {[gets $handle line] >= 0} {
  if {[string match "#*" $line] || $line eq ""} continue
  lassign [split $line \t] name master pin before after purpose
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} { error "eco: no $master $name in the start" }
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  set current [expr {$net eq "NULL" ? "-" : [$net getName]}]
  if {$current ne $before} { error "eco: $name/$pin is on $current, not $before" }
  if {$net ne "NULL"} {
    $iterm disconnect
    dict set touched $current 1
  }
  if {$after ne "-"} {
    set target [$block findNet $after]
    if {$target eq "NULL"} {
      if {![string match eco_* $after]} { error "eco: no net $after" }
      set target [odb::dbNet_create $block $after]
    }
    $iterm connect $target
    dict set touched $after 1
  }
  incr moves
}
close $handle
puts "eco: $moves pin moves on [dict size $touched] nets"

# every other net is held as it stands: its wires become fixed shapes, which the router leaves alone and keeps
# clear of, since the router otherwise also moves wires of nets that the change never touched
proc wire_shapes {wire script} {
  set iterator [odb::new_dbWireShapeItr]
  set shape [odb::new_dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    uplevel 1 [list set shape $shape]
    uplevel 1 $script
  }
}

set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special [odb::dbSWire_create $net ROUTED]
    wire_shapes $wire {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $special $via $x $y NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "eco: $held nets held"

# new wires go on M2 to M4 alone: the router keeps a touched net's wires where they still serve, cuts back the
# branches to pins that left it and routes the new ones, and routes anew a touched net that had wires above M4
set_routing_layers -signal M2-M4
global_route
detailed_route -output_drc $build_dir/eco_route_drc.rpt -droute_end_iter 64 -bottom_routing_layer M2 -top_routing_layer M4
write_def $build_dir/eco_routed.def
set handle [open $build_dir/eco_nets.txt w]
puts $handle [join [lsort [dict keys $touched]] \n]
close $handle
