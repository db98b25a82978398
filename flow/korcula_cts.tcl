# ------------------------------------------------------------------
# korcula_cts.tcl  Clock trees, timing repair and legalization
# ------------------------------------------------------------------

source flow/korcula_setup.tcl
load_stage 6_spares

set block [ord::get_db_block]

set_wire_rc -signal -layers {Metal2 Metal3 Metal4 Metal5}
set_wire_rc -clock  -layers {Metal3 Metal4 Metal5}

# ------------------------------------------------------------------ clock trees
# The kit's cells allow a fanout of 8, on clock nets too, so no cluster
# of sinks may be larger. Trees are built in the functional mode, through
# the test clock muxes, for core_clk, the divided sym clock, smp_clk and
# ring_clk.
clock_tree_synthesis -sink_clustering_size 8 -sink_clustering_max_diameter 60 -apply_ndr none \
  {*}[tool_options clock_tree_synthesis]
report_cts -out_file $out/7_cts_tree.rpt

# ------------------------------------------------------------------ small clocks
# The tree builder may leave a clock of a few registers on its source
# net. Every net of the clock network is walked from the sources, through
# buffers, inverters, clock gates and muxes, and a net with more than
# eight loads gets a buffer for each eight of them, at their centre.
set clock_roots [list [[[$block findInst u_pad_core_clk] findITerm p2c] getNet]]
foreach mux {u_smp_clk_mux u_ring_clk_mux u_sym_clk_mux} {
  lappend clock_roots [[[$block findInst [string map {/ \\/} "u_core/$mux/u_cell"]] findITerm X] getNet]
}

proc passes_clock {inst} {
  set master [[$inst getMaster] getName]
  foreach pattern {sg13g2_buf_* sg13g2_inv_* sg13g2_slgcp_* sg13g2_mux2_*} {
    if {[string match $pattern $master]} { return 1 }
  }
  return 0
}

proc clock_network {roots} {
  set nets {}
  set queue $roots
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $nets [$net getId]]} continue
    dict set nets [$net getId] $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![passes_clock $inst]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
      }
    }
  }
  dict values $nets
}

set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set mended {}
foreach net [clock_network $clock_roots] {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  if {[llength $loads] <= 8} continue
  set loads [lsort -command {apply {{a b} {
    expr {[[[$a getInst] getBBox] xMin] - [[[$b getInst] getBBox] xMin]}
  }}} $loads]
  set count 0
  for {set index 0} {$index < [llength $loads]} {incr index 8} {
    set group [lrange $loads $index [expr {$index + 7}]]
    set name "clock_split_[$net getId]_$count"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set branch [odb::dbNet_create $block ${name}_net]
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
      set box [[$iterm getInst] getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
      $iterm disconnect
      $iterm connect $branch
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    incr count
  }
  lappend mended "[$net getName] ([llength $loads] loads)"
}

# ------------------------------------------------------------------ sample clock edges
# The input pad passes smp_clk's falling edge about 0.6 ns later than
# its rising edge at the slow corner, and the tree builder puts the
# falling-edge registers' inverters at its leaves, so those registers
# would see their clock 0.5 ns after the rising-edge ones, and the hold
# padding on the sample inputs would pay for it. Their inverters are
# taken off the leaves and hung on the net that feeds the sample tree's
# trunk driver, the trunk gets buffers while the rising-edge registers
# are still early, and early leaves get one buffer more each.
set_propagated_clock [all_clocks]
set smp_period [get_property [get_clocks smp_clk] period]

proc sample_registers {} {
  set paths [find_timing_paths -from [get_ports {smp_data[*] smp_sync}] -path_delay max \
               -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  set pins [lmap path $paths { get_property $path endpoint }]
  set insts {}
  foreach pin $pins {
    set cell [get_cells -of_objects $pin]
    if {[llength [get_pins -quiet -of_objects $cell -filter "is_register_clock==1"]]} {
      set inst [sta::sta_to_db_inst $cell]
      dict set insts [$inst getName] $inst
    }
  }
  dict values $insts
}

proc clock_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK"} { return $iterm }
  }
  error "no clock pin on [$inst getName]"
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}

# A register behind an inverter sees its rising clock edge after the
# falling one, half a period late.
proc on_falling_edge {inst} {
  set pin [sta::db_to_sta_pin [clock_iterm $inst]]
  expr {[get_property $pin arrival_max_rise] > [get_property $pin arrival_max_fall]}
}

# Insertion delay of the active edge at the slow corner, in ns
proc sample_insertion {inst} {
  global smp_period
  set pin [sta::db_to_sta_pin [clock_iterm $inst]]
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival > [get_property $pin arrival_max_fall]} { set arrival [expr {$arrival - $smp_period / 2.0}] }
  return $arrival
}

proc sample_spread {insts label} {
  set rising {}
  set falling {}
  foreach inst $insts {
    if {[on_falling_edge $inst]} { lappend falling [sample_insertion $inst] } else { lappend rising [sample_insertion $inst] }
  }
  set all [concat $rising $falling]
  puts [format "korcula: sample clocks %s: rising %d at %.3f to %.3f ns, falling %d at %.3f to %.3f ns, spread %.3f ns" \
    $label [llength $rising] [tcl::mathfunc::min {*}$rising] [tcl::mathfunc::max {*}$rising] \
    [llength $falling] [tcl::mathfunc::min {*}$falling] [tcl::mathfunc::max {*}$falling] \
    [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
  list [tcl::mathfunc::min {*}$rising] [tcl::mathfunc::max {*}$rising] [tcl::mathfunc::min {*}$falling] [tcl::mathfunc::max {*}$falling]
}

proc centre_of {insts} {
  set sum_x 0
  set sum_y 0
  foreach inst $insts {
    set box [$inst getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]
}

# A new cell between a net's driver and the given loads
proc buffer_loads {net loads master name} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set branch [odb::dbNet_create $block ${name}_net]
  $branch setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $branch
  }
  [$buffer findITerm A] connect $net
  foreach pin {X Y} {
    set output [$buffer findITerm $pin]
    if {$output ne "NULL"} { $output connect $branch }
  }
  $buffer setLocation {*}[centre_of [lmap iterm $loads { $iterm getInst }]]
  $buffer setPlacementStatus PLACED
  return $buffer
}

set samples [sample_registers]
estimate_parasitics -placement
sample_spread $samples "after the tree"

# trunk: below the mux, down to the first net with several loads
set trunk [[[$block findInst [string map {/ \\/} u_core/u_smp_clk_mux/u_cell]] findITerm X] getNet]
while {1} {
  set loads [lmap iterm [$trunk getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  if {[llength $loads] != 1 || ![passes_clock [[lindex $loads 0] getInst]]} break
  set trunk [[[lindex $loads 0] getInst] findITerm X]
  set trunk [$trunk getNet]
}
set trunk_loads [lmap iterm [$trunk getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]

# falling-edge registers onto their own inverters
# The tree builder may also put leaf buffers below an inverter. They are
# taken off with it, so that its registers hang on the new inverters.
set old_cells {}
set falling {}
foreach inst $samples {
  if {![on_falling_edge $inst]} continue
  set driver [driver_of [[clock_iterm $inst] getNet]]
  while {[string match sg13g2_buf_* [[$driver getMaster] getName]]} {
    dict set old_cells [$driver getName] $driver
    set driver [driver_of [[$driver findITerm A] getNet]]
  }
  if {![string match sg13g2_inv_* [[$driver getMaster] getName]]} {
    error "falling-edge sample register [$inst getName] is not driven by an inverter"
  }
  dict set old_cells [$driver getName] $driver
}
set old_nets {}
foreach cell [dict values $old_cells] {
  set output [$cell findITerm Y]
  if {$output eq "NULL"} { set output [$cell findITerm X] }
  set net [$output getNet]
  dict set old_nets [$net getName] $net
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![dict exists $old_cells [[$iterm getInst] getName]]} { lappend falling $iterm }
  }
}
foreach cell [dict values $old_cells] { odb::dbInst_destroy $cell }
foreach net [dict values $old_nets] { odb::dbNet_destroy $net }
set falling [lsort -command {apply {{a b} {
  expr {[[[$a getInst] getBBox] xMin] - [[[$b getInst] getBBox] xMin]}
}}} $falling]
set groups [expr {([llength $falling] + 5) / 6}]
set size [expr {([llength $falling] + $groups - 1) / $groups}]
# The trunk's driver already has most of the eight loads that the kit
# allows, so the inverters hang on the net that feeds it.
set fall_tap [[[driver_of $trunk] findITerm A] getNet]
for {set index 0} {$index < $groups} {incr index} {
  buffer_loads $fall_tap [lrange $falling [expr {$index * $size}] [expr {$index * $size + $size - 1}]] \
    sg13g2_inv_4 smp_fall_inv_$index
}

# trunk delay for the rising edge
set stages 0
set below $trunk_loads
while {$stages < 6} {
  estimate_parasitics -placement
  lassign [sample_spread $samples "with $stages trunk buffers"] rise_min rise_max fall_min fall_max
  if {($rise_min + $rise_max) / 2.0 >= ($fall_min + $fall_max) / 2.0 - 0.08} break
  set buffer [buffer_loads $trunk $below sg13g2_buf_8 smp_trunk_delay_$stages]
  set below [list [$buffer findITerm A]]
  incr stages
}

# early leaves
# A leaf buffer adds about 0.1 ns, so a leaf 80 ps early gets one more,
# and rounds go on until no leaf is that early.
for {set round 0} {$round < 6} {incr round} {
  set latest [tcl::mathfunc::max {*}[lmap inst $samples { sample_insertion $inst }]]
  set leaves {}
  foreach inst $samples {
    set net [[clock_iterm $inst] getNet]
    set delay [sample_insertion $inst]
    if {![dict exists $leaves [$net getName]] || $delay > [lindex [dict get $leaves [$net getName]] 1]} {
      dict set leaves [$net getName] [list $net $delay]
    }
  }
  set added 0
  dict for {name leaf} $leaves {
    lassign $leaf net delay
    if {$latest - $delay < 0.08} continue
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    buffer_loads $net $loads sg13g2_buf_2 smp_leaf_delay_${round}_$added
    incr added
  }
  estimate_parasitics -placement
  sample_spread $samples "with $added leaf buffers in round $round"
  if {!$added} break
}

global_connect
detailed_placement
puts "korcula: clock nets split by hand: [expr {[llength $mended] ? [join $mended {, }] : {none}}]"

# ------------------------------------------------------------------ constraints behind the tree
# Port budgets count from the registers' mean clock arrival once the tree
# stands, so the constraints are read again, with the capture mode's.
set ::clock_tree_built 1
time_capture_mode_too
estimate_parasitics -placement
report_scenes "tree built"
report_clock_skew -scenes slow -digits 3 > $out/7_cts_skew_before_repair.rpt

# ------------------------------------------------------------------ timing repair
# Setup is repaired at the slow corner and hold at the fast one, in both
# modes. The SRAMs' hold windows need about 0.1 ns more than the flops,
# which an extra hold uncertainty at their clock pins asks of the repair
# alone.
set sram_clock_pins [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] -filter "name =~ *CLK"]
set_clock_uncertainty -hold 0.15 $sram_clock_pins

repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.02

# The extra uncertainty was for the repair; the constraints stand as read.
unset_clock_uncertainty -hold $sram_clock_pins

# ------------------------------------------------------------------ legalization
detailed_placement
check_placement
global_connect

# ------------------------------------------------------------------ reports
estimate_parasitics -placement
report_design_area
report_scenes "after repair"
report_clock_skew -scenes slow -digits 3 > $out/7_cts_skew.rpt
report_clock_skew -scenes fast -hold -digits 3 >> $out/7_cts_skew.rpt
report_clock_latency -scenes slow -digits 3 > $out/7_cts_latency.rpt
report_clock_latency -scenes fast -digits 3 >> $out/7_cts_latency.rpt
report_checks -path_delay max -scene slow -group_path_count 5 -format end > $out/7_cts_setup.rpt
report_checks -path_delay min -scene fast -group_path_count 5 -format end > $out/7_cts_hold.rpt
report_checks -path_delay min -scene capture_fast -group_path_count 5 -format end > $out/7_cts_capture_hold.rpt
report_checks -path_delay max -scene slow -digits 3 > $out/7_cts_worst.rpt

# The SRAMs' clock pins against the registers that take their reads.
foreach pin $sram_clock_pins {
  if {[get_name $pin] ne "A_CLK"} continue
  set macro [get_cells -of_objects $pin]
  set readers {}
  foreach output [get_pins -of_objects $macro -filter "direction == output"] {
    foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $output] -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      if {[get_property $cell is_sequential]} { lappend readers [get_pins -of_objects $cell -filter "name == CLK"] }
    }
  }
  set arrivals [lmap reader $readers { get_property $reader arrival_max_rise }]
  if {![llength $arrivals]} continue
  puts [format "korcula: %s clock %.3f ns, %d read registers %.3f to %.3f ns" [get_full_name $pin] \
    [get_property $pin arrival_max_rise] [llength $arrivals] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

save_stage 7_cts
