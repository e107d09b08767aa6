set corner $env(VIEW_CORNER)
set ports $env(VIEW_PORTS)
set platform $env(FLOW_HOME)/platforms/asap7

# the block from its layout and parasitics, or the model in a wrapper
if {$env(VIEW_SOURCE) eq "block"} {
  set process [string toupper $corner]
  foreach vt {LVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  }
  read_liberty $platform/lib/NLDM/fakeram_256x128.lib
  read_db $env(VIEW_DATABASE)

  # port delays from the clock edge at the port, as the model's arcs count them
  source tools/timing_hooks.tcl
  time_inputs_apart
  set ::views_without_driver 1
  set ::clock_tree_built 0
  read_sdc constraints/func.sdc
  set_propagated_clock [all_clocks]
  read_spef $env(VIEW_SPEF)
} else {
  read_liberty $env(VIEW_LIBERTY)
  read_verilog $env(VIEW_WRAPPER)
  link_design view_wrapper

  # the chip's side: the block's clocks and loads, and the chip's own 5% derate, which reaches the model's arcs
  create_clock -name core_clk -period 941 [get_ports core_clk]
  create_clock -name reg_clk -period 5000 [get_ports reg_clk]
  set_clock_groups -asynchronous -group core_clk -group reg_clk
  set_clock_uncertainty -setup 28 [get_clocks core_clk]
  set_clock_uncertainty -setup 150 [get_clocks reg_clk]
  set_clock_uncertainty -hold 8 [all_clocks]
  set_propagated_clock [all_clocks]
  set_case_analysis 0 [get_ports scan_en]
  foreach {clock pattern} {core_clk {src_axi_* dst_axi_* gyro_*} reg_clk {csr_* irq}} {
    foreach port [get_ports -quiet $pattern] {
      if {[get_property $port direction] eq "input"} {
        set_input_delay 0 -clock $clock $port
      } else {
        set_output_delay 0 -clock $clock $port
      }
    }
  }
  set_load 2 [all_outputs]
  set_timing_derate -early 0.95 -cell_delay -net_delay
  set_timing_derate -late 1.05 -cell_delay -net_delay
}

# required times at inputs and arrival times at outputs, from the clock edge at the port
set out [open $env(VIEW_OUT) w]
foreach port $ports {
  set object [get_ports $port]
  foreach delay {max min} {
    if {[get_property $object direction] eq "input"} {
      set path [find_timing_paths -from $object -path_delay $delay]
      if {$path eq ""} {
        puts $out [format "%s\t%s\tnone" $port [expr {$delay eq "max" ? "setup_required" : "hold_required"}]]
        continue
      }
      set first [lindex [get_property $path points] 0]
      set slack [get_property $path slack]
      set arrival [get_property $first arrival]
      set required [expr {$delay eq "max" ? $arrival + $slack : $arrival - $slack}]
      puts $out [format "%s\t%s\t%.2f" $port [expr {$delay eq "max" ? "setup_required" : "hold_required"}] $required]
    } else {
      set path [find_timing_paths -to $object -path_delay $delay]
      if {$path eq ""} {
        puts $out [format "%s\t%s\tnone" $port "output_$delay"]
        continue
      }
      set last [lindex [get_property $path points] end]
      puts $out [format "%s\t%s\t%.2f" $port "output_$delay" [get_property $last arrival]]
    }
  }
}
close $out
puts "view timing: [llength $ports] ports measured"
puts "view timing: done"
