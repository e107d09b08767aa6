# outline, fixed at RTL freeze: the first full synthesis gave 11,206 um2 of cells, and with the SRAMs' 14,045 um2
# at 52% the core needs 48,560 um2; a 1.6:1 die of 282.24 x 176.4 um with the 1.35 um inset gives 48,531 um2
set die_width 282.24
set die_height 176.4
set core_margin 1.35
