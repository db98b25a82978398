# ------------------------------------------------------------------
# korcula_report.tcl  Final timing of the routed layout
# ------------------------------------------------------------------

set ::clock_tree_built 1
source flow/korcula_setup.tcl
load_stage 10_eco
time_capture_mode_too

# ------------------------------------------------------------------ parasitics
extract_routed $out/10_eco.spef

# ------------------------------------------------------------------ slack
# The functional mode's scenes are slow and fast; the capture mode's
# checks take in the shift paths.
report_design_area
report_scenes final
report_checks -path_delay max -scene slow -group_path_count 5 -format end > $out/final_setup_slow.rpt
report_checks -path_delay min -scene fast -group_path_count 5 -format end > $out/final_hold_fast.rpt
report_checks -path_delay max -scene slow -digits 3 > $out/final_worst_setup.rpt
report_checks -path_delay min -scene fast -digits 3 > $out/final_worst_hold.rpt
report_checks -path_delay min -scene capture_fast -group_path_count 5 -format end > $out/final_capture_hold.rpt

# ------------------------------------------------------------------ clocks
report_clock_latency -scenes slow -digits 3 > $out/final_clock_latency_slow.rpt
report_clock_latency -scenes fast -digits 3 > $out/final_clock_latency_fast.rpt
report_clock_skew -scenes slow -digits 3 > $out/final_skew.rpt
report_clock_skew -scenes fast -hold -digits 3 >> $out/final_skew.rpt

# ------------------------------------------------------------------ other modes
# The memory BIST mode runs on the functional clocks, and the shift mode
# is the capture mode with scan_en held high; both are reported beside.
foreach mode {mbist shift} {
  set_mode $mode
  define_scene ${mode}_slow -mode $mode -liberty [lmap library [get_libs *_slow_*] { get_name $library }]
  define_scene ${mode}_fast -mode $mode -liberty [lmap library [get_libs *_fast_*] { get_name $library }]
  read_sdc -mode $mode constraints/korcula_$mode.sdc
  set_propagated_clock [all_clocks]
}
read_spef $out/10_eco.spef
report_scenes "all modes"

# ------------------------------------------------------------------ cells
# Cells are counted without decap; the open row area is what the other
# cells leave, and decap is given as its share of that.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * double([$box dy]) / $dbu / $dbu}]
}
set cells 0
set cell_area 0.0
set decap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore]} continue
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[string match sg13g2_decap_* [$master getName]]} {
    set decap_area [expr {$decap_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
lassign [spare_reach $block] groups spare_cells farthest farthest_name
puts [format "korcula: %d cells, %.0f um2 (%.1f%% of the rows), decap %.1f%% of the open rows" \
  $cells $cell_area [expr {100 * $cell_area / $row_area}] [expr {100 * $decap_area / ($row_area - $cell_area)}]]
puts [format "korcula: %d spare cells in %d groups (%.2f%% of the cells), farthest cell %s at %.1f um" \
  $spare_cells $groups [expr {100.0 * $spare_cells / $cells}] $farthest_name $farthest]
