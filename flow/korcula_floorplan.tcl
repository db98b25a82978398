# ------------------------------------------------------------------
# korcula_floorplan.tcl  Die, core, pads, macros and kept corner
# ------------------------------------------------------------------

source flow/korcula_setup.tcl
read_physical_views
read_verilog $::env(KORCULA_NETLIST)
link_design $top
read_sdc $sdc
source $platform/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------ size
# Utilization counts standard cells and macros over the core less the
# kept corner (a square of one fifth of the core side). Flops count at
# the size of their scan twins, which replace them after this stage.
# Release 3.0 starts at 70%; KORCULA_CORE_SIDE sets the core side of a
# trial outline instead.
set utilization 0.70
set kept_share  0.2

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[dict exists $scan_twins $name]} {
    set master [[ord::get_db] findMaster [dict get $scan_twins $name]]
  }
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The pad ring takes 380 um a side (140 um of seal ring and bond pads,
# 180 um of pads, 60 um for the core ring). The core side is rounded up
# to 10 um.
set ring_width 380.0
set free_share [expr {1.0 - $kept_share * $kept_share}]
set core_least [expr {sqrt(($cell_area + $macro_area) / ($utilization * $free_share))}]
set core_side  [expr {10.0 * ceil($core_least / 10.0)}]
if {[info exists ::env(KORCULA_CORE_SIDE)] && $::env(KORCULA_CORE_SIDE) ne ""} {
  set core_side $::env(KORCULA_CORE_SIDE)
}
set die_side   [expr {$core_side + 2 * $ring_width}]
set core_origin $ring_width

puts [format "korcula: cells %.0f um2, macros %.0f um2, core %.2f um, die %.2f um, starting utilization %.2f%%" \
  $cell_area $macro_area $core_side $die_side \
  [expr {100 * ($cell_area + $macro_area) / ($core_side * $core_side * $free_share)}]]

initialize_floorplan -site CoreSite \
  -die_area  [list 0 0 $die_side $die_side] \
  -core_area [list $core_origin $core_origin [expr {$core_origin + $core_side}] [expr {$core_origin + $core_side}]]

# Rows snap to the site grid, so the macros and the kept corner count
# from the core as it was made.
set core_box [$block getCoreArea]
set core_x0 [expr {[$core_box xMin] / double($dbu)}]
set core_y0 [expr {[$core_box yMin] / double($dbu)}]
set core_width  [expr {[$core_box dx] / double($dbu)}]
set core_height [expr {[$core_box dy] / double($dbu)}]
set kept_side [expr {$kept_share * min($core_width, $core_height)}]

# ------------------------------------------------------------------ tracks
# The cells' pins sit on 0.48 um columns and 0.42 um rows; the LEF
# pitches of the vertical and horizontal layers alternate between these.
make_tracks
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
align_tracks

# ------------------------------------------------------------------ pads and macros
source flow/korcula_pads.tcl
source flow/korcula_macros.tcl

# ------------------------------------------------------------------ rows
# Rows stop 10 um from every macro. Slivers under 20 um wide, such as the
# one between the capture band and bank2, are left to the wires.
cut_rows -halo_width_x 10 -halo_width_y 10 -row_min_width 20

# ------------------------------------------------------------------ kept corner
# The corner takes the process monitor and thermal sensor at mask
# assembly: no rows, no cells and no wires on any layer, so that the
# power grid stops at its edge too.
set kept_box [list $core_x0 $core_y0 [expr {$core_x0 + $kept_side}] [expr {$core_y0 + $kept_side}]]
lassign [lmap value $kept_box { expr {round($value * $dbu)} }] kept_x0 kept_y0 kept_x1 kept_y1

# The corner's inner edges go up to the manufacturing grid, since the
# Metal1 rails stop there and the router marks rail ends off the grid.
set grid [[ord::get_db_tech] getManufacturingGrid]
set kept_x1 [expr {$grid * int(ceil(double($kept_x1) / $grid))}]
set kept_y1 [expr {$grid * int(ceil(double($kept_y1) / $grid))}]

foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $kept_y1 || [$box xMin] >= $kept_x1} continue
  set site [$row getSite]
  set site_width [$site getWidth]
  set row_name [$row getName]
  set row_y [$box yMin]
  set row_orient [$row getOrient]
  set row_end [$box xMax]
  odb::dbRow_destroy $row
  set start [expr {$kept_x0 + $site_width * int(ceil(double($kept_x1 - $kept_x0) / $site_width))}]
  set sites [expr {($row_end - $start) / $site_width}]
  if {$sites > 0} {
    odb::dbRow_create $block $row_name $site $start $row_y $row_orient HORIZONTAL $sites $site_width
  }
}

set kept_blockage [odb::dbBlockage_create $block $kept_x0 $kept_y0 $kept_x1 $kept_y1]
$kept_blockage setSoft 0
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $kept_x0 $kept_y0 $kept_x1 $kept_y1
}

# ------------------------------------------------------------------ routing layers
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

report_design_area
save_stage 1_floorplan
