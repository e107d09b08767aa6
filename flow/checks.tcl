source flow/setup.tcl
load_stage $env(CHECK_STAGE)
set block [ord::get_db_block]
set failures {}

# every endpoint constrained; the reset synchronisers' first stages are bounded by set_max_delay alone, which
# the timer does not count
with_output_to_variable report { check_setup -verbose -unconstrained_endpoints }
set reset_ends [lmap pin [get_fanout -from [get_ports {core_rst_n reg_rst_n}] -endpoints_only] { get_full_name $pin }]
set open_ends {}
foreach line [split $report \n] {
  set pin [string trim $line]
  if {$pin eq "" || [string match Warning* $pin]} continue
  if {$pin ni $reset_ends} { lappend open_ends $pin }
}
if {[llength $open_ends]} { lappend failures "[llength $open_ends] unconstrained endpoints, such as [lindex $open_ends 0]" }

# SRAMs inside the core, fixed, upright or mirrored, on the grid and apart
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "$name lies outside the core"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { lappend failures "$name is [$inst getPlacementStatus], not fixed" }
  if {[$inst getOrient] ni {R0 MY}} { lappend failures "$name is turned ([$inst getOrient])" }
  if {[$box xMin] % $grid || [$box yMin] % $grid} { lappend failures "$name is off the manufacturing grid" }
  foreach {other left bottom right top} $boxes {
    if {[$box xMin] < $right && [$box xMax] > $left && [$box yMin] < $top && [$box yMax] > $bottom} {
      lappend failures "$name overlaps $other"
    }
  }
  lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# every supply pin on its net, and each net in one piece
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend failures "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      break
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} { lappend failures "$net: $message" }
}

if {[llength $failures]} {
  foreach failure [lrange $failures 0 19] { puts "FAIL $failure" }
  error "stage checks: [llength $failures] failures"
}
puts "stage checks: pass"
