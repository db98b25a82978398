# ------------------------------------------------------------------
# korcula_setup.tcl  Libraries, corners and paths for every stage
# ------------------------------------------------------------------

source flow/korcula_views.tcl
source flow/korcula_clock_targets.tcl

set out      $::env(KORCULA_OUT)
set sdc      $::env(KORCULA_SDC)
set top      korcula_chip

# ------------------------------------------------------------------ timing views
define_corners slow fast
read_liberty -corner slow $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty -corner fast $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $kit/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
foreach master $macro_masters {
  read_liberty -corner slow $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
  read_liberty -corner fast $kit/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib
}

# Cells that the flow must not choose when it buffers or sizes: pads,
# latches and the clock gate without a test enable.
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlh* sg13g2_dll*}

# ------------------------------------------------------------------ tool settings
# The make include may name a file of the layout tool's own options and
# settings; without one, stages run on plain OpenROAD commands.
proc tool_options {command} { return {} }
proc stage_settings {} {}
if {[info exists ::env(KORCULA_HOOKS)] && $::env(KORCULA_HOOKS) ne ""} {
  source $::env(KORCULA_HOOKS)
}

# ------------------------------------------------------------------ stage helpers
set stage_start [clock milliseconds]

proc read_physical_views {} {
  foreach view [physical_views] { read_lef $view }
}

proc load_stage {name} {
  global out sdc platform
  read_db $out/$name.odb
  read_sdc $sdc
  source $platform/setRC.tcl
  stage_settings
}

proc save_stage {name} {
  global out stage_start
  write_db $out/$name.odb
  write_def $out/$name.def
  puts [format "korcula: stage %s took %.1f s" $name [expr {([clock milliseconds] - $stage_start) / 1000.0}]]
}

# ------------------------------------------------------------------ test modes
# The capture mode clocks every domain from core_clk with scan_en free,
# so its checks take in the shift paths too. Behind the clock tree the
# repairs time it beside the functional mode, each at both corners, so
# that hold padding for one mode never breaks setup in the other.
set test_sdc constraints/korcula_capture.sdc

proc time_capture_mode_too {} {
  global sdc test_sdc
  set_mode func
  read_sdc $sdc
  set_propagated_clock [all_clocks]

  set slow_libraries {}
  set fast_libraries {}
  foreach library [get_libs *] {
    set name [get_name $library]
    if {[string match *_slow_* $name]} { lappend slow_libraries $name }
    if {[string match *_fast_* $name]} { lappend fast_libraries $name }
  }
  set_mode capture
  define_scene capture_slow -mode capture -liberty $slow_libraries
  define_scene capture_fast -mode capture -liberty $fast_libraries
  read_sdc -mode capture $test_sdc
  set_propagated_clock [all_clocks]
  set_mode func
}

# Worst setup and hold slack of a scene.
proc scene_slack {scene kind} {
  set worst 1e30
  foreach path [find_timing_paths -path_delay $kind -scene $scene -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

proc report_scenes {label} {
  foreach scene [lmap scene [sta::scenes] { $scene name }] {
    puts [format "korcula: %s %-12s setup %7.3f ns, hold %7.3f ns" $label $scene \
      [scene_slack $scene max] [scene_slack $scene min]]
  }
}

# ------------------------------------------------------------------ routing
# Signals take Metal2 to Metal5 (Metal1 serves the cells' pins), clocks
# Metal3 to Metal5; TopMetal1 and TopMetal2 carry only the grid. Metal2
# is crowded by pin access and Metal3 by the via stacks down to it, so
# they keep more of their capacity back than the upper layers.
proc routing_settings {} {
  set_routing_layers -signal Metal2-Metal5 -clock Metal3-Metal5
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4-Metal5 0.15
}

proc route_in_detail {report} {
  detailed_route -output_drc $report -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 1 \
    {*}[tool_options detailed_route]
}

# ------------------------------------------------------------------ parasitics
# The extraction puts the pad cells' and bond pads' pin shapes on the
# port nets as wire, 1.6 pF on each, which the pads' Liberty already
# holds and the sign-off's extraction leaves out. Those nets' sections
# are dropped before the SPEF is read back, so that the repairs see the
# pads as the sign-off does. A factor scales every capacitance, to time
# at another RC corner.
proc extract_routed {spef {factor 1.0}} {
  global platform
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef.raw

  set ports {}
  set names {}
  set section header
  set skip 0
  set in [open $spef.raw]
  set out [open $spef w]
  while {[gets $in line] >= 0} {
    if {[string match {\*NAME_MAP*} $line]} {
      set section names
    } elseif {[string match {\*PORTS*} $line]} {
      set section ports
    } elseif {[regexp {^\*D_NET (\S+) (\S+)} $line -> net total]} {
      set section nets
      set skip [dict exists $ports $net]
      if {$factor != 1.0} { set line "*D_NET $net [expr {$total * $factor}]" }
    } elseif {[string match {\*CAP*} $line]} {
      set section caps
    } elseif {[string match {\*RES*} $line] || [string match {\*END*} $line]} {
      set section nets
    } elseif {$section eq "caps" && $factor != 1.0 && [regexp {^(.*) (\S+)$} $line -> head value]} {
      set line "$head [expr {$value * $factor}]"
    } elseif {$section eq "names" && [regexp {^(\*[0-9]+) (\S+)$} $line -> index name]} {
      dict set names $name $index
    } elseif {$section eq "ports" && [regexp {^(\S+) [IOB]} $line -> port]} {
      dict set ports [expr {[dict exists $names $port] ? [dict get $names $port] : $port}] 1
    }
    if {!$skip} { puts $out $line }
    if {$skip && [string match {\*END*} $line]} { set skip 0 }
  }
  close $in
  close $out
  file delete $spef.raw
  if {![dict size $ports]} { error "no ports found in the extracted SPEF" }
  puts "korcula: parasitics of [dict size $ports] port nets left out of $spef"
  read_spef $spef
}

# ------------------------------------------------------------------ spare cells
# The spare groups' centres and the cell farthest from its nearest group:
# {groups spare_cells farthest_um cell}. Spare instances are named
# spare_GROUP_INDEX, their tie cells spare_GROUP_tie_INDEX.
proc spare_reach {block} {
  set dbu [$block getDbUnitsPerMicron]
  set sums {}
  set spare_cells 0
  foreach inst [$block getInsts] {
    if {![regexp {^spare_([0-9]+)_(tie_)?[0-9]+$} [$inst getName] -> group tie]} continue
    if {$tie eq ""} { incr spare_cells }
    set box [$inst getBBox]
    dict lappend sums $group [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
  set centers {}
  dict for {group points} $sums {
    set sum_x 0.0
    set sum_y 0.0
    foreach {x y} $points {
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set count [expr {[llength $points] / 2}]
    lappend centers [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  }
  set farthest 0.0
  set farthest_name ""
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isCore]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set nearest 1e9
    foreach {gx gy} $centers {
      set nearest [expr {min($nearest, hypot($x - $gx, $y - $gy))}]
    }
    if {$nearest > $farthest} {
      set farthest $nearest
      set farthest_name [$inst getName]
    }
  }
  list [dict size $sums] $spare_cells $farthest $farthest_name
}

# ------------------------------------------------------------------ scan
# Each flop of the netlist and the scan flop that replaces it.
set scan_twins {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
