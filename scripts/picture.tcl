# openroad -exit scripts/picture.tcl, with DEF and PNG in the environment
set platform $env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
read_def $env(DEF)

# supply straps hide the cells, so only the signal layers are drawn
save_image -resolution 0.6 -display_option {Misc/Detailed\ view true} -display_option {Misc/Instances/Names false} -display_option {Nets/Power false} -display_option {Nets/Ground false} $env(PNG)
