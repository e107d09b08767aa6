# outline, fixed at RTL freeze: synthesis with clock gates gives 23,970.2 um2, of which the SRAMs take 14,045, so
# 9,925.2 um2 of cells; at 52% the core needs (9,925.2 + 14,045) / 0.52 = 46,096 um2; a 1.6:1 die with the 1.35 um
# inset then stands 275.1 x 171.9 um, taken as 637 steps of 0.432 x 0.27 um so that the height is a whole number
# of rows: die 275.184 x 171.99 um, core 272.484 x 169.29 um = 46,129 um2 (51.96%)
set die_width 275.184
set die_height 171.99
set core_margin 1.35
