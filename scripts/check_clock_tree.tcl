# ------------------------------------------------------------------
# check_clock_tree.tcl  Clock arrival, skew and tree depth
# ------------------------------------------------------------------
#
# Inputs: KORCULA_DEF, KORCULA_SPEF, KORCULA_CORNER (slow or fast) and
# KORCULA_MODE (func, capture or shift), one mode a session.

source flow/korcula_views.tcl
source flow/korcula_clock_targets.tcl
foreach view [physical_views] { read_lef $view }
read_def $::env(KORCULA_DEF)

set corner $::env(KORCULA_CORNER)
set mode   $::env(KORCULA_MODE)
set libraries {
  slow {slow_1p08V_125C slow_1p08V_125C slow_1p08V_3p0V_125C}
  fast {fast_1p32V_m40C fast_1p32V_m55C fast_1p32V_3p6V_m40C}
}
if {![dict exists $libraries $corner]} { error "unknown corner $corner" }
if {$mode ni {func capture shift}} { error "unknown mode $mode" }
lassign [dict get $libraries $corner] cells memories pads
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_${cells}.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_${pads}.lib
foreach master $macro_masters {
  read_liberty $kit/sg13g2_sram/lib/${master}_${memories}.lib
}
read_sdc constraints/korcula_${mode}.sdc
read_spef $::env(KORCULA_SPEF)
set_propagated_clock [all_clocks]

set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

# ------------------------------------------------------------------ clock network
# Each domain is walked from its root through buffers, inverters and
# clock gates. The three test clock muxes end the walk, and the domain
# behind each starts again at its output, so that a sink's domain is the
# mux it hangs behind (the core domain hangs behind none).
set roots {
  core u_pad_core_clk/p2c
  smp  u_pad_smp_clk/p2c
  ring u_pad_ring_clk/p2c
}
set mux_roots {
  smp  u_core/u_smp_clk_mux/u_cell
  ring u_core/u_ring_clk_mux/u_cell
  sym  u_core/u_sym_clk_mux/u_cell
}
set domain_clocks {core core_clk sym sym_clk smp smp_clk ring ring_clk}

proc output_of {cell} {
  get_pins -of_objects $cell -filter "direction == output"
}

proc loads_of {pin} {
  get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"
}

# walk DOMAIN ROOT_PIN LEVEL GATED: fills sinks, gates, tree_cells and
# tree_outputs, and returns the depth in buffers and inverters at which
# each mux input was reached
set sinks {}
set gates {}
set tree_cells {}
set tree_outputs {}
proc walk {domain root level gated} {
  global sinks gates tree_cells tree_outputs
  set mux_inputs {}
  set queue [list [list $root $level $gated]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item driver depth behind_gate
    foreach pin [loads_of $driver] {
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if {[regexp {^sg13g2_(buf|inv)_} $master]} {
        dict set tree_cells [get_full_name $cell] [list $domain $behind_gate]
        lappend tree_outputs [get_full_name [output_of $cell]]
        lappend queue [list [output_of $cell] [expr {$depth + 1}] $behind_gate]
      } elseif {[string match sg13g2_slgcp_* $master]} {
        dict set gates [get_full_name $pin] [list $domain $pin]
        lappend tree_outputs [get_full_name [output_of $cell]]
        lappend queue [list [output_of $cell] $depth 1]
      } elseif {[string match sg13g2_mux2_* $master]} {
        dict set mux_inputs [get_full_name $pin] $depth
      } elseif {[get_property $pin is_register_clock]} {
        dict set sinks [get_full_name $pin] [list $domain $pin $depth $behind_gate]
      }
    }
  }
  return $mux_inputs
}

set mux_depths {}
dict for {domain root} $roots {
  set mux_depths [dict merge $mux_depths [walk $domain [get_pins $root] 0 0]]
}
# Behind a mux, levels count on from the functional input, which for the
# sample and ring clocks is their own pad's branch.
dict for {domain mux} $mux_roots {
  set start 0
  if {[dict exists $mux_depths $mux/A0]} { set start [dict get $mux_depths $mux/A0] }
  walk $domain [get_pins $mux/X] $start 0
}

# parasitics of the clock nets
set drivers [concat [lmap {domain root} $roots { set root }] [lmap {domain mux} $mux_roots { string cat $mux/X }] $tree_outputs]
sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
foreach line [lrange [split $annotation \n] 1 end] {
  dict set unannotated [string trim $line] 1
}
set bare [lmap driver $drivers { expr {[dict exists $unannotated $driver] ? $driver : [continue]} }]
if {[llength $bare]} {
  fail [format "parasitics    %d of %d clock nets without parasitics, %s" [llength $bare] [llength $drivers] [lrange $bare 0 2]]
}

# The divider register drives the sym mux's functional input and is timed
# as the generated clock's source, not as a sink.
set divider_pin ""
set driver [get_pins -of_objects [get_nets -of_objects [get_pins u_core/u_sym_clk_mux/u_cell/A0]] \
              -filter "direction == output"]
set divider [get_cells -of_objects $driver]
foreach pin [get_pins -of_objects $divider -filter "direction == input"] {
  if {[get_property $pin is_register_clock]} { set divider_pin $pin }
}
if {$divider_pin eq "" || ![dict exists $sinks [get_full_name $divider_pin]]} {
  fail "divider  no register with a clock from the tree drives u_core/u_sym_clk_mux/A0"
} else {
  set sinks [dict remove $sinks [get_full_name $divider_pin]]
}

# ------------------------------------------------------------------ arrivals
# Arrival of the active edge at a clock pin, early or late, in ns. A rise
# later than the fall comes from the clock's falling edge (a register
# behind an inverter), so half a period is taken off.
proc arrival {pin clock_name kind} {
  set clock [get_clocks -quiet $clock_name]
  if {![llength $clock] || [lsearch -exact [lmap item [get_property $pin clocks] { get_name $item }] $clock_name] < 0} {
    return ""
  }
  set rise [get_property $pin arrival_max_rise]
  set fall [get_property $pin arrival_max_fall]
  if {$rise eq "" || $fall eq ""} { return "" }
  set value [get_property $pin arrival_${kind}_rise]
  if {$rise > $fall} { set value [expr {$value - [get_property $clock period] / 2.0}] }
  return $value
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# spread LABEL CLOCK PINS DERATES: prints one row and returns {min mean
# max spread}, or "" when not measured. Without derates every figure is
# of the late arrivals, because the early analysis still runs about 4%
# below the late one from the ports' driving cell and its smaller slews.
# With derates the spread runs from the earliest early arrival to the
# latest late one.
proc spread {label clock_name pins derates} {
  set early {}
  set late {}
  set missing 0
  foreach pin $pins {
    set low  [arrival $pin $clock_name min]
    set high [arrival $pin $clock_name max]
    if {$low eq "" || $high eq ""} { incr missing; continue }
    lappend early $low
    lappend late $high
  }
  if {![llength $pins] || $missing} {
    fail [format "%-14s %d pins, %d without a propagated %s" $label [llength $pins] $missing $clock_name]
    return ""
  }
  set low [tcl::mathfunc::min {*}[expr {$derates eq "none" ? $late : $early}]]
  set high [tcl::mathfunc::max {*}$late]
  set middle [mean $late]
  set first [lsearch -exact [expr {$derates eq "none" ? $late : $early}] $low]
  set last  [lsearch -exact $late $high]
  puts [format "%-14s %-9s %6d %-5s %8.3f %8.3f %8.3f %9.3f  %s .. %s" $label $clock_name [llength $pins] $derates \
    $low $middle $high [expr {$high - $low}] [get_full_name [lindex $pins $first]] [get_full_name [lindex $pins $last]]]
  list $low $middle $high [expr {$high - $low}]
}

proc heading {title} {
  puts ""
  puts $title
  puts [format "%-14s %-9s %6s %-5s %8s %8s %8s %9s  %s" group clock pins derate "min ns" "mean ns" "max ns" "spread ns" "earliest .. latest"]
}

# The registers that the sample ports reach, of both edges
proc sample_pins {} {
  set pins {}
  set paths [find_timing_paths -from [get_ports {smp_data[*] smp_sync}] -path_delay max \
               -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  foreach path $paths {
    set cell [get_cells -of_objects [get_property $path endpoint]]
    foreach pin [get_pins -quiet -of_objects $cell -filter "is_register_clock==1"] {
      dict set pins [get_full_name $pin] $pin
    }
  }
  dict values $pins
}

proc pins_of_domain {domain} {
  global sinks
  set pins {}
  dict for {name sink} $sinks {
    if {[lindex $sink 0] eq $domain} { lappend pins [lindex $sink 1] }
  }
  return $pins
}

# ------------------------------------------------------------------ measure
# Each figure is taken with the constraints' derates and again with them
# unset. The targets hold for the figures without derates.
set figures {}
set domains {core sym smp ring}
foreach derates {sdc none} {
  if {$derates eq "none"} { unset_timing_derate }
  puts ""
  puts "mode $mode, corner $corner, derates [expr {$derates eq "sdc" ? "of the constraints" : "unset"}]"

  if {$mode eq "func"} {
    heading "sinks by clock"
    foreach domain $domains {
      set clock_name [dict get $domain_clocks $domain]
      dict set figures $derates $domain [spread $domain $clock_name [pins_of_domain $domain] $derates]
    }
    set registers {}
    set memories {}
    foreach pin [pins_of_domain core] {
      if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} { lappend memories $pin } else { lappend registers $pin }
    }
    dict set figures $derates core_registers [spread "core regs" core_clk $registers $derates]
    dict set figures $derates core_srams [spread "core SRAMs" core_clk $memories $derates]

    set samples [sample_pins]
    set unknown [lmap pin $samples { expr {[dict exists $sinks [get_full_name $pin]] ? [continue] : [get_full_name $pin]} }]
    if {[llength $unknown]} {
      fail [format "samples        %d sample registers not on the smp_clk tree %s" [llength $unknown] [lrange $unknown 0 2]]
    }
    set rising {}
    set falling {}
    foreach pin $samples {
      if {[get_property $pin arrival_max_rise] > [get_property $pin arrival_max_fall]} {
        lappend falling $pin
      } else {
        lappend rising $pin
      }
    }
    spread "samples rise" smp_clk $rising $derates
    spread "samples fall" smp_clk $falling $derates
    dict set figures $derates samples [spread samples smp_clk $samples $derates]

    heading "gates and divider"
    foreach domain $domains {
      set pins {}
      dict for {name gate} $gates {
        if {[lindex $gate 0] eq $domain} { lappend pins [lindex $gate 1] }
      }
      if {[llength $pins]} { spread "gates $domain" [dict get $domain_clocks $domain] $pins $derates }
    }
    if {$divider_pin ne ""} { spread divider core_clk [list $divider_pin] $derates }
  } else {
    heading "sinks by domain, all on core_clk"
    foreach domain $domains {
      dict set figures $derates $domain [spread $domain core_clk [pins_of_domain $domain] $derates]
    }
    heading "gates and divider"
    spread gates core_clk [lmap {name gate} $gates { lindex $gate 1 }] $derates
    if {$divider_pin ne ""} { spread divider core_clk [list $divider_pin] $derates }
  }
}

# ------------------------------------------------------------------ tree cells
# Levels count the buffers and inverters from the clock's root to a sink,
# so a gated sink's levels include those above its gate.
if {$mode eq "func"} {
  puts ""
  puts "buffers and inverters by clock"
  puts [format "%-9s %-6s %7s %6s %10s %10s" clock branch cells sinks "min level" "max level"]
  foreach domain $domains {
    foreach branch {free gated} {
      set behind [expr {$branch eq "gated"}]
      set count 0
      dict for {name cell} $tree_cells {
        if {$cell eq [list $domain $behind]} { incr count }
      }
      set levels {}
      dict for {name sink} $sinks {
        lassign $sink sink_domain pin depth sink_gated
        if {$sink_domain eq $domain && $sink_gated == $behind} { lappend levels $depth }
      }
      if {![llength $levels]} {
        puts [format "%-9s %-6s %7d %6d %10s %10s" [dict get $domain_clocks $domain] $branch $count 0 - -]
        continue
      }
      puts [format "%-9s %-6s %7d %6d %10d %10d" [dict get $domain_clocks $domain] $branch $count [llength $levels] \
        [tcl::mathfunc::min {*}$levels] [tcl::mathfunc::max {*}$levels]]
    }
  }
  puts [format "%-9s %-6s %7d %6d" all "" [dict size $tree_cells] [dict size $sinks]]
  set memories 0
  set spares 0
  dict for {name sink} $sinks {
    if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects [lindex $sink 1]] ref_name]]} { incr memories }
    if {[string match spare_* $name]} { incr spares }
  }
  puts "sinks: $memories SRAM clock pins, $spares spare flops, [dict size $gates] clock gates apart"
}

# ------------------------------------------------------------------ targets
# Targets hold at the slow corner, for the figures without derates. The
# sym_clk offset counts either way.
proc target {name value} {
  global clock_targets
  set limit [dict get $clock_targets ${name}_ns]
  set verdict [expr {abs($value) <= $limit ? "PASS" : "FAIL"}]
  puts [format "%s %s %.3f %.3f" $verdict $name $value $limit]
  if {$verdict eq "FAIL"} { global failures; incr failures }
}

puts ""
set measured [expr {[dict exists $figures none] ? [dict get $figures none] : {}}]
if {$mode eq "func"} {
  # The SRAM pins count at their arrival plus the planned offset.
  set registers [dict get $measured core_registers]
  set memories [dict get $measured core_srams]
  if {$registers ne "" && $memories ne ""} {
    set early [dict get $planned_skew sram_early_ns]
    lassign $registers low middle high
    lassign $memories memory_low memory_middle memory_high
    set skew [expr {max($high, $memory_high + $early) - min($low, $memory_low + $early)}]
    set offset [expr {$memory_middle - $middle + $early}]
    puts [format "core skew with the SRAMs %.3f ns ahead as planned: %.3f ns, SRAM mean %.3f ns from its plan" $early $skew $offset]
    dict set measured core [list {} {} {} $skew]
    if {$corner eq "slow"} { target sram_offset $offset } else { puts [format "sram_offset %.3f (no target at %s)" $offset $corner] }
  } else {
    fail "core registers or SRAM pins not measured"
  }
  foreach {name domain} {core_skew core sym_skew sym ring_skew ring sample_spread samples} {
    if {![dict exists $measured $domain] || [dict get $measured $domain] eq ""} continue
    set value [lindex [dict get $measured $domain] 3]
    if {$corner eq "slow"} { target $name $value } else { puts [format "%s %.3f (no target at %s)" $name $value $corner] }
  }
  if {[dict get $measured sym] ne "" && $registers ne ""} {
    set offset [expr {[lindex [dict get $measured sym] 1] - [lindex $registers 1]}]
    if {$corner eq "slow"} { target sym_offset $offset } else { puts [format "sym_offset %.3f (no target at %s)" $offset $corner] }
  }
} else {
  set means {}
  foreach domain $domains {
    if {[dict get $measured $domain] ne ""} { dict set means $domain [lindex [dict get $measured $domain] 1] }
  }
  if {[dict size $means] == [llength $domains]} {
    set values [dict values $means]
    set difference [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
    puts [format "domain means, %s: %s" $mode [join [lmap {domain value} $means { format "%s %.3f" $domain $value }] ", "]]
    if {$corner eq "slow"} {
      target test_domains $difference
    } else {
      puts [format "test_domains %.3f (no target at %s)" $difference $corner]
    }
  }
}

if {$failures} {
  puts "check_clock_tree: $failures failure(s) in the $mode mode at the $corner corner"
  exit 1
}
puts "check_clock_tree: $mode mode measured at the $corner corner"
