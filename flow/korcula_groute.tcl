# ------------------------------------------------------------------
# korcula_groute.tcl  SRAM diodes, decap and global routing
# ------------------------------------------------------------------

set ::clock_tree_built 1
source flow/korcula_setup.tcl
load_stage 7_cts

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set_wire_rc -signal -layers {Metal2 Metal3 Metal4 Metal5}
set_wire_rc -clock  -layers {Metal3 Metal4 Metal5}
time_capture_mode_too

# ------------------------------------------------------------------ SRAM antennas
# The SRAMs' LEF states no antenna areas, so the router cannot see what a
# net into or out of a macro gathers. Each net into an SRAM input gets a
# diode at the pin, and each gate that an SRAM drives gets one beside it,
# unless a tie cell drives the pin. They are kept from the repairs.
set db [ord::get_db]
set diode_master [$db findMaster sg13g2_antennanp]
set diodes {}
proc add_diode {block master net x y} {
  global diodes
  set diode [odb::dbInst_create $block $master "sram_diode_[llength $diodes]"]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  lappend diodes [$diode getName]
}

proc driven_by_tie {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} { return 1 }
  }
  return 0
}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} continue
    if {[$iterm isInputSignal]} {
      if {[driven_by_tie $net]} continue
      set box [$iterm getBBox]
      add_diode $block $diode_master $net [$box xMin] [$box yMin]
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {![$load isInputSignal] || [$load getInst] eq $inst} continue
        set box [[$load getInst] getBBox]
        add_diode $block $diode_master $net [$box xMin] [$box yMin]
      }
    }
  }
}
global_connect
detailed_placement
check_placement
set_dont_touch [get_cells sram_diode_*]
puts "korcula: [llength $diodes] diodes at SRAM pins and at the gates that SRAMs drive"

# ------------------------------------------------------------------ decap
# The share is of the row area that placement left open, as the placement
# stage recorded it. Decap cells first fill every gap that they fit, then
# evenly spread ones are taken out again, down to that share, so that the
# rest of the open area stays free for the ECO and for the fill cells
# after routing.
set decap_share 0.62

set placement_open [odb::dbDoubleProperty_find $block korcula_placement_open_um2]
if {$placement_open eq "NULL"} { error "the database has no open row area from placement" }
set placement_open [$placement_open getValue]
set decap_goal [expr {$decap_share * $placement_open * $dbu * $dbu}]

proc area_of {inst} {
  set master [$inst getMaster]
  expr {[$master getWidth] * double([$master getHeight])}
}

# The filler placer must close every gap, so gaps under four sites take
# fill cells, which go again at once: plain fill comes after routing.
filler_placement -prefix DECAP_ {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
set decaps {}
set decap_area 0.0
foreach inst [$block getInsts] {
  if {![string match DECAP_* [$inst getName]]} continue
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
  } else {
    lappend decaps $inst
    set decap_area [expr {$decap_area + [area_of $inst]}]
  }
}
set filled_area $decap_area
if {$filled_area < $decap_goal} {
  error [format "decap fits in %.0f um2 only, below %.0f%% of the %.0f um2 that placement left open" \
    [expr {$filled_area / $dbu / $dbu}] [expr {100 * $decap_share}] $placement_open]
}

set decaps [lsort -command {apply {{a b} {
  set box_a [$a getBBox]
  set box_b [$b getBBox]
  expr {[$box_a yMin] != [$box_b yMin] ? [$box_a yMin] - [$box_b yMin] : [$box_a xMin] - [$box_b xMin]}
}}} $decaps]
set removal [expr {1.0 - $decap_goal / $filled_area}]
set index 0
foreach inst $decaps {
  if {int(($index + 1) * $removal) > int($index * $removal)} {
    set decap_area [expr {$decap_area - [area_of $inst]}]
    odb::dbInst_destroy $inst
  }
  incr index
}
global_connect

puts [format "korcula: decap %.0f um2, %.1f%% of the %.0f um2 that placement left open (%.1f%% before thinning)" \
  [expr {$decap_area / $dbu / $dbu}] [expr {100.0 * $decap_area / $dbu / $dbu / $placement_open}] $placement_open \
  [expr {100.0 * $filled_area / $dbu / $dbu / $placement_open}]]

# ------------------------------------------------------------------ global routing
routing_settings
global_route -congestion_report_file $out/8_groute_congestion.rpt -verbose

# ------------------------------------------------------------------ timing at global route
estimate_parasitics -global_routing
report_scenes "global route"

# Repair only what the routes put out of reach, then route the changed
# nets again.
global_route -start_incremental
repair_timing -setup -setup_margin 0.02
repair_timing -hold -hold_margin [dict get $hold_targets hold_margin_ns] {*}[tool_options repair_timing_hold]
detailed_placement
check_placement
global_connect
global_route -end_incremental

# ------------------------------------------------------------------ reports
estimate_parasitics -global_routing
report_design_area
report_scenes "after repair"
report_clock_skew -scenes slow -digits 3 > $out/8_groute_skew.rpt
report_checks -path_delay max -scene slow -group_path_count 5 -format end > $out/8_groute_setup.rpt
report_checks -path_delay min -scene fast -group_path_count 5 -format end > $out/8_groute_hold.rpt
report_checks -path_delay min -scene capture_fast -group_path_count 5 -format end > $out/8_groute_capture_hold.rpt
report_checks -path_delay max -scene slow -digits 3 > $out/8_groute_worst.rpt

save_stage 8_groute
