# ------------------------------------------------------------------
# check_utilization.tcl  Starting utilization of the floorplan
# ------------------------------------------------------------------
#
# openroad -exit scripts/check_utilization.tcl, with KORCULA_DEF naming
# the floorplan. Prints PASS or FAIL and exits 1 on a failure.

source flow/korcula_views.tcl
foreach view [physical_views] { read_lef $view }
read_def $::env(KORCULA_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The core side is rounded up to 10 um, which takes up to 1 point off
# the 70% start at this size; one point is allowed.
set start_target 0.70
set start_least  0.69
set kept_share   0.2

# Flops count at the size of the scan flops that replace them.
set scan_twins {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

proc area_um2 {master} {
  global dbu
  expr {[$master getWidth] / double($dbu) * [$master getHeight] / double($dbu)}
}

# ------------------------------------------------------------------ areas
set cell_area  0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area_um2 $master]}]
  } elseif {[$master isCore] && ![regexp {^sg13g2_(fill|decap)_} $name]} {
    if {[dict exists $scan_twins $name]} {
      set master [[ord::get_db] findMaster [dict get $scan_twins $name]]
    }
    set cell_area [expr {$cell_area + [area_um2 $master]}]
    incr cells
  }
}

set core [$block getCoreArea]
set core_width  [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set kept_side [expr {$kept_share * min($core_width, $core_height)}]
set free_area [expr {$core_width * $core_height - $kept_side * $kept_side}]
if {$free_area <= 0.0 || !$cells} {
  puts "FAIL utilization the layout has no core or no cells"
  exit 1
}

set utilization [expr {($cell_area + $macro_area) / $free_area}]
set ok [expr {$utilization >= $start_least && $utilization <= $start_target + 1e-4}]
puts [format "%s utilization %.2f%% (start %.0f%%, least %.0f%%): %d cells %.0f um2, macros %.0f um2, core %.0f x %.0f um less the kept corner %.0f um2" \
  [expr {$ok ? "PASS" : "FAIL"}] [expr {100 * $utilization}] [expr {100 * $start_target}] [expr {100 * $start_least}] \
  $cells $cell_area $macro_area $core_width $core_height $free_area]
if {!$ok} { exit 1 }
