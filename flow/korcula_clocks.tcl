# ------------------------------------------------------------------
# korcula_clocks.tcl  Clock network procs of the tree and ECO stages
# ------------------------------------------------------------------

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

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}

proc clock_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {CLK A_CLK}} { return $iterm }
  }
  error "no clock pin on [$inst getName]"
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

proc input_loads {net} {
  lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }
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
  set sum_x 0
  set sum_y 0
  foreach iterm $loads {
    set box [$iterm getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  $buffer setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Sinks are register and SRAM clock pins; the gates and the sym_clk
# divider are not, since they must be early by their own branch.
proc is_sink {inst} {
  set master [[$inst getMaster] getName]
  expr {![string match sg13g2_slgcp_* $master] && ![string match {*divider_q*} [$inst getName]]}
}

# Arrival of the active edge, at the slow corner, without derates
proc sink_arrival {pin} {
  set rise [get_property $pin arrival_max_rise]
  set fall [get_property $pin arrival_max_fall]
  if {$rise > $fall} {
    set rise [expr {$rise - [get_property [lindex [get_property $pin clocks] 0] period] / 2.0}]
  }
  return $rise
}

# {iterm arrival} of every sink, by clock
proc clock_sinks {} {
  set sinks {}
  foreach pin [get_pins -hierarchical * -filter "is_register_clock==1"] {
    set iterm [sta::sta_to_db_pin $pin]
    if {![is_sink [$iterm getInst]]} continue
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} { error "[get_full_name $pin] has [llength $clocks] clocks" }
    dict lappend sinks [get_name [lindex $clocks 0]] [list $iterm [sink_arrival $pin]]
  }
  return $sinks
}

# Arrivals of the core registers, SRAM pins left out
proc core_register_arrivals {} {
  lmap sink [dict get [clock_sinks] core_clk] {
    expr {[[[[lindex $sink 0] getInst] getMaster] isBlock] ? [continue] : [lindex $sink 1]}
  }
}

proc mean {values} {
  expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}
}

proc percentile {values share} {
  set sorted [lsort -real $values]
  lindex $sorted [expr {min([llength $sorted] - 1, int($share * [llength $sorted]))}]
}

proc report_clock_figures {label} {
  set sinks [clock_sinks]
  foreach clock [lsort [dict keys $sinks]] {
    set arrivals [lmap sink [dict get $sinks $clock] { lindex $sink 1 }]
    puts [format "korcula: clocks %s %-8s %5d sinks %.3f to %.3f ns, mean %.3f, spread %.3f ns" $label $clock \
      [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [mean $arrivals] \
      [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]
    dict set means $clock [mean $arrivals]
    foreach sink [dict get $sinks $clock] { set ::sink_domain([[[lindex $sink 0] getInst] getName]) $clock }
  }
  puts [format "korcula: clocks %s sym_clk offset %.3f ns" $label [expr {[dict get $means sym_clk] - [dict get $means core_clk]}]]
}

proc core_leaves {} {
  set leaves {}
  foreach sink [dict get [clock_sinks] core_clk] {
    lassign $sink iterm arrival
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    set net [$iterm getNet]
    set key [$net getId]
    if {![dict exists $leaves $key]} { dict set leaves $key [list $net $arrival {}] }
    lassign [dict get $leaves $key] net latest pins
    dict set leaves $key [list $net [expr {max($latest, $arrival)}] [linsert $pins end $iterm]]
  }
  return $leaves
}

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

# A register behind an inverter sees its rising clock edge after the
# falling one, half a period late.
proc on_falling_edge {inst} {
  set pin [sta::db_to_sta_pin [clock_iterm $inst]]
  expr {[get_property $pin arrival_max_rise] > [get_property $pin arrival_max_fall]}
}

# Insertion delay of the active edge at the slow corner, in ns
proc sample_insertion {inst} {
  set smp_period [get_property [get_clocks smp_clk] period]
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

# A leaf buffer in front of the given loads, sized so that the latest
# arrival of the measured sinks (all the loads unless given) comes
# closest to the target
proc pad_leaf {net loads target name {pins {}}} {
  if {![llength $pins]} { set pins $loads }
  set buffer [buffer_loads $net $loads sg13g2_buf_1 $name]
  set best_master sg13g2_buf_1
  set best_error 1e9
  foreach master {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} {
    $buffer swapMaster [[ord::get_db] findMaster $master]
    set latest [tcl::mathfunc::max {*}[lmap iterm $pins { sink_arrival [sta::db_to_sta_pin $iterm] }]]
    if {abs($latest - $target) < $best_error} {
      set best_master $master
      set best_error [expr {abs($latest - $target)}]
    }
  }
  $buffer swapMaster [[ord::get_db] findMaster $best_master]
  $buffer setDoNotTouch 1
  return $buffer
}

proc arrival_of {iterm} {
  get_property [sta::db_to_sta_pin $iterm] arrival_max_rise
}

# A net earlier than earliest is not taken.
proc move_up {iterm target {earliest -1e9}} {
  set best [$iterm getNet]
  set best_error 1e9
  set net $best
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} break
    set output [lindex [lmap it [$driver getITerms] { expr {[$it isOutputSignal] ? $it : [continue]} }] 0]
    set error [expr {abs([arrival_of $output] - $target)}]
    if {$error < $best_error && [arrival_of $output] >= $earliest &&
        ([llength [input_loads $net]] < 8 || $net eq [$iterm getNet])} {
      set best $net
      set best_error $error
    }
    set input [$driver findITerm A]
    if {![passes_clock $driver] || $input eq "NULL"} break
    set net [$input getNet]
  }
  $iterm disconnect
  $iterm connect $best
  return $best
}
