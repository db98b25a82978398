# ------------------------------------------------------------------
# korcula_route.tcl  Detailed routing, antennas and routed timing
# ------------------------------------------------------------------

set ::clock_tree_built 1
source flow/korcula_setup.tcl
load_stage 8_groute
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------ global routes
# The guides are made again with the settings of the global route stage.
routing_settings
global_route

# ------------------------------------------------------------------ detailed routing
route_in_detail $out/9_route_drc.rpt

# ------------------------------------------------------------------ antennas
# Diodes go where the routed nets break the ratio, and the router then
# joins them.
check_antennas -report_file $out/9_route_antenna.rpt
if {[llength [repair_antennas sg13g2_antennanp -ratio_margin 10]]} {
  detailed_placement
  global_connect
  route_in_detail $out/9_route_drc.rpt
  check_antennas -report_file $out/9_route_antenna.rpt
}

check_placement
save_stage 9_route

# ------------------------------------------------------------------ routed timing
# Parasitics are extracted with the platform's rules; the database is
# saved first, since extraction drops the router's patches.
extract_routed $out/9_route.spef

report_design_area
report_scenes routed
report_clock_skew -digits 3 > $out/9_route_skew.rpt
report_checks -path_delay max -scene slow -group_path_count 5 -format end > $out/9_route_setup.rpt
report_checks -path_delay min -scene fast -group_path_count 5 -format end > $out/9_route_hold.rpt
report_checks -path_delay max -scene slow -digits 3 > $out/9_route_worst.rpt
report_checks -path_delay min -scene fast -digits 3 > $out/9_route_worst_hold.rpt
