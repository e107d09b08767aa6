source flow/setup.tcl
source flow/config.tcl
read_physical_libraries
read_verilog $env(NETLIST)
link_design oleron
load_constraints

# outline
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]

# SRAM row along the north edge
proc sram_macro {wrapper} {
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] && [string first "$wrapper." [$inst getName]] == 0} {
      return $inst
    }
  }
  error "no SRAM macro under $wrapper"
}

set srams {u_rcache0 u_rcache1 u_bank0 u_bank1 u_bank2 u_bank3 u_bank4 u_bank5 u_bank6 u_bank7}
set sram_master [[sram_macro u_rcache0] getMaster]
set sram_width [ord::dbu_to_microns [$sram_master getWidth]]
set sram_height [ord::dbu_to_microns [$sram_master getHeight]]
set pair_count [expr {[llength $srams] / 2}]

# each pair faces its pins across one channel, and neighbouring pairs stand back to back
set channel_width [expr {($core_right - $core_left - [llength $srams] * $sram_width) / $pair_count}]
set channel_width [expr {floor($channel_width / 0.054) * 0.054}]
# snapped down to the M4 pitch so that the row stays inside the core
set sram_bottom [expr {floor(($core_top - $sram_height) / 0.048) * 0.048}]
set x $core_left
foreach {west east} $srams {
  place_macro -macro_name [[sram_macro $west] getName] -location [list $x $sram_bottom] -orientation MY
  set x [expr {$x + $sram_width + $channel_width}]
  # the last macro closes the row at the east edge, and its channel takes the rounding
  if {$east eq [lindex $srams end]} { set x [expr {$core_right - $sram_width}] }
  place_macro -macro_name [[sram_macro $east] getName] -location [list $x $sram_bottom] -orientation R0
  set x [expr {$x + $sram_width}]
}
foreach wrapper $srams {
  [sram_macro $wrapper] setPlacementStatus FIRM
}
puts "floorplan: core [format %.3f [expr {$core_right - $core_left}]] x [format %.3f [expr {$core_top - $core_bottom}]] um, channel $channel_width um"

# rows, taps and the keep-out round the SRAMs
set sram_halo 2.0
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $sram_halo -halo_width_y $sram_halo

# pins
proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} { lappend bits "$name\[$i\]" }
  return $bits
}

proc place_edge {edge layer groups first last gap} {
  set count 0
  foreach group $groups { incr count [llength $group] }
  set step [expr {($last - $first) / ($count + $gap * ([llength $groups] - 1))}]
  set at [expr {$first + $step / 2}]
  foreach group $groups {
    foreach pin $group {
      if {$edge eq "south"} {
        place_pin -pin_name $pin -layer $layer -location [list $at 0] -force_to_die_boundary
      } else {
        place_pin -pin_name $pin -layer $layer -location [list 0 $at] -force_to_die_boundary
      }
      set at [expr {$at + $step}]
    }
    set at [expr {$at + $gap * $step}]
  }
}

# south edge in the NoC adapter's order, data ascending by byte lane
set south_groups [list \
  [list src_axi_arvalid src_axi_arready {*}[bus src_axi_araddr 40]] \
  [list src_axi_rvalid src_axi_rready {*}[bus src_axi_rresp 2] src_axi_rlast {*}[bus src_axi_rdata 128]] \
  [list dst_axi_awvalid dst_axi_awready {*}[bus dst_axi_awaddr 40]] \
  [list dst_axi_wvalid dst_axi_wready dst_axi_wlast {*}[bus dst_axi_wdata 128]] \
  [list dst_axi_bvalid dst_axi_bready {*}[bus dst_axi_bresp 2]]]
place_edge south M5 $south_groups [expr {$core_left + 4}] [expr {$core_right - 4}] 4

# west edge below the SRAM row, from south to north
set west_groups [list \
  [list {*}[bus scan_in 12] scan_en {*}[bus scan_out 12]] \
  [list gyro_valid gyro_ready {*}[bus gyro_data 64]] \
  [list core_rst_n core_clk reg_clk reg_rst_n] \
  [list irq csr_req csr_we csr_ack {*}[bus csr_addr 12] {*}[bus csr_wdata 32] {*}[bus csr_rdata 32]]]
place_edge west M4 $west_groups [expr {$core_bottom + 4}] [expr {$sram_bottom - $sram_halo - 2}] 4

save_stage 2_floorplan
