# ------------------------------------------------------------------
# korcula_eco.tcl  Timing ECO on the routed layout
# ------------------------------------------------------------------

set ::clock_tree_built 1
source flow/korcula_setup.tcl
load_stage 9_route
time_capture_mode_too
routing_settings

# ------------------------------------------------------------------ routed timing
extract_routed $out/10_eco_before.spef
report_scenes "before the ECO"

# ------------------------------------------------------------------ repair
# Only ends under 0.1 ns of setup slack or failing hold are touched, in
# both modes. The changed cells are legalized into the room that the
# decap left, and only their nets are routed again: the global routes of
# the touched nets are remade, their old wires are dropped, and the
# router joins the rest. It starts from the routed wires, so it also
# takes up any markers that the route stage left.
global_route -start_incremental
repair_timing -setup -setup_margin 0.1
repair_timing -hold -hold_margin 0.02
detailed_placement
check_placement
global_connect
global_route -end_incremental
route_in_detail $out/10_eco_drc.rpt

# Antennas that the new wires break get diodes, which the router joins.
if {[llength [repair_antennas sg13g2_antennanp -ratio_margin 10]]} {
  detailed_placement
  global_connect
  route_in_detail $out/10_eco_drc.rpt
}
check_antennas -report_file $out/10_eco_antenna.rpt
check_placement

save_stage 10_eco
