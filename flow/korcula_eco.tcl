# ------------------------------------------------------------------
# korcula_eco.tcl  Timing ECO on the routed layout
# ------------------------------------------------------------------

set ::clock_tree_built 1
source flow/korcula_setup.tcl
load_stage 9_route
source flow/korcula_clocks.tcl
routing_settings

# ------------------------------------------------------------------ routed clock leaves
# Routing moves some leaves away from the placement's estimate, so the
# leaves are evened out once more on the extracted layout, without
# derates. A core leaf whose latest sink lies more than the skew target
# less 40 ps below the latest core sink gets a leaf buffer sized to bring
# it nearest the core's median, and a sample leaf more than 100 ps below
# the samples' median one aimed 45 ps below that median. The new leaf
# nets have no wire in this estimate: sample leaves 40 to 80 ps early
# that were so padded came 35 to 60 ps later than aimed in the hand-off
# parasitics and set the spread, so only a leaf that a buffer cannot
# overshoot gets one.
# An SRAM stays where the tree stage put it, ahead of plan rather than
# behind it, since a later SRAM clock takes hold from its inputs, unless
# its planned lead puts it below the core floor: then it gets a leaf
# buffer toward the floor. In the smaller die the hand-off parasitics
# read the core registers' spread 15 ps wider than this estimate, and
# each padded leaf adds about 2 uW to the clock network (at 30 ps, 456
# leaves and 0.235 ns of spread; at 50 ps, 763 leaves and 7.11 mW, over
# its 7.1 mW target). The new nets are routed with the repair's.
# The leaves are timed at the sign-off's slow RC corner, 12% above the
# rules' nominal capacitance, which this extraction already gives 5%
# more than the sign-off's, so the factor is 1.07. The repair's own
# parasitics are extracted first, at nominal.
extract_routed $out/10_eco_before.spef
extract_routed $out/10_eco_clocks.spef 1.07
unset_timing_derate
report_clock_figures "routed"
global_route -start_incremental

set core_arrivals [core_register_arrivals]
set core_floor [expr {[tcl::mathfunc::max {*}$core_arrivals] - [dict get $clock_targets core_skew_ns] + 0.04}]
set core_middle [percentile $core_arrivals 0.5]
set core_added 0
dict for {key leaf} [core_leaves] {
  lassign $leaf net latest pins
  if {$latest >= $core_floor} continue
  pad_leaf $net $pins $core_middle eco_core_leaf_[incr core_added]
}

set sram_lead [dict get $planned_skew sram_early_ns]
set sram_added 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [clock_iterm $inst]
  if {[sink_arrival [sta::db_to_sta_pin $pin]] + $sram_lead >= $core_floor} continue
  pad_leaf [$pin getNet] [input_loads [$pin getNet]] [expr {$core_floor - $sram_lead}] \
    eco_sram_leaf_[incr sram_added] [list $pin]
}

set samples [sample_registers]
set middle_sample [percentile [lmap inst $samples { sample_insertion $inst }] 0.5]
set sample_leaves {}
foreach inst $samples {
  set iterm [clock_iterm $inst]
  dict lappend sample_leaves [[$iterm getNet] getName] $iterm
}
set sample_added 0
dict for {name pins} $sample_leaves {
  set net [[lindex $pins 0] getNet]
  set loads [lmap iterm [input_loads $net] { expr {[is_sink [$iterm getInst]] && [[$iterm getMTerm] getName] eq "CLK" ? $iterm : [continue]} }]
  set latest [tcl::mathfunc::max {*}[lmap iterm $loads { sink_arrival [sta::db_to_sta_pin $iterm] }]]
  if {$middle_sample - $latest < 0.1} continue
  pad_leaf $net $loads [expr {$middle_sample - 0.045}] eco_sample_leaf_[incr sample_added]
}

# ------------------------------------------------------------------ test mode
# test_mode reaches the clock muxes and reset bypasses of every domain,
# from the west band to the east edge, but only eight pins, so the
# repairs leave its pad to drive them. In the smaller die the routed net
# broke the 1.2 ns slew limit at slow (1.47 ns at the pad's p2c pin), so
# a strong buffer just inside the core, below the pad, takes the net.
set block [ord::get_db_block]
set test_pad [$block findInst u_pad_test_mode]
set test_net [[$test_pad findITerm p2c] getNet]
set test_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] test_mode_drive]
set test_branch [odb::dbNet_create $block test_mode_drive_net]
foreach iterm [$test_net getITerms] {
  set load [$iterm getInst]
  if {$load eq $test_pad} continue
  set kept [$load isDoNotTouch]
  $load setDoNotTouch 0
  $iterm disconnect
  $iterm connect $test_branch
  $load setDoNotTouch $kept
}
[$test_buffer findITerm A] connect $test_net
[$test_buffer findITerm X] connect $test_branch
set pad_box [$test_pad getBBox]
set core_box [$block getCoreArea]
$test_buffer setLocation [expr {([$pad_box xMin] + [$pad_box xMax]) / 2}] \
  [expr {[$core_box yMax] - round(10 * [$block getDbUnitsPerMicron])}]
$test_buffer setPlacementStatus PLACED
$test_buffer setDoNotTouch 1

detailed_placement
global_connect
puts [format "korcula: routed clock leaves: %d core leaves below %.3f ns, %d SRAMs, %d sample leaves below %.3f ns" \
  $core_added $core_floor $sram_added $sample_added [expr {$middle_sample - 0.1}]]
unset_timing_derate
report_clock_figures "with routed leaves"

# ------------------------------------------------------------------ routed timing
# The moved sinks still touch their old wires until the incremental
# route drops them, so the layout is not extracted again: the repair
# times on the parasitics read above, in which the new leaf nets have no
# wire yet.
time_capture_mode_too
read_spef $out/10_eco_before.spef
report_scenes "before the ECO"

# ------------------------------------------------------------------ repair
# Only ends under 0.1 ns of setup slack or failing hold are touched, in
# both modes. The changed cells are legalized into the room that the
# decap left, and only their nets are routed again: the global routes of
# the touched nets are remade, their old wires are dropped, and the
# router joins the rest. It starts from the routed wires, so it also
# takes up any markers that the route stage left.
repair_timing -setup -setup_margin 0.1
repair_timing -hold -hold_margin [dict get $hold_targets hold_margin_ns] {*}[tool_options repair_timing_hold]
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
