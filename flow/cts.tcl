source flow/setup.tcl
load_stage 4_place
set block [ord::get_db_block]

# the SRAMs leave the tree for now, so that the builder balances registers alone
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  lappend sram_clocks [list $inst [$pin getNet]]
  $pin disconnect
}

# clock wires on M5, which has a third of the stock estimate's resistance
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable

# each SRAM hangs on the register tree: a buffer under its channel takes the net that feeds the nearest leaf
# buffer (or a higher one), so that the long wire up the channel to the clock pin loads no leaf
set sram_clock_levels 1
proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

# a leaf counts only if tree buffers alone lead from the SRAM's own clock net to it: the gated branches have
# leaf buffers of the same name, and a leaf behind a clock gate would gate the SRAM's clock
proc on_tree {net root} {
  while {$net ne $root} {
    set driver [clock_driver $net]
    if {$driver eq "" || ![string match clkbuf* [$driver getName]]} { return 0 }
    set net [[$driver findITerm A] getNet]
  }
  return 1
}

proc nearest_leaf {x y levels root} {
  set best NULL
  set best_distance 1e18
  foreach inst [$::block getInsts] {
    if {![string match clkbuf_leaf* [$inst getName]]} continue
    lassign [$inst getLocation] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$distance < $best_distance && [on_tree [[$inst findITerm A] getNet] $root]} {
      set best_distance $distance
      set best $inst
    }
  }
  if {$best eq "NULL"} { return NULL }
  set net [[$best findITerm A] getNet]
  for {set level 1} {$level < $levels} {incr level} {
    set driver [clock_driver $net]
    if {$driver eq "" || ![string match clkbuf* [$driver getName]]} break
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

set sram_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
foreach item $sram_clocks {
  lassign $item inst net
  set pin [$inst findITerm clk]
  set box [$pin getBBox]
  set name [lindex [split [$inst getName] .] 0]
  set buffer [odb::dbInst_create $block $sram_buffer "sram_clock_$name"]
  set side [expr {[$inst getOrient] eq "MY" ? [ord::microns_to_dbu 2.5] : -[ord::microns_to_dbu 3.0]}]
  set under [expr {[[$inst getBBox] yMin] - [ord::microns_to_dbu 3.0]}]
  $buffer setLocation [expr {[$box xMin] + $side}] $under
  $buffer setPlacementStatus PLACED
  set leaf [nearest_leaf [$box xMin] $under $sram_clock_levels $net]
  [$buffer findITerm A] connect [expr {$leaf eq "NULL" ? $net : $leaf}]
  set local [odb::dbNet_create $block "sram_clock_${name}_net"]
  $local setSigType CLOCK
  [$buffer findITerm Y] connect $local
  $pin connect $local
}
global_connect
detailed_placement

# port budgets follow the tree from here on
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# each SRAM's clock moves up the tree until it arrives a macro hold time (50 ps in its Liberty view) ahead of the
# registers' mean, so that a write path into the SRAM meets hold with few or no added buffers; a tap buffer beside
# the tree buffer that the SRAM now bypasses drives the long wire to the SRAM's own buffer, so that the higher net
# gains only one short load and the registers' insertion delay stays where the tree put it
set register_pins {}
foreach pin [all_registers -clock core_clk -clock_pins -edge_triggered] {
  if {![string match *u_macro* [get_full_name $pin]]} { lappend register_pins $pin }
}
proc sram_clock_target {pins} {
  set total 0.0
  foreach pin $pins { set total [expr {$total + [get_property $pin arrival_max_rise]}] }
  return [expr {$total / [llength $pins] - 50.0}]
}

set tap_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
for {set round 0} {$round < 10} {incr round} {
  set target [sram_clock_target $register_pins]
  set moved 0
  foreach item $sram_clocks {
    set inst [lindex $item 0]
    set arrival [get_property [get_pins [$inst getName]/clk] arrival_max_rise]
    if {$arrival <= $target} continue
    set name [lindex [split [$inst getName] .] 0]
    set tap [$block findInst "sram_tap_$name"]
    if {$tap eq "NULL"} {
      set input [[$block findInst "sram_clock_$name"] findITerm A]
    } else {
      set input [$tap findITerm A]
    }
    set driver [clock_driver [$input getNet]]
    if {$driver eq "" || ![string match clkbuf* [$driver getName]]} continue
    set upper [[$driver findITerm A] getNet]
    if {$tap eq "NULL"} {
      set tap [odb::dbInst_create $block $tap_buffer "sram_tap_$name"]
      set feed [odb::dbNet_create $block "sram_tap_${name}_net"]
      $feed setSigType CLOCK
      $input disconnect
      $input connect $feed
      [$tap findITerm Y] connect $feed
      set input [$tap findITerm A]
    } else {
      $input disconnect
    }
    $input connect $upper
    $tap setLocation {*}[$driver getLocation]
    $tap setPlacementStatus PLACED
    incr moved
  }
  puts [format "sram clock round %d: target %.1f, %d taps moved up" $round $target $moved]
  if {$moved == 0} break
  estimate_parasitics -placement
}
global_connect
detailed_placement
estimate_parasitics -placement
repair_design
repair_timing -setup -hold -hold_margin 0.010 -repair_tns 100
detailed_placement
check_placement

report_clock_skew
report_clock_latency

foreach item $sram_clocks {
  set pin [get_pins [[lindex $item 0] getName]/clk]
  puts [format "sram clock %s late %.1f early %.1f" [get_full_name $pin] [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}

report_worst_slack -max
report_worst_slack -min

# shift mode on its own: functional mode holds the scan outputs' gates shut, so only this mode times the chains'
# last flops into scan_out, and a chain that ends on the shorter reg_clk tree misses hold there
set_mode shift
read_sdc constraints/shift.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -hold -hold_margin 0.005
detailed_placement
check_placement
report_worst_slack -min
save_stage 5_cts
