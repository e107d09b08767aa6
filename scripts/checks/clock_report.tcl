# latency of every register clock pin, for each clock at each corner of the flow's setup
source flow/setup.tcl
read_physical_libraries
load_stage $env(CLOCK_STAGE)
set_propagated_clock [all_clocks]

# parasitics: the extracted SPEF where one is given, else the placement estimate
set parasitics "placement estimate"
if {[info exists env(CLOCK_SPEF)] && $env(CLOCK_SPEF) ne ""} {
  foreach {corner spef} $env(CLOCK_SPEF) {
    read_spef -corner $corner $spef
  }
  set parasitics "spef $env(CLOCK_SPEF)"
} else {
  estimate_parasitics -placement
}

set out [open $env(CLOCK_REPORT) w]
puts $out "# stage $env(CLOCK_STAGE)"
puts $out "# parasitics $parasitics"
foreach clock [all_clocks] {
  puts $out "# period [get_name $clock] [get_property $clock period]"
}
puts $out "scene\tclock\tpin\tkind\tearly\tlate"

# report_arrival gives min:max per source edge; the rising edge reaches a pin as r, or as f through an inversion
foreach scene [lmap item [sta::scenes] { $item name }] {
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    foreach cell [all_registers -clock $clock_name -edge_triggered -cells] {
      set kind register
      if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} { set kind macro }
      foreach pin [get_pins -of_objects $cell -filter "is_clock"] {
        sta::redirect_string_begin
        report_arrival -scene $scene $pin
        set text [sta::redirect_string_end]
        set early ---
        set late ---
        foreach line [split $text \n] {
          if {[regexp "^\\($clock_name \\^\\) r (\\S+):(\\S+) f (\\S+):(\\S+)" $line -> rise_early rise_late fall_early fall_late]} {
            if {$rise_late ne "---"} {
              set early $rise_early
              set late $rise_late
            } else {
              set early $fall_early
              set late $fall_late
            }
          }
        }
        puts $out "$scene\t$clock_name\t[get_full_name $pin]\t$kind\t$early\t$late"
      }
    }
  }
}
close $out
puts "clock-report: latency table written"
