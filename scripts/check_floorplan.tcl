# ------------------------------------------------------------------
# check_floorplan.tcl  Floorplan, pad, macro and scan rules on a layout
# ------------------------------------------------------------------
#
# openroad -exit scripts/check_floorplan.tcl, with KORCULA_DEF naming the
# layout. Each rule prints PASS or FAIL; any FAIL ends with exit 1.

source flow/korcula_views.tcl
foreach view [physical_views] { read_lef $view }
read_def $::env(KORCULA_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc result {ok rule text} {
  global failures
  puts [format "%s %-12s %s" [expr {$ok ? "PASS" : "FAIL"}] $rule $text]
  if {!$ok} { incr failures }
}

proc um {value} {
  global dbu
  expr {$value / double($dbu)}
}

proc overlaps {box x0 y0 x1 y1} {
  expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}
}

# A setting of the flow, read from its script.
proc flow_setting {file pattern} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp -line $pattern $text -> value]} { error "no match for $pattern in $file" }
  return $value
}

# ------------------------------------------------------------------ flow settings
set utilization [flow_setting flow/korcula_floorplan.tcl {^set utilization\s+([0-9.]+)}]
set kept_share  [flow_setting flow/korcula_floorplan.tcl {^set kept_share\s+([0-9.]+)}]
set signal_layers [flow_setting flow/korcula_floorplan.tcl {set_routing_layers -signal (\S+)}]
set clock_layers  [flow_setting flow/korcula_floorplan.tcl {set_routing_layers .*-clock (\S+)}]
result [expr {$utilization == 0.70}] settings "starting utilization $utilization"
result [expr {$kept_share == 0.2}] settings "kept corner share $kept_share of the core side"
result [expr {[lindex [split $signal_layers -] end] eq "Metal5" && [lindex [split $clock_layers -] end] eq "Metal5"}] \
  settings "signal layers $signal_layers, clock layers $clock_layers"

# ------------------------------------------------------------------ core and kept corner
set core [$block getCoreArea]
set core_side [expr {min([um [$core dx]], [um [$core dy]])}]
set kept_x0 [$core xMin]
set kept_y0 [$core yMin]
set kept_x1 [expr {$kept_x0 + round($kept_share * $core_side * $dbu)}]
set kept_y1 [expr {$kept_y0 + round($kept_share * $core_side * $dbu)}]

set cell_area 0.0
set macro_area 0.0
set in_corner {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[overlaps $box $kept_x0 $kept_y0 $kept_x1 $kept_y1]} { lappend in_corner [$inst getName] }
  set area [expr {[um [$box getDX]] * [um [$box getDY]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore] && ![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set free_area [expr {[um [$core dx]] * [um [$core dy]] - pow($kept_share * $core_side, 2)}]
set placed [expr {($cell_area + $macro_area) / $free_area}]
result [expr {$placed >= $utilization - 0.03 && $placed <= $utilization + 0.10}] utilization \
  [format "%.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2 less the kept corner)" \
    [expr {100 * $placed}] $cell_area $macro_area $free_area]

result [expr {![llength $in_corner]}] kept_corner "cells: [llength $in_corner] [lrange $in_corner 0 4]"

set rows_in_corner 0
foreach row [$block getRows] {
  if {[overlaps [$row getBBox] $kept_x0 $kept_y0 $kept_x1 $kept_y1]} { incr rows_in_corner }
}
result [expr {$rows_in_corner == 0}] kept_corner "rows: $rows_in_corner"

# The segments of a routed net as {layer x0 y0 x1 y1}, from the
# database's wire encoding. The router's small patches are left out, as
# they lie within a micron of a segment's end.
proc wire_boxes {wire} {
  set boxes {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous {}
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} break
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set previous {}
      continue
    }
    if {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      lassign [$decoder getPoint] x y
      set layer [[$decoder getLayer] getName]
      if {[llength $previous]} {
        lassign $previous px py
        lappend boxes [list $layer [expr {min($x, $px)}] [expr {min($y, $py)}] [expr {max($x, $px)}] [expr {max($y, $py)}]]
      } else {
        lappend boxes [list $layer $x $y $x $y]
      }
      set previous [list $x $y]
    }
  }
  return $boxes
}

proc box_overlaps {box x0 y0 x1 y1} {
  lassign $box layer bx0 by0 bx1 by1
  expr {$bx0 < $x1 && $bx1 > $x0 && $by0 < $y1 && $by1 > $y0}
}

set wires_in_corner {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[overlaps $shape $kept_x0 $kept_y0 $kept_x1 $kept_y1]} { lappend wires_in_corner [$net getName] }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach box [wire_boxes $wire] {
      if {[box_overlaps $box $kept_x0 $kept_y0 $kept_x1 $kept_y1]} { lappend wires_in_corner [$net getName] }
    }
  }
}
set wires_in_corner [lsort -unique $wires_in_corner]
result [expr {![llength $wires_in_corner]}] kept_corner "supply and signal wires: [llength $wires_in_corner] [lrange $wires_in_corner 0 4]"

# ------------------------------------------------------------------ routing layers
set high_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach box [wire_boxes $wire] {
    if {[lindex $box 0] ni {Metal1 Metal2 Metal3 Metal4 Metal5}} { lappend high_nets [$net getName] }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ni {Metal1 Metal2 Metal3 Metal4 Metal5}} { lappend high_nets "port [$bterm getName]" }
    }
  }
}
set high_nets [lsort -unique $high_nets]
result [expr {![llength $high_nets]}] layers "signal nets and ports above Metal5: [llength $high_nets] [lrange $high_nets 0 4]"

# ------------------------------------------------------------------ pads
set die [$block getDieArea]
proc side_of {box} {
  global die
  set distances [list \
    west  [expr {[$box xMin] - [$die xMin]}] east  [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
  set best ""
  foreach {side distance} $distances {
    if {$best eq "" || $distance < $nearest} { set best $side; set nearest $distance }
  }
  return $best
}

set port_sides {
  west  {smp_clk smp_data* smp_sync}
  east  {sym_clk sym_data* sym_valid sym_seg sym_field}
  north {ring_clk ring_rst_n ring_din ring_load ring_dout test_mode scan_en}
  south {core_clk rst_n status}
}
set wrong_side {}
set low_samples {}
set signal_pads 0
set pad_ports {}
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set expected ""
  dict for {side patterns} $port_sides {
    foreach pattern $patterns { if {[string match $pattern $port]} { set expected $side } }
  }
  set pad ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} { set pad [$iterm getInst] }
  }
  if {$pad eq "" || $expected eq ""} { lappend wrong_side "$port (no pad or no side)"; continue }
  incr signal_pads
  dict set pad_ports [$pad getName] $port
  set side [side_of [$pad getBBox]]
  if {$side ne $expected} { lappend wrong_side "$port on $side" }
  if {$expected eq "west" && [[$pad getBBox] yMin] < $kept_y1} { lappend low_samples $port }
}
result [expr {$signal_pads == 34 && ![llength $wrong_side]}] pads "$signal_pads signal pads, on the wrong side: $wrong_side"
result [expr {![llength $low_samples]}] pads "sample pads south of the kept corner's top edge: $low_samples"

set supply_counts {
  west  {sg13g2_IOPadVdd 1 sg13g2_IOPadVss 1 sg13g2_IOPadIOVdd 1 sg13g2_IOPadIOVss 1}
  east  {sg13g2_IOPadVdd 1 sg13g2_IOPadVss 1 sg13g2_IOPadIOVdd 2 sg13g2_IOPadIOVss 2}
  north {sg13g2_IOPadVdd 2 sg13g2_IOPadVss 2 sg13g2_IOPadIOVdd 1 sg13g2_IOPadIOVss 1}
  south {sg13g2_IOPadVdd 2 sg13g2_IOPadVss 2 sg13g2_IOPadIOVdd 0 sg13g2_IOPadIOVss 0}
}
set found {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_IOPad*V* $master]} continue
  dict incr found "[side_of [$inst getBBox]] $master"
}
set supply_faults {}
dict for {side counts} $supply_counts {
  dict for {master count} $counts {
    set have [expr {[dict exists $found "$side $master"] ? [dict get $found "$side $master"] : 0}]
    if {$have != $count} { lappend supply_faults "$side $master $have of $count" }
  }
}
result [expr {![llength $supply_faults]}] pads "supply pads per side: [expr {[llength $supply_faults] ? $supply_faults : {as planned}}]"

# Each side's row as {instance master start end} in row order, west and
# east from south to north, north and south from west to east: its pad
# cells and the corner cells at its ends. The I/O fillers are left out.
proc corner_sides {box} {
  global die
  list [expr {[$box xMin] - [$die xMin] < [$die xMax] - [$box xMax] ? "west" : "east"}] \
       [expr {[$box yMin] - [$die yMin] < [$die yMax] - [$box yMax] ? "south" : "north"}]
}
set rows {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  if {[string match sg13g2_IOPad* $master]} {
    set sides [list [side_of $box]]
  } elseif {$master eq "sg13g2_Corner"} {
    set sides [corner_sides $box]
  } else {
    continue
  }
  foreach side $sides {
    set span [expr {$side in {west east} ? [list [$box yMin] [$box yMax]] : [list [$box xMin] [$box xMax]]}]
    dict lappend rows $side [list $inst $master {*}$span]
  }
}
dict for {side cells} $rows { dict set rows $side [lsort -integer -index 2 $cells] }

proc port_of {inst} {
  global pad_ports
  expr {[dict exists $pad_ports [$inst getName]] ? [dict get $pad_ports [$inst getName]] : ""}
}

# The kit's IOVdd pad breaks contact spacing rule Cnt.b where it abuts
# another pad; 1 um of row, the narrowest I/O filler, clears it. No core
# supply pad stands beside a corner cell: a whole pad slot of 80 um
# stays between them.
set iovdd_gaps {}
set iovdd_ok 1
set corner_gaps {}
set corner_ok 1
dict for {side cells} $rows {
  set corners [lsearch -all -inline -index 1 $cells sg13g2_Corner]
  for {set i 0} {$i < [llength $cells]} {incr i} {
    lassign [lindex $cells $i] inst master start end
    if {$master eq "sg13g2_IOPadIOVdd"} {
      set gaps {}
      if {$i > 0} { lappend gaps [expr {$start - [lindex $cells $i-1 3]}] }
      if {$i < [llength $cells] - 1} { lappend gaps [expr {[lindex $cells $i+1 2] - $end}] }
      if {[llength $gaps] != 2 || [tcl::mathfunc::min {*}$gaps] < $dbu} { set iovdd_ok 0 }
      lappend iovdd_gaps "[$inst getName] [join [lmap gap $gaps { format %.1f [um $gap] }] /]"
    }
    if {$master in {sg13g2_IOPadVdd sg13g2_IOPadVss}} {
      set distances [lmap corner $corners {
        lassign $corner - - corner_start corner_end
        expr {$corner_end <= $start ? $start - $corner_end : $corner_start - $end}
      }]
      set nearest [tcl::mathfunc::min {*}$distances]
      if {$nearest < 80 * $dbu} { set corner_ok 0 }
      lappend corner_gaps [format "%s %.1f" [$inst getName] [um $nearest]]
    }
  }
}
result $iovdd_ok pads "IOVDD pads' gaps to the pad or corner cells beside them, at least 1 um: [join $iovdd_gaps {, }] um"
result $corner_ok pads "core supply pads' distance to the nearest corner cell, at least 80 um: [join $corner_gaps {, }] um"

# The west side's sample pads form one run, with core supply pads among
# them, and smp_clk within one place of the run's middle.
set west_cells [dict get $rows west]
set samples [lsearch -all [lmap cell $west_cells { string match smp_* [port_of [lindex $cell 0]] }] 1]
set run [lrange $west_cells [lindex $samples 0] [lindex $samples end]]
set strangers {}
set clock_place 0
set place 0
foreach cell $run {
  lassign $cell inst master
  incr place
  set port [port_of $inst]
  if {$port eq "smp_clk"} { set clock_place $place }
  if {![string match smp_* $port] && $master ni {sg13g2_IOPadVdd sg13g2_IOPadVss}} { lappend strangers [$inst getName] }
}
set middle [expr {([llength $run] + 1) / 2.0}]
result [expr {[llength $samples] == 12 && ![llength $strangers] && $clock_place && abs($clock_place - $middle) <= 1}] pads \
  "west sample run: [llength $samples] sample pads in a run of [llength $run] pads, other pads in it: [expr {[llength $strangers] ? $strangers : {none}}], smp_clk at place $clock_place (middle $middle)"

# On the east side each I/O supply pair, an IOVSS pad beside an IOVDD
# pad, stands inside its group of six outputs, with outputs of the group
# on both sides.
set outputs 0
set pairs {}
set previous {}
foreach cell [dict get $rows east] {
  lassign $cell inst master
  set port [port_of $inst]
  foreach pattern [dict get $port_sides east] {
    if {[string match $pattern $port]} { incr outputs }
  }
  if {[lsort [list [lindex $previous 1] $master]] eq {sg13g2_IOPadIOVdd sg13g2_IOPadIOVss}} {
    lappend pairs [list "[[lindex $previous 0] getName]/[$inst getName]" $outputs]
    set cell {}
  }
  set previous $cell
}
set pairs_ok [expr {$outputs == 12 && [llength $pairs] == 2}]
set pair_places {}
foreach pair $pairs group {0 1} {
  lassign $pair names before
  if {$group eq "" || $before <= 6 * $group || $before >= 6 * $group + 6} { set pairs_ok 0 }
  lappend pair_places "$names after output $before"
}
result $pairs_ok pads "east I/O supply pairs inside outputs 1-6 and 7-12 of $outputs: [join $pair_places {, }]"

set die_width [um [$die dx]]
set die_height [um [$die dy]]
result [expr {[$die dx] == [$die dy] && $die_width * $die_height <= 5e6}] pads \
  [format "die %.1f x %.1f um, %.0f um2 (square, at most 5000000 um2)" $die_width $die_height [expr {$die_width * $die_height}]]

# ------------------------------------------------------------------ macros
# The side of the macro that holds its signal pins.
proc pin_side {inst} {
  set box [$inst getBBox]
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    set pin_box [$iterm getBBox]
    lappend xs [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    lappend ys [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
  set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
  set distances [list west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}] \
                      south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}]]
  set best ""
  foreach {side distance} $distances {
    if {$best eq "" || $distance < $nearest} { set best $side; set nearest $distance }
  }
  return $best
}

# Which core edges a macro touches, within a row of the east and north
# edges, since macros are placed on the row grid from the south-west.
proc core_edge {box} {
  global core
  set edges {}
  if {[$box xMin] == [$core xMin]} { lappend edges west }
  if {[$core xMax] - [$box xMax] < 4000} { lappend edges east }
  if {[$box yMin] == [$core yMin]} { lappend edges south }
  if {[$core yMax] - [$box yMax] < 4000} { lappend edges north }
  return $edges
}

set macro_plan {
  RM_IHPSG13_1P_256x64_c2_bm_bist {
    {south north} {north south} {east {}} {west east}
  }
  RM_IHPSG13_1P_512x32_c2_bm_bist {
    {east west} {west {}} {east west} {west {}}
  }
}
set macros {}
dict for {master plan} $macro_plan {
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} { lappend names [$inst getName] }
  }
  set names [lsort -dictionary $names]
  result [expr {[llength $names] == 4}] macros "[llength $names] of $master"
  foreach name $names expected $plan {
    if {$name eq ""} continue
    set inst [$block findInst $name]
    lappend macros $inst
    lassign $expected facing edge
    set box [$inst getBBox]
    set faces [pin_side $inst]
    set edges [core_edge $box]
    set ok [expr {$faces eq $facing && ($edge eq "" || $edge in $edges)}]
    result $ok macros "$name [$inst getOrient]: pins face $faces (planned $facing), at core edges {$edges} (planned {$edge})"
  }
}

set macro_faults {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] % 5 || [$box yMin] % 5} { lappend macro_faults "[$inst getName] off the manufacturing grid" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend macro_faults "[$inst getName] outside the core"
  }
  if {[overlaps $box $kept_x0 $kept_y0 $kept_x1 $kept_y1]} { lappend macro_faults "[$inst getName] in the kept corner" }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend macro_faults "[$inst getName] is [$inst getPlacementStatus]" }
  foreach other $macros {
    if {$other ne $inst && [overlaps $box {*}[lmap edge {xMin yMin xMax yMax} { [$other getBBox] $edge }]]} {
      lappend macro_faults "[$inst getName] overlaps [$other getName]"
    }
  }
}
result [expr {![llength $macro_faults]}] macros "grid, core, kept corner and overlaps: [expr {[llength $macro_faults] ? $macro_faults : {clean}}]"

# ------------------------------------------------------------------ supplies
set open_supplies {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
result [expr {![llength $open_supplies]}] supplies "unconnected supply pins: [llength $open_supplies] [lrange $open_supplies 0 4]"

# ------------------------------------------------------------------ scan
# Every flop is a scan flop with its enable on scan_en, spare flops
# aside. Before stitching, each scan input takes the flop's own output;
# after it, four chains of lengths within one of each other run from
# smp_data[3:0] to the output muxes of sym_data[3:0], with the sample
# domain's falling-edge flops ahead and no synchronizer's first stage at
# the end.
set plain_flops {}
set scan_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match spare_* [$inst getName]]} continue
  if {[string match sg13g2_sdf* $master]} {
    lappend scan_flops $inst
  } elseif {[string match sg13g2_df* $master]} {
    lappend plain_flops [$inst getName]
  }
}
result [expr {[llength $scan_flops] > 0 && ![llength $plain_flops]}] scan \
  "[llength $scan_flops] scan flops, [llength $plain_flops] plain flops [lrange $plain_flops 0 4]"

# Timing repair may put buffers, delay cells and inverter pairs on a
# scan link.
proc is_repeater {inst} {
  set kind [[$inst getMaster] getName]
  expr {[string match sg13g2_buf_* $kind] || [string match sg13g2_dlygate* $kind] || [string match sg13g2_inv_* $kind]}
}

# The instance that drives a net, looking through buffers and inverters.
proc source_of {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    set kind [[$driver getMaster] getName]
    if {!([string match sg13g2_buf_* $kind] || [string match sg13g2_inv_* $kind] || [string match sg13g2_dlygate* $kind])} { return $driver }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# The loads of a net, looking through repeaters: a list of {instance pin}.
proc loads_of {net} {
  set loads {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_repeater $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
        }
      } else {
        lappend loads [list $inst [[$iterm getMTerm] getName]]
      }
    }
  }
  return $loads
}

proc falling_edge {flop} {
  set net [[$flop findITerm CLK] getNet]
  set falling 0
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} break
    set kind [[$driver getMaster] getName]
    if {[string match sg13g2_inv_* $kind]} {
      set falling [expr {!$falling}]
    } elseif {![string match sg13g2_buf_* $kind]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  return $falling
}

set enables {}
set placeholders 0
foreach flop $scan_flops {
  set enable [[$flop findITerm SCE] getNet]
  dict incr enables [expr {$enable eq "NULL" ? "none" : "net"}]
  if {[source_of [[$flop findITerm SCD] getNet]] eq $flop} { incr placeholders }
}
result [expr {![dict exists $enables none]}] scan "scan enables connected on every scan flop"

proc pad_pin_net {block port pin} {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    set pad_pin [[$iterm getInst] findITerm $pin]
    if {$pad_pin ne "NULL"} { return [$pad_pin getNet] }
  }
  return "NULL"
}

if {$placeholders == [llength $scan_flops]} {
  result 1 scan "chains not stitched yet: every scan input takes its own flop's output"
} else {
  # Walk each chain from a scan input port's core net.
  set lengths {}
  set chain_faults {}
  set scan_enable [source_of [pad_pin_net $block scan_en p2c]]
  foreach chain {0 1 2 3} {
    set net [pad_pin_net $block "smp_data\[$chain\]" p2c]
    set length 0
    set seen {}
    set rising_seen 0
    set last ""
    while {1} {
      set follower ""
      set ends {}
      foreach load [loads_of $net] {
        lassign $load inst pin
        if {$pin eq "SCD" && ![dict exists $seen [$inst getName]]} { set follower $inst }
        if {[string match sg13g2_mux2_* [[$inst getMaster] getName]] && $pin eq "A1"} { lappend ends $inst }
      }
      if {$follower eq ""} break
      dict set seen [$follower getName] 1
      incr length
      if {[falling_edge $follower]} {
        if {$rising_seen} { lappend chain_faults "chain $chain: falling-edge [$follower getName] after a rising-edge flop" }
      } else {
        set rising_seen 1
      }
      set last $follower
      set net [[$follower findITerm Q] getNet]
    }
    lappend lengths $length
    if {$last ne "" && [string match {*stage1_q$*} [$last getName]]} {
      lappend chain_faults "chain $chain ends on a synchronizer's first stage [$last getName]"
    }

    # The chain's last flop reaches sym_data[chain] through a mux that
    # scan_en selects.
    set out_net [pad_pin_net $block "sym_data\[$chain\]" c2p]
    set mux [source_of $out_net]
    set ok [expr {$mux ne "" && [string match sg13g2_mux2_* [[$mux getMaster] getName]]}]
    if {$ok} {
      set ok [expr {[source_of [[$mux findITerm A1] getNet]] eq $last && [source_of [[$mux findITerm S] getNet]] eq $scan_enable}]
    }
    if {!$ok} { lappend chain_faults "chain $chain does not reach sym_data\[$chain\] through a mux on scan_en" }
  }
  set total [tcl::mathop::+ {*}$lengths]
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  result [expr {$total == [llength $scan_flops] && $spread <= 1}] scan \
    "chains from smp_data[3:0]: lengths $lengths for [llength $scan_flops] scan flops"
  result [expr {![llength $chain_faults]}] scan \
    "chain order and outputs: [expr {[llength $chain_faults] ? [join $chain_faults {; }] : {falling-edge flops first, muxed onto sym_data[3:0]}}]"
}

if {$failures} {
  puts "check_floorplan: $failures rule(s) failed"
  exit 1
}
puts "check_floorplan: all rules passed"
