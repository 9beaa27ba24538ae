set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(DEF)
source $platform/openRoad/make_tracks.tcl

# global route of a placed floorplan
# Judged before the clock tree: overflow by layer, and the congestion map as a picture.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
global_route -allow_congestion -congestion_report_file $::env(OUT_DIR)/congestion.rpt -verbose

write_guides $::env(OUT_DIR)/route.guide

save_image -resolution 0.4 \
  -display_option {{Instances/Physical/Fill cell} false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(OUT_DIR)/placement.png

# the band between the tiers, for the track count of the nets that cross it
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]}}]
set west [tcl::mathfunc::min {*}[lmap box $macros {$box xMin}]]
set low [tcl::mathfunc::max {*}[lmap box $macros {expr {[$box yMax] < [$core yCenter] ? [$box yMax] : [continue]}}]]
set high [tcl::mathfunc::min {*}[lmap box $macros {expr {[$box yMin] > [$core yCenter] ? [$box yMin] : [continue]}}]]
set file [open $::env(OUT_DIR)/band.txt w]
puts $file [lmap value [list $west $low [$core xMax] $high] {ord::dbu_to_microns $value}]
close $file
