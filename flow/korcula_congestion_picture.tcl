# ------------------------------------------------------------------
# korcula_congestion_picture.tcl  Global-route congestion map
# ------------------------------------------------------------------
#
# Run in openroad -gui with KORCULA_DEF naming the placed stage, KORCULA_PNG
# the picture, and Qt offscreen. The open tool's global router routes the
# stage again with the flow's layers and adjustments, and the picture
# shows its use of each routing cell over the cells and macros.

source flow/korcula_views.tcl
foreach view [physical_views] { read_lef $view }
read_def $::env(KORCULA_DEF)
source flow/korcula_setup.tcl

routing_settings
global_route -allow_congestion -verbose

set options {}
foreach layer {Via1 Via2 Via3 Via4 TopVia1 TopVia2 Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
  lappend options [list Layers/$layer false]
}
foreach detail {Pins Names Blockages} { lappend options [list Misc/Instances/$detail false] }
lappend options [list "Heat Maps/Routing Congestion" true]
save_image -width 1000 {*}[concat {*}[lmap option $options { list -display_option $option }]] $::env(KORCULA_PNG)
