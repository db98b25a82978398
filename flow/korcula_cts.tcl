# ------------------------------------------------------------------
# korcula_cts.tcl  Clock trees, timing repair and legalization
# ------------------------------------------------------------------

source flow/korcula_setup.tcl
load_stage 6_spares

set block [ord::get_db_block]

set_wire_rc -signal -layers {Metal2 Metal3 Metal4 Metal5}
set_wire_rc -clock  -layers {Metal3 Metal4 Metal5}
source flow/korcula_clocks.tcl

# ------------------------------------------------------------------ clock gates
# Each gate goes to the centre of the registers that it drives, so that
# its branch gets the depth and last stages of a free one rather than an
# early tree of its own.
foreach inst [$block getInsts] {
  if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} continue
  set loads [lmap iterm [input_loads $gated] { $iterm getInst }]
  if {![llength $loads]} continue
  lassign [centre_of $loads] x y
  set box [$inst getBBox]
  $inst setLocation [expr {$x - [$box getDX] / 2}] [expr {$y - [$box getDY] / 2}]
  $inst setPlacementStatus PLACED
}
detailed_placement

# ------------------------------------------------------------------ clock trees
# The kit's cells allow a fanout of 8, on clock nets too, so no cluster
# of sinks may be larger. Trees are built in the functional mode, through
# the test clock muxes, for core_clk, the divided sym clock, smp_clk and
# ring_clk.
clock_tree_synthesis -sink_clustering_size 8 -sink_clustering_max_diameter 60 -apply_ndr none \
  {*}[tool_options clock_tree_synthesis]
report_cts -out_file $out/7_cts_tree.rpt

# The tree's balance is judged without derates, as the targets are.
set_propagated_clock [all_clocks]
unset_timing_derate
estimate_parasitics -placement
report_clock_figures "after the tree"

# ------------------------------------------------------------------ small clocks
# The tree builder may leave a clock of a few registers on its source
# net. Every net of the clock network is walked from the sources, through
# buffers, inverters, clock gates and muxes, and a net with more than
# eight loads gets a buffer for each eight of them, at their centre.
set clock_roots [list [[[$block findInst u_pad_core_clk] findITerm p2c] getNet]]
foreach mux {u_smp_clk_mux u_ring_clk_mux u_sym_clk_mux} {
  lappend clock_roots [[[$block findInst [string map {/ \\/} "u_core/$mux/u_cell"]] findITerm X] getNet]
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

# ------------------------------------------------------------------ core leaves
# The tree builder leaves some register leaves early. A leaf whose latest
# sink lies more than the window below the registers' 99.5th percentile
# gets a leaf buffer, in rounds until none is that early. The window is
# half the skew target, which leaves the rest for routing.
set core_window [expr {0.5 * [dict get $clock_targets core_skew_ns]}]

set core_high [percentile [core_register_arrivals] 0.995]
for {set round 0} {$round < 4} {incr round} {
  set added 0
  dict for {key leaf} [core_leaves] {
    lassign $leaf net latest pins
    if {$latest > $core_high - $core_window} continue
    buffer_loads $net $pins [expr {[llength $pins] > 2 ? "sg13g2_buf_2" : "sg13g2_buf_1"}] core_leaf_delay_${round}_$added
    incr added
  }
  estimate_parasitics -placement
  puts [format "korcula: core leaves round %d: %d leaf buffers below %.3f ns" $round $added [expr {$core_high - $core_window}]]
  if {!$added} break
}
report_clock_figures "with even leaves"

# ------------------------------------------------------------------ sample clock edges
# The input pad passes smp_clk's falling edge about 0.6 ns later than its
# rising edge at the slow corner, and the tree builder puts the falling-
# edge registers' inverters at its leaves, so those registers would see
# their clock 0.5 ns after the rising-edge ones. Their inverters are hung
# one level higher, the trunk gets delay while the rising edge is early,
# and early leaves get a buffer each. The ECO stage evens the leaves out
# again on the routed layout.
set samples [sample_registers]
estimate_parasitics -placement
sample_spread $samples "after the tree"

# trunk: below the mux, down to the first net with several loads
set trunk [[[$block findInst [string map {/ \\/} u_core/u_smp_clk_mux/u_cell]] findITerm X] getNet]
while {1} {
  set loads [lmap iterm [$trunk getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  if {[llength $loads] != 1 || ![passes_clock [[lindex $loads 0] getInst]]} break
  set trunk [[[lindex $loads 0] getInst] findITerm Y]
  if {$trunk eq "NULL"} { set trunk [[[lindex $loads 0] getInst] findITerm X] }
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
# allows, so the inverters hang on the net that feeds it. Where the tree
# builder made that driver an inverter, the net is already inverted and
# takes buffers instead.
set trunk_driver [driver_of $trunk]
set fall_tap [[$trunk_driver findITerm A] getNet]
set fall_master [expr {[string match sg13g2_inv_* [[$trunk_driver getMaster] getName]] ? "sg13g2_buf_4" : "sg13g2_inv_4"}]
for {set index 0} {$index < $groups} {incr index} {
  buffer_loads $fall_tap [lrange $falling [expr {$index * $size}] [expr {$index * $size + $size - 1}]] \
    $fall_master smp_fall_inv_$index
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
# A leaf buffer adds about 0.1 ns, so a leaf that lies 75 ps or more
# below the latest sample register gets one, and rounds go on until none
# does. The latest is taken once, so that the leaves do not chase it.
set latest [tcl::mathfunc::max {*}[lmap inst $samples { sample_insertion $inst }]]
for {set round 0} {$round < 4} {incr round} {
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
    if {$latest - $delay < 0.075} continue
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    buffer_loads $net $loads sg13g2_buf_2 smp_leaf_delay_${round}_$added
    incr added
  }
  estimate_parasitics -placement
  sample_spread $samples "with $added leaf buffers in round $round"
  if {!$added} break
}

# ------------------------------------------------------------------ SRAM clocks
# Each SRAM hangs alone behind its gate, with its clock and BIST clock
# pins. The gate's clock pin moves up its branch to the net that brings
# the SRAM's pin about 0.1 ns ahead of its planned place, ahead of the
# core registers' mean, and a sized buffer behind the gate takes it the
# rest of the way.
set sram_target [expr {[mean [core_register_arrivals]] - [dict get $planned_skew sram_early_ns]}]
set sram_delays 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [clock_iterm $inst]
  set gate [driver_of [$pin getNet]]
  set others [lmap iterm [input_loads [$pin getNet]] { expr {[$iterm getInst] eq $inst ? [continue] : $iterm} }]
  if {![string match sg13g2_slgcp_* [[$gate getMaster] getName]] || [llength $others]} {
    error "SRAM [$inst getName] is not alone behind a clock gate"
  }
  set gate_clock [$gate findITerm CLK]
  set shift [expr {[sink_arrival [sta::db_to_sta_pin $pin]] - $sram_target + 0.1}]
  move_up $gate_clock [expr {[arrival_of $gate_clock] - $shift}]
  estimate_parasitics -placement
  if {[sink_arrival [sta::db_to_sta_pin $pin]] < $sram_target - 0.03} {
    pad_leaf [$pin getNet] [input_loads [$pin getNet]] $sram_target sram_clock_delay_[incr sram_delays] [list $pin]
    estimate_parasitics -placement
  }
  puts [format "korcula: %s clock %.3f ns, planned %.3f ns" [$inst getName] \
    [sink_arrival [sta::db_to_sta_pin $pin]] $sram_target]
}

# ------------------------------------------------------------------ sym_clk divider
# The sym_clk registers hang behind the divider and the sym clock mux, so
# the divider is taken early like a gate: its clock pin moves up its own
# branch to the net whose arrival brings the sym_clk registers' mean to
# the core registers' mean. The mux's test input moves up its branch to
# arrive with the divider's output, so that the sym domain stays with the
# others in the capture and shift modes.
set divider [lindex [lmap inst [$block getInsts] { expr {[string match {*divider_q*} [$inst getName]] ? $inst : [continue]} }] 0]
set divider_clock [clock_iterm $divider]
set sym_mux [$block findInst [string map {/ \\/} u_core/u_sym_clk_mux/u_cell]]
set means {}
dict for {clock sinks} [clock_sinks] { dict set means $clock [mean [lmap sink $sinks { lindex $sink 1 }]] }
set offset [expr {[dict get $means sym_clk] - [mean [core_register_arrivals]]}]

# In the shift and capture modes the divider is a port register, whose
# clock the sign-off holds within 1.2 ns of the port registers' mean, so
# no net more than divider_lead ahead of the core registers' mean is
# taken. The sym_clk registers then stay later by the rest, within their
# offset target.
set divider_lead 1.15
set earliest [expr {[mean [core_register_arrivals]] - $divider_lead}]
set before [arrival_of $divider_clock]
set net [move_up $divider_clock [expr {$before - $offset}] $earliest]
estimate_parasitics -placement
puts [format "korcula: divider clock moved to %s, %.3f ns earlier, %.3f ns ahead of the core registers" [$net getName] \
  [expr {$before - [arrival_of $divider_clock]}] [expr {[mean [core_register_arrivals]] - [arrival_of $divider_clock]}]]

set net [move_up [$sym_mux findITerm A1] [arrival_of [$sym_mux findITerm A0]]]
puts [format "korcula: sym mux test input on %s at %.3f ns, divider output %.3f ns" [$net getName] \
  [arrival_of [$sym_mux findITerm A1]] [arrival_of [$sym_mux findITerm A0]]]

# The divider's scan successor would take its output at the early clock
# too, which no hold buffer on a clock net can mend, so that load gets a
# delay cell of its own.
set divider_q [[$divider findITerm Q] getNet]
set scan_loads [lmap iterm [input_loads $divider_q] { expr {[$iterm getInst] eq $sym_mux ? [continue] : $iterm} }]
if {[llength $scan_loads]} {
  set cell [buffer_loads $divider_q $scan_loads sg13g2_dlygate4sd3_1 divider_scan_delay]
  [[$cell findITerm X] getNet] setSigType SIGNAL
}
# ------------------------------------------------------------------ idle clock buffers
# A leaf whose only sink moved up the tree keeps a buffer that drives
# nothing, and the extraction then gives its net no parasitics. Such
# buffers go, and so does a branch above them that is left idle.
set idle_buffers 0
while 1 {
  set idle {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} continue
    set iterms [$net getITerms]
    if {[llength $iterms] != 1 || ![[lindex $iterms 0] isOutputSignal]} continue
    set inst [[lindex $iterms 0] getInst]
    if {[string match {sg13g2_[bi][un][fv]_*} [[$inst getMaster] getName]]} { lappend idle [list $inst $net] }
  }
  if {![llength $idle]} break
  foreach pair $idle {
    lassign $pair inst net
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr idle_buffers
  }
}
puts "korcula: $idle_buffers clock buffers that drove nothing removed"

estimate_parasitics -placement
report_clock_figures "with the divider early"

global_connect
detailed_placement
puts "korcula: clock nets split by hand: [expr {[llength $mended] ? [join $mended {, }] : {none}}]"

# The repairs size and move data cells only; the tree stays as built.
set tree_cells 0
foreach net [clock_network $clock_roots] {
  set driver [driver_of $net]
  if {$driver eq "NULL" || ![passes_clock $driver]} continue
  $driver setDoNotTouch 1
  incr tree_cells
}
puts "korcula: $tree_cells clock network cells kept from the repairs"

# ------------------------------------------------------------------ constraints behind the tree
# Port budgets count from the registers' mean clock arrival once the tree
# stands, so the constraints are read again, with the capture mode's.
set ::clock_tree_built 1
time_capture_mode_too
estimate_parasitics -placement
report_scenes "tree built"
report_clock_skew -scenes slow -digits 3 > $out/7_cts_skew_before_repair.rpt

# ------------------------------------------------------------------ port delays
# An input whose clock reaches its registers after the pad needs delay
# for hold. It gets the delay once, in cells beside its pad, until the
# paths from it meet the hold margin at the fast corner in both modes;
# the repair then leaves the port's paths alone.
set hold_margin [dict get $hold_targets hold_margin_ns]
set port_cells 0
foreach port [get_ports -filter "direction == input"] {
  if {[get_name $port] in {core_clk smp_clk ring_clk}} continue
  set pad [$block findInst u_pad_[string map {[ _ ] {}} [get_name $port]]]
  if {$pad eq "NULL"} continue
  set net [[$pad findITerm p2c] getNet]
  set box [[$pad findITerm p2c] getBBox]
  for {set count 0} {$count < 12} {incr count} {
    set worst 1e30
    foreach scene {fast capture_fast} {
      foreach path [find_timing_paths -from $port -path_delay min -scene $scene -group_path_count 1] {
        set worst [expr {min($worst, [get_property $path slack])}]
      }
    }
    if {$worst >= $hold_margin} break
    set cell [buffer_loads $net [input_loads $net] sg13g2_dlygate4sd3_1 port_delay_[incr port_cells]]
    $cell setLocation [$box xMin] [$box yMin]
    estimate_parasitics -placement
  }
}
detailed_placement
set_dont_touch [get_cells -quiet port_delay_*]
puts "korcula: $port_cells delay cells at input ports"

# ------------------------------------------------------------------ timing repair
# Setup is repaired at the slow corner and hold at the fast one, in both
# modes, to the hold margin chosen above. The SRAMs' own hold time is
# met by their early clocks, so their pins get no extra margin.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin $hold_margin {*}[tool_options repair_timing_hold]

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
set sram_clock_pins [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] -filter "name =~ *CLK"]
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
