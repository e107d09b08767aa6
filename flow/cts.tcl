source flow/setup.tcl
source flow/scan.tcl
source flow/spares.tcl
source tools/layout_hooks.tcl
load_stage 4_place
set block [ord::get_db_block]
set clock_net [$block findNet core_clk]

# the SRAM row stands in facing pairs, west macro mirrored, each pair's pins across one channel
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend srams $inst }
}
set row [lmap item [lsort -integer -index 0 [lmap inst $srams { list [[$inst getBBox] xMin] $inst }]] { lindex $item 1 }]
set channels {}
foreach {west east} $row {
  if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0"} { error "cts: SRAMs [$west getName] and [$east getName] do not face" }
  lappend channels [list $west $east [expr {([[$west getBBox] xMax] + [[$east getBBox] xMin]) / 2}]]
}
proc sram_name {inst} { return [lindex [split [$inst getName] .] 0] }

# each SRAM's clock gate leaves the tree with its macro, so that the builder balances registers alone; the gates
# get a branch of their own below
set gates [dict create]
foreach inst $srams {
  set gate [$block findInst [sram_name $inst].u_gate.u_cell]
  if {$gate eq "NULL" || ![string match ICGx* [[$gate getMaster] getName]]} { error "cts: no clock gate before [$inst getName]" }
  dict set gates [sram_name $inst] $gate
  [$gate findITerm CLK] disconnect
}
set spare_flops [spare_flops]
foreach inst $spare_flops { [$inst findITerm CLK] disconnect }

# the chains come apart before the tree, so that it serves no lockup latch of theirs, and are stitched again after
unstitch_chains

# clock wires on M5, which has a third of the stock estimate's resistance; SLVT clock cells take about 15% off
# each stage, and the tree holds few enough of them for the SLVT share
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_SL -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
puts "spares: [hang_spare_flops $spare_flops $clock_net] flops on leaf nets"

# scan chains stitched again in the order of the tree's leaves, so that most hops stay on one clock net and need
# no hold buffers
write_chains [stitch_chains 12 [$block findNet scan_en] leaf] $build_dir/scan_chains.tsv

# SRAM branch: two root buffers at the clock pin, one for the western channels and one for the rest, so that
# neither carries the other's wire; the western root feeds a chain of spine buffers, one at each channel mouth, and
# the other root a trunk buffer short of the middle channel, which feeds the spine buffers of the middle and
# eastern channels side by side; each spine buffer drives the wire up its channel to the clock gate of each macro,
# which stands beside the macro's clock pin at the channel's top and drives the pin's 25 fF over a short stub
proc place_cell {master name x y} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc clock_buffer {master name x y input} {
  set inst [place_cell $master $name $x $y]
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $::block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

set sram_bottom [lindex [lsort -integer [lmap inst $srams { [$inst getBBox] yMin }]] 0]
set spine_y [expr {$sram_bottom - [ord::microns_to_dbu 3.0]}]
set port_y [[[lindex [$clock_net getBTerms] 0] getBBox] yMin]
set root_x [expr {[[$block getCoreArea] xMin] + [ord::microns_to_dbu 1.0]}]
set middle [expr {[llength $channels] / 2}]

set spine [dict create]
proc spine_buffer {index input} {
  set net [clock_buffer BUFx24_ASAP7_75t_SL sram_clock_spine_$index [lindex $::channels $index 2] $::spine_y $input]
  dict set ::spine $index $net
  return $net
}

# the register tree hangs below a feed buffer at the pin, so that the port drives three buffers over a short net
# and the registers stand a stage after the SRAM roots; the tree's root buffer then goes half way along the trunk
# to the tree's first branch, which splits a wire whose delay rises with the square of its length
set register_root [lindex [lmap iterm [$clock_net getITerms] {
  expr {[$iterm isInputSignal] && [string match clkbuf_* [[$iterm getInst] getName]] ? [$iterm getInst] : [continue]}
}] 0]
set register_feed [clock_buffer BUFx12_ASAP7_75t_SL core_clock_register_feed $root_x \
  [expr {$port_y + [ord::microns_to_dbu 6.48]}] $clock_net]
[$register_root findITerm A] disconnect
[$register_root findITerm A] connect $register_feed

set register_trunk [[$register_root findITerm Y] getNet]
set branch [lindex [lmap iterm [$register_trunk getITerms] { expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]} }] 0]
set branch_box [$branch getBBox]
$register_root setLocation [expr {($root_x + [$branch_box xMin]) / 2}] \
  [expr {($port_y + [ord::microns_to_dbu 6.48] + [$branch_box yMin]) / 2}]
$register_feed setNonDefaultRule [$register_trunk getNonDefaultRule]

set root_net [clock_buffer BUFx24_ASAP7_75t_SL sram_clock_root $root_x $port_y $clock_net]
set feed $root_net
for {set index 0} {$index < $middle} {incr index} { set feed [spine_buffer $index $feed] }
set east_root_net [clock_buffer BUFx24_ASAP7_75t_SL sram_clock_root_east $root_x \
  [expr {$port_y + [ord::microns_to_dbu 2.16]}] $clock_net]
set trunk_net [clock_buffer BUFx24_ASAP7_75t_SL sram_clock_trunk \
  [expr {[lindex $channels $middle 2] - [ord::microns_to_dbu 20.0]}] [expr {$spine_y - [ord::microns_to_dbu 3.0]}] $east_root_net]
for {set index $middle} {$index < [llength $channels]} {incr index} { spine_buffer $index $trunk_net }

set pairs {}
set index 0
foreach channel $channels {
  set names {}
  foreach inst [lrange $channel 0 1] {
    set name [sram_name $inst]
    set pin_box [[$inst findITerm clk] getBBox]
    set side [expr {[$inst getOrient] eq "MY" ? [ord::microns_to_dbu 1.0] : -[ord::microns_to_dbu 3.0]}]
    # the kit's largest clock gate outside the excluded DC family, in SLVT
    set gate [dict get $gates $name]
    $gate swapMaster [[ord::get_db] findMaster ICGx5_ASAP7_75t_SL]
    $gate setLocation [expr {int([$pin_box xMin] + $side)}] [expr {int([$pin_box yMin] - [ord::microns_to_dbu 3.0])}]
    $gate setPlacementStatus PLACED
    [$gate findITerm CLK] connect [dict get $spine $index]
    lappend names $name
  }
  lappend pairs $names
  incr index
}
global_connect
detailed_placement

# port budgets follow the tree from here on
set ::clock_tree_built 1
constrain_with {estimate_parasitics -placement}

# each pair of SRAMs is delayed from the spine until the worst hold slack at their inputs at the fast corner, which
# the flops that launch into them set, comes down to the target: their write inputs then need no hold buffers,
# and their address and enable inputs keep the setup time that hold leaves; a pair that the spine reaches after
# that point stops short of its target, and hold repair mends the rest
set sram_hold_target 12.0
set sram_hold_step 14.0

proc input_hold_slack {names} {
  set worst 1e9
  foreach name $names {
    foreach pin [get_pins -of_objects [get_cells $name.u_macro] -filter "direction==input"] {
      if {[string match */clk [get_full_name $pin]]} continue
      set worst [expr {min($worst, [get_property $pin slack_min])}]
    }
  }
  return $worst
}

proc delay_chain {lead} {
  set chain {}
  for {set k 0} {[set inst [$::block findInst "sram_clock_${lead}_delay_$k"]] ne "NULL"} {incr k} { lappend chain $inst }
  return $chain
}

# a chain buffer goes in between the spine and the head of the chain, which is at first the pair's drivers
proc add_delay {names} {
  set lead [lindex $names 0]
  set chain [delay_chain $lead]
  set k [llength $chain]
  if {$k} {
    set loads [list [[lindex $chain end] findITerm A]]
  } else {
    set loads [lmap name $names { [dict get $::gates $name] findITerm CLK }]
  }
  set upper [[lindex $loads 0] getNet]
  lassign [[[lindex $loads 0] getInst] getLocation] x y
  set delay [place_cell BUFx4_ASAP7_75t_L sram_clock_${lead}_delay_$k $x [expr {$y - [ord::microns_to_dbu 0.54]}]]
  [$delay findITerm A] connect $upper
  set between [odb::dbNet_create $::block sram_clock_${lead}_delay_${k}_net]
  $between setSigType CLOCK
  [$delay findITerm Y] connect $between
  foreach load $loads {
    $load disconnect
    $load connect $between
  }
}

for {set round 0} {$round < 8} {incr round} {
  set changed 0
  foreach names $pairs {
    set surplus [expr {[input_hold_slack $names] - $sram_hold_target}]
    for {set k 0} {$k < int($surplus / $sram_hold_step)} {incr k} {
      add_delay $names
      incr changed
    }
  }
  puts "sram clock round $round: $changed delay buffers added"
  if {!$changed} break
  global_connect
  detailed_placement
  estimate_parasitics -placement
}

# a bank that the spine reaches too late for its target gets its write port clocked later instead: the fill
# unit's write data and write address registers of that bank load only that bank's inputs, so the registers that
# launch the bank's worst input get a delay buffer ahead of each of their clock gates, a step at a time, while the
# hold slack at their own inputs keeps a margin; the write data registers take the read port's data, so they stay
# within the port window of 5% of the period around the mean of the registers on port paths, and every delayed
# register within the registers' skew bound of 60 ps at SS, each less a margin
set write_margin 15.0
set window_margin 3.0
set skew_margin 12.0
set write_steps_max 3

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}

proc write_registers {bank kind} {
  set name [dict get {data bank_wdata address bank_waddr} $kind]
  set width [dict get {data 128 address 8} $kind]
  set registers {}
  for {set bit [expr {$bank * $width}]} {$bit < ($bank + 1) * $width} {incr bit} {
    set flop [$::block findInst "u_tcache.u_fill.$name\[$bit\]\$_DFFE_PP_"]
    if {$flop eq "NULL"} { error "cts: no register u_tcache.u_fill.$name\[$bit\]" }
    lappend registers $flop
  }
  return $registers
}

# the clock gates above a group of registers, through the tree's buffers
proc write_gates {bank kind} {
  set gates {}
  foreach flop [write_registers $bank $kind] {
    set driver [net_driver [[$flop findITerm CLK] getNet]]
    while {$driver ne "NULL" && [string match BUFx* [[$driver getMaster] getName]]} {
      set driver [net_driver [[$driver findITerm A] getNet]]
    }
    if {$driver eq "NULL" || ![string match ICGx* [[$driver getMaster] getName]]} {
      error "cts: [$flop getName] is not behind a clock gate"
    }
    if {[lsearch -exact $gates $driver] < 0} { lappend gates $driver }
  }
  return $gates
}

# the registers below the gates, each of them one of the bank's own fill registers
proc gate_sinks {gates bank} {
  set width [dict create bank_wdata 128 bank_waddr 8 buffer_tile 3]
  set sinks {}
  foreach gate $gates {
    set nets [list [[$gate findITerm GCLK] getNet]]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[string match BUFx* [[$inst getMaster] getName]]} {
          lappend nets [[$inst findITerm Y] getNet]
          continue
        }
        if {![regexp {^u_tcache\.u_fill\.(bank_wdata|bank_waddr|buffer_tile)\\?\[(\d+)\\?\]} [$inst getName] -> name bit]
            || $bit / [dict get $width $name] != $bank} {
          error "cts: clock gate [$gate getName] of bank $bank also clocks [$inst getName]"
        }
        lappend sinks $inst
      }
    }
  }
  return $sinks
}

proc worst_hold_slack {registers} {
  set worst 1e9
  foreach flop $registers { set worst [expr {min($worst, [get_property [get_pins [$flop getName]/D] slack_min])}] }
  return $worst
}

proc latest_arrival {registers} {
  set latest 0.0
  foreach flop $registers { set latest [expr {max($latest, [clock_arrival [get_pins [$flop getName]/CLK] ss])}] }
  return $latest
}

# the kind of register that launches a bank's worst input, or none where another register does
proc worst_kind {name} {
  set worst 1e9
  set kind none
  foreach pin [get_pins -of_objects [get_cells $name.u_macro] -filter "direction==input"] {
    if {[string match */clk [get_full_name $pin]]} continue
    set slack [get_property $pin slack_min]
    if {$slack < $worst} {
      set worst $slack
      set start [get_full_name [get_property [lindex [find_timing_paths -path_delay min -to $pin -scene ff] 0] startpoint]]
      set kind [expr {[string match u_tcache.u_fill.bank_wdata* $start] ? "data" :
        ([string match u_tcache.u_fill.bank_waddr* $start] ? "address" : "none")}]
    }
  }
  return $kind
}

proc delay_gate {gate} {
  set load [$gate findITerm CLK]
  set upper [$load getNet]
  lassign [$gate getLocation] x y
  set name write_clock_delay_[incr ::write_delays]
  set delay [place_cell BUFx4_ASAP7_75t_L $name $x $y]
  [$delay findITerm A] connect $upper
  set between [odb::dbNet_create $::block ${name}_net]
  $between setSigType CLOCK
  [$delay findITerm Y] connect $between
  $load disconnect
  $load connect $between
  return $delay
}

proc undo_delay {delay} {
  set upper [[$delay findITerm A] getNet]
  set between [[$delay findITerm Y] getNet]
  foreach iterm [$between getITerms] {
    if {[$iterm getInst] ne $delay} {
      $iterm disconnect
      $iterm connect $upper
    }
  }
  odb::dbInst_destroy $delay
  odb::dbNet_destroy $between
}

# the core_clk registers on port paths, and the mean of their clock arrivals at SS
set port_registers [port_path_registers [get_ports {src_axi_* dst_axi_* gyro_*}] [get_ports {src_axi_* dst_axi_* gyro_*}]]
set port_clock_pins [get_pins -of_objects [get_cells $port_registers] -filter "is_clock && direction == input"]
set port_mean [expr {[tcl::mathop::+ {*}[lmap pin $port_clock_pins { clock_arrival $pin ss }]] / [llength $port_clock_pins]}]
set window [expr {0.05 * 941.0 - $window_margin}]

set register_clock_pins [lmap pin [get_pins -of_objects [all_registers -clock core_clk -edge_triggered -cells] -filter "is_clock"] {
  expr {[string match *.u_macro/* [get_full_name $pin]] ? [continue] : $pin}
}]
set earliest [tcl::mathfunc::min {*}[lmap pin $register_clock_pins { clock_arrival $pin ss }]]
set latest_allowed [expr {min($port_mean + $window, $earliest + 60.0 - $skew_margin)}]
puts [format "write port delay: %d registers on port paths, mean arrival %.1f ps at ss, earliest register %.1f ps, latest allowed %.1f ps" \
  [llength $port_clock_pins] $port_mean $earliest $latest_allowed]

set write_delays 0
set write_steps [dict create]
for {set round 0} {$round < 2 * $write_steps_max} {incr round} {
  set changed 0
  foreach inst $srams {
    set name [sram_name $inst]
    if {![regexp {^u_bank(\d)$} $name -> bank]} continue
    if {[input_hold_slack [list $name]] >= $sram_hold_target} continue
    set kind [worst_kind $name]
    if {$kind eq "none" || [dict exists $write_steps $name $kind,done]} continue
    set steps [expr {[dict exists $write_steps $name $kind] ? [dict get $write_steps $name $kind] : 0}]
    set gates [write_gates $bank $kind]
    set sinks [gate_sinks $gates $bank]
    if {$steps >= $write_steps_max || [worst_hold_slack $sinks] < $write_margin + 14.0} {
      dict set write_steps $name $kind,done 1
      continue
    }
    set delays [lmap gate $gates { delay_gate $gate }]
    estimate_parasitics -placement
    if {$kind eq "data"} {
      # a gate whose registers would leave the window keeps its clock
      set kept 0
      foreach gate $gates delay $delays {
        if {[latest_arrival [gate_sinks [list $gate] $bank]] > $latest_allowed} {
          undo_delay $delay
        } else {
          incr kept
        }
      }
      estimate_parasitics -placement
      if {!$kept} {
        dict set write_steps $name $kind,done 1
        continue
      }
    }
    dict set write_steps $name $kind [incr steps]
    incr changed
  }
  if {!$changed} break
  global_connect
  detailed_placement
  estimate_parasitics -placement
}
set kept [llength [lmap inst [$block getInsts] { expr {[string match write_clock_delay_* [$inst getName]] ? 1 : [continue]} }]]
puts "write port delay: $kept buffers ahead of the write registers' clock gates"

foreach names $pairs {
  foreach name $names {
    set slack [input_hold_slack [list $name]]
    set status [expr {$slack >= $sram_hold_target ? "at target" : [format "short of target by %.1f ps" [expr {$sram_hold_target - $slack}]]}]
    set steps {}
    foreach kind {data address} {
      lappend steps [expr {[dict exists $write_steps $name $kind] ? [dict get $write_steps $name $kind] : 0}]
    }
    set pin [get_pins $name.u_macro/clk]
    puts [format "sram clock %s: %s, %d delay buffers, write data and address %s steps later, input hold slack %.1f ps (target %.1f), clock %.1f ps at ss, %.1f ps at ff" \
      $name $status [llength [delay_chain [lindex $names 0]]] [join $steps " and "] $slack $sram_hold_target \
      [clock_arrival $pin ss] [clock_arrival $pin ff]]
  }
}

# electrical repair with the scan enable free, so that the scan outputs' new wires from the chains' ends are
# buffered too; then setup, then hold, where the kit's hold buffers are free for hold repair alone
constrain_with {estimate_parasitics -placement} 1
repair_design -slew_margin 25
constrain_with {estimate_parasitics -placement}
repair_timing -setup -repair_tns 100
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
unset_dont_use $hold_cells
repair_hold_misses 0
set_dont_use $hold_cells
detailed_placement
check_placement

report_clock_skew
report_clock_latency
report_worst_slack -max
report_worst_slack -min

# shift mode on its own: functional mode holds the scan outputs' gates shut, so only this mode times the chains'
# last flops into scan_out, and a chain that ends on the shorter reg_clk tree misses hold there
set_mode shift
estimate_parasitics -placement
read_sdc constraints/shift.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
unset_dont_use $hold_cells
repair_hold_misses 0
set_dont_use $hold_cells
detailed_placement

# legalization round the tree moves a few control registers by up to 20 um, out of reach of the spare gates placed
# for them; each that is short gets a control cluster, and no later stage moves registers
puts "spares: [top_up_spares]"
detailed_placement
check_placement
report_worst_slack -min
save_stage 5_cts
