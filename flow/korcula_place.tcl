# ------------------------------------------------------------------
# korcula_place.tcl  Global placement, buffering and legalization
# ------------------------------------------------------------------

source flow/korcula_setup.tcl
load_stage 3_pdn

set_wire_rc -signal -layers {Metal2 Metal3 Metal4 Metal5}
set_wire_rc -clock  -layers {Metal3 Metal4 Metal5}

# ------------------------------------------------------------------ capture channels
# The address and control pins of each capture pair face each other in
# the middle of its channel, where some fifty nets meet. Left to itself,
# the placer packs the collars and read registers into that mouth and
# global routing overflows there, so a soft blockage keeps it for wires.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set mouth_margin [expr {round(10 * $dbu)}]
set capture_macros [lsort -dictionary [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_512x32_c2_bm_bist" ? [$inst getName] : [continue]}
}]]
foreach {west east} $capture_macros {
  set west [$block findInst $west]
  set east [$block findInst $east]
  set low 1e12
  set high -1e12
  foreach macro [list $west $east] {
    foreach iterm [$macro getITerms] {
      if {[$iterm getSigType] ne "SIGNAL" || [regexp {DIN|DOUT|BM} [[$iterm getMTerm] getName]]} continue
      set box [$iterm getBBox]
      set low [expr {min($low, [$box yMin])}]
      set high [expr {max($high, [$box yMax])}]
    }
  }
  set mouth [odb::dbBlockage_create $block [[$west getBBox] xMax] [expr {$low - $mouth_margin}] \
    [[$east getBBox] xMin] [expr {$high + $mouth_margin}]]
  $mouth setSoft 1
}

# ------------------------------------------------------------------ global placement
# The target density leaves the engine region room for the clock tree,
# hold buffers and the scan output muxes.
global_placement -timing_driven -density 0.74 -pad_left 1 -pad_right 1

# ------------------------------------------------------------------ buffering
# scan_en and test_mode are held by case analysis in the functional
# constraints, yet still reach every scan flop and clock mux, so their
# nets are buffered too.
estimate_parasitics -placement
repair_design -case_ports -slew_margin 10 -cap_margin 10

# ------------------------------------------------------------------ legalization
detailed_placement
improve_placement
check_placement

# New buffers join the supply nets by the rules of the grid stage.
global_connect

# ------------------------------------------------------------------ reports
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 5 -format end > $out/4_place_setup.rpt
report_checks -path_delay max -digits 3 > $out/4_place_worst.rpt
check_setup -verbose > $out/4_place_check_setup.rpt

# Unconstrained endpoints as the timer lists them, less the forwarded
# clock's own port and the data pins that a set_max_delay bounds from an
# asynchronous port, which it lists for want of a clock at their start.
set forwarded {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend forwarded [get_full_name $source] }
}
set channel [open $out/4_place_check_setup.rpt]
set report [split [read $channel] \n]
close $channel
set unconstrained {}
set listing 0
foreach line $report {
  if {[regexp {unconstrained endpoint} $line]} { set listing 1; continue }
  if {!$listing || ![regexp {^\s+(\S+)$} $line -> name]} { set listing 0; continue }
  if {$name in $forwarded} continue
  set endpoint [get_pins -quiet $name]
  if {![llength $endpoint]} { set endpoint [get_ports -quiet $name] }
  set bounded 0
  foreach path [find_timing_paths -to $endpoint -path_delay max] {
    if {[get_property $path slack] < 1e30} { set bounded 1 }
  }
  if {!$bounded} { lappend unconstrained $name }
}
set channel [open $out/4_place_unconstrained.txt w]
puts -nonewline $channel [join $unconstrained \n]
close $channel
puts "korcula: [llength $unconstrained] unconstrained endpoints"

# ------------------------------------------------------------------ open row area
# The decap stage sizes decap against the row area that placement leaves
# open, which the spare cells, the clock tree and the repairs then shrink.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set open_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set open_area [expr {$open_area + [$box dx] * double([$box dy]) / $dbu / $dbu}]
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isCore]} {
    set open_area [expr {$open_area - [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  }
}
odb::dbDoubleProperty_create $block korcula_placement_open_um2 $open_area
puts [format "korcula: %.0f um2 of the rows left open by placement" $open_area]

save_stage 4_place
