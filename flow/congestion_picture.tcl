# Routing congestion of a placed layout with its clock tree, for the outline trials: the global
# router runs again on the DEF with the flow's layers and adjustment, and the picture shows its
# congestion heat map over the cells
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a fakeram_256x128 fakeregfile_64x64} {
  read_lef $lef_dir/$lef.lef
}
read_def $::env(FLOW_DEF)

set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -clock M2-M7
set_routing_layers -signal M2-M7
global_route -allow_congestion -congestion_report_file $::env(FLOW_IMAGE).rpt

save_image -resolution 0.25 -display_option [list "Heat Maps/Routing Congestion" true] \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} -display_option {Misc/Instances/Names false} $::env(FLOW_IMAGE)
