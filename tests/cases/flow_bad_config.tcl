set die_width 264.0
set die_height 165.0
set core_margin 1.35
