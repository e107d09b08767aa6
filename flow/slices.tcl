# bank read register, gathers and filters: each block holds words side by side, with bit j of every word in
# band j; the blocks stack downwards from the keep-out under the bank row, centred on the core
set slice_blocks {
  {bank_read     {(?:^|\.)brr_data\[([0-9]+)\]} 10}
  {column_gather {lane\D*([0-9]+)\D*\.c8_col([01])\[([0-9]+)\]} 10}
  {row_gather    {lane\D*([0-9]+)\D*\.c9_p([01][01])\[([0-9]+)\]} 10}
  {horizontal    {lane\D*([0-9]+)\D*\.c10_h([01])\[([0-9]+)\]} 16}
  {vertical      {lane\D*([0-9]+)\D*\.c11_(sum|carry)\[([0-9]+)\]} 22}
  {output        {lane\D*([0-9]+)\D*\.out_data\[([0-9]+)\]} 10}
}
set slice_width 104.0
set slice_column_pitch 1.62
set slice_band_rows 2
set slice_block_gap 1.08

proc slice_words {pattern width} {
  set words [dict create]
  foreach inst [$::block getInsts] {
    set found [regexp -inline -- $pattern [string map {\\ {}} [$inst getName]]]
    if {![llength $found]} continue
    set index [lindex $found end]
    set key [lrange $found 1 end-1]
    lappend key [expr {$index / $width}]
    dict lappend words $key [list [expr {$index % $width}] $inst]
  }
  return [lmap key [lsort -dictionary [dict keys $words]] { dict get $words $key }]
}

# occupied site spans of each row, from the cells that are already placed
proc row_spans {} {
  set spans [dict create]
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isCore] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
  }
  return $spans
}

proc free_x {spans y x width site} {
  set moved 1
  while {$moved} {
    set moved 0
    if {![dict exists $spans $y]} break
    foreach span [dict get $spans $y] {
      lassign $span left right
      if {$x < $right && $x + $width > $left} {
        set x $right
        set moved 1
      }
    }
  }
  return $x
}

proc place_slices {top centre record} {
  set site [[lindex [$::block getRows] 0] getSpacing]
  set row_height [[[lindex [$::block getRows] 0] getSite] getHeight]
  set core_bottom [[$::block getCoreArea] yMin]
  set orient_at [dict create]
  foreach row [$::block getRows] {
    dict set orient_at [lindex [$row getOrigin] 1] [$row getOrient]
  }
  set spans [row_spans]
  set out [open $record w]
  set placed 0
  set band [expr {$::slice_band_rows * $row_height}]
  set y_top [expr {$core_bottom + (($top - $core_bottom) / $row_height) * $row_height}]
  foreach block $::slice_blocks {
    lassign $block name pattern width
    set words [slice_words $pattern $width]
    if {![llength $words]} { error "slices: no register matches $name ($pattern)" }
    set pitch [expr {min([ord::microns_to_dbu $::slice_column_pitch], [ord::microns_to_dbu $::slice_width] / [llength $words])}]
    set pitch [expr {($pitch / $site) * $site}]
    set left [expr {$centre - [llength $words] * $pitch / 2}]
    set left [expr {($left / $site) * $site}]
    set column 0
    foreach word $words {
      foreach bit_inst $word {
        lassign $bit_inst bit inst
        set y [expr {$y_top - ($bit + 1) * $band}]
        set cell_width [[$inst getMaster] getWidth]
        set x [free_x $spans $y [expr {$left + $column * $pitch}] $cell_width $site]
        $inst setOrient [dict get $orient_at $y]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        dict lappend spans $y [list $x [expr {$x + $cell_width}]]
        puts $out [format "%s\t%.3f\t%.3f" [$inst getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        incr placed
      }
      incr column
    }
    set height 0
    foreach word $words { foreach bit_inst $word { set height [expr {max($height, [lindex $bit_inst 0] + 1)}] } }
    set y_top [expr {$y_top - $height * $band - [ord::microns_to_dbu $::slice_block_gap] / $row_height * $row_height}]
  }
  close $out
  return $placed
}
