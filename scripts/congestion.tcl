# openroad -exit scripts/congestion.tcl, with DEF and PNG in the environment
set platform $env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
read_def $env(DEF)

# wiring demand over supply from the placed nets, without the nets themselves
save_image -resolution 0.6 -display_option {Heat\ Maps/Estimated\ Congestion\ (RUDY) true} -display_option {Nets/Signal false} -display_option {Nets/Power false} -display_option {Nets/Ground false} -display_option {Nets/Clock false} $env(PNG)
