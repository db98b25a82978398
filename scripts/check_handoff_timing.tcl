# ------------------------------------------------------------------
# check_handoff_timing.tcl  Hand-off Liberty arcs against the layout
# ------------------------------------------------------------------

source flow/korcula_views.tcl
foreach view [physical_views] { read_lef $view }
read_def $::env(KORCULA_DEF)

set corner $::env(KORCULA_CORNER)
set libraries {
  slow_1p08V_125C {slow_1p08V_125C  slow_1p08V_125C  slow_1p08V_3p0V_125C}
  typ_1p20V_25C   {typ_1p20V_25C    typ_1p20V_25C    typ_1p2V_3p3V_25C}
  fast_1p32V_m40C {fast_1p32V_m40C  fast_1p32V_m55C  fast_1p32V_3p6V_m40C}
}
if {![dict exists $libraries $corner]} { error "unknown corner $corner" }
lassign [dict get $libraries $corner] cells memories pads
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_${cells}.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_${pads}.lib
foreach master $macro_masters {
  read_liberty $kit/sg13g2_sram/lib/${master}_${memories}.lib
}
read_sdc constraints/korcula_func.sdc
read_spef $::env(KORCULA_SPEF)
set_propagated_clock [all_clocks]

# The views are written without the SDC's derates, so the layout is
# timed without them here too.
unset_timing_derate

# ------------------------------------------------------------------ Liberty reader
proc liberty_tokens {text} {
  regsub -all {/\*.*?\*/} $text { } text
  regsub -all {\\\n} $text { } text
  set tokens [regexp -all -inline {"[^"]*"|[(){}:;,]|[^\s(){}:;,"]+} $text]
  set rest [regsub -all {"[^"]*"|[(){}:;,]|[^\s(){}:;,"]+} $text {}]
  if {[string trim $rest] ne ""} { error "unreadable text in the view: [string range [string trim $rest] 0 40]" }
  return $tokens
}

proc unquote {token} { string trim $token {"} }

# A group is a dict of its type, arguments, attributes and groups.
proc liberty_body {tokens positionName} {
  upvar $positionName position
  set attributes {}
  set groups {}
  while {$position < [llength $tokens]} {
    set name [lindex $tokens $position]
    if {$name eq "\}"} { incr position; return [list $attributes $groups] }
    set next [lindex $tokens [incr position]]
    incr position
    if {$next eq ":"} {
      set value {}
      while {[set token [lindex $tokens $position]] ne ";"} {
        if {$position >= [llength $tokens] || $token in {\{ \}}} { error "attribute $name has no end" }
        lappend value [unquote $token]
        incr position
      }
      incr position
      dict set attributes $name [join $value " "]
      continue
    }
    if {$next ne "("} { error "unexpected '$next' after $name" }
    set arguments {}
    while {[set token [lindex $tokens $position]] ne ")"} {
      if {$position >= [llength $tokens] || $token in {\{ \} ;}} { error "$name has no closing parenthesis" }
      if {$token ne ","} { lappend arguments [unquote $token] }
      incr position
    }
    set after [lindex $tokens [incr position]]
    incr position
    if {$after eq "\{"} {
      lassign [liberty_body $tokens position] inner_attributes inner_groups
      lappend groups [dict create type $name arguments $arguments attributes $inner_attributes groups $inner_groups]
    } elseif {$after eq ";"} {
      dict set attributes $name $arguments
    } else {
      error "unexpected '$after' after $name (...)"
    }
  }
  error "the view ends inside a group"
}

proc read_view {path} {
  set file [open $path]
  set tokens [liberty_tokens [read $file]]
  close $file
  set position 0
  lassign [liberty_body [concat $tokens "\}"] position] attributes groups
  if {$position != [llength $tokens] + 1 || [llength $groups] != 1} { error "$path holds no single library group" }
  return [lindex $groups 0]
}

proc subgroups {group type} {
  set found {}
  foreach inner [dict get $group groups] {
    if {[dict get $inner type] eq $type} { lappend found $inner }
  }
  return $found
}

proc numbers {text} {
  set values [split [string map {" " ""} $text] ,]
  foreach value $values {
    if {![string is double -strict $value]} { error "'$value' is no number" }
  }
  return $values
}

# ------------------------------------------------------------------ table lookup
# Linear in each variable between the table's points and beyond its ends,
# as the timer reads a table.
proc interpolate {index values x} {
  if {[llength $index] != [llength $values]} { error "a table row does not match its index" }
  if {[llength $index] == 1} { return [lindex $values 0] }
  set segment 0
  while {$segment < [llength $index] - 2 && $x > [lindex $index $segment+1]} { incr segment }
  lassign [lrange $index $segment $segment+1] x0 x1
  lassign [lrange $values $segment $segment+1] y0 y1
  expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}
}

proc table_value {table templates slew load} {
  set template [lindex [dict get $table arguments] 0]
  set attributes [dict get $table attributes]
  if {![dict exists $attributes values]} { error "[dict get $table type] has no values" }
  set rows [lmap row [dict get $attributes values] { numbers $row }]
  if {$template eq "scalar"} { return [lindex $rows 0 0] }
  if {![dict exists $templates $template]} { error "template $template is not in the view" }

  set axes {}
  foreach axis {1 2} {
    set shape [dict get $templates $template]
    if {![dict exists $shape variable_$axis]} break
    set variable [dict get $shape variable_$axis]
    switch $variable {
      input_net_transition - related_pin_transition { set x $slew }
      total_output_net_capacitance                  { set x $load }
      default { error "template $template varies with $variable" }
    }
    if {[dict exists $attributes index_$axis]} {
      set index [numbers [lindex [dict get $attributes index_$axis] 0]]
    } else {
      set index [numbers [lindex [dict get $shape index_$axis] 0]]
    }
    lappend axes $index $x
  }

  switch [llength $axes] {
    2 {
      lassign $axes index x
      return [interpolate $index [lindex $rows 0] $x]
    }
    4 {
      lassign $axes index_1 x1 index_2 x2
      set column [lmap row $rows { interpolate $index_2 $row $x2 }]
      return [interpolate $index_1 $column $x1]
    }
  }
  error "template $template has no variable"
}

# ------------------------------------------------------------------ view arcs
set view [read_view $::env(KORCULA_LIB)]
set templates {}
foreach template [subgroups $view lu_table_template] {
  dict set templates [lindex [dict get $template arguments] 0] [dict get $template attributes]
}
set cells [subgroups $view cell]
if {[llength $cells] != 1} { error "the view holds [llength $cells] cells" }

proc pins_of {group} {
  set pins [subgroups $group pin]
  foreach bus [subgroups $group bus] { lappend pins {*}[pins_of $bus] }
  return $pins
}
set view_pins {}
foreach pin [pins_of [lindex $cells 0]] {
  dict set view_pins [lindex [dict get $pin arguments] 0] $pin
}

# The late arc of an output from a clock port's rising edge. The early
# arc is the one with an sdf_cond.
proc late_arc {pin clock_port} {
  set arcs {}
  foreach timing [subgroups $pin timing] {
    set attributes [dict get $timing attributes]
    if {[dict exists $attributes sdf_cond]} continue
    if {![dict exists $attributes related_pin] || [dict get $attributes related_pin] ne $clock_port} continue
    if {![dict exists $attributes timing_type] || [dict get $attributes timing_type] ne "rising_edge"} continue
    lappend arcs $timing
  }
  return $arcs
}

# ------------------------------------------------------------------ comparison
# The tables step 3 to 5 pF in load, and the router's timer and this one
# differ by up to about 10 ps on the same SPEF. A limit of 30 ps allows
# both, and a missing clock insertion (0.9 to 2.2 ns) cannot pass it.
set tolerance 0.030
set clock_port core_clk
set outputs {}
foreach port [get_ports {sym_data[*]}] { dict set outputs [get_full_name $port] $port }

# The SDC's driving cell delays the clock at its port, so the output is
# timed from the port's own line of the path, where the view's arc
# starts.
proc timed_from {port edge clock_port} {
  with_output_to_variable report [list report_checks -${edge}_to $port -path_delay max -format full_clock_expanded -digits 4]
  set number {-?[0-9]+\.[0-9]+}
  if {![regexp "($number) \\^ $clock_port \\(in\\)" $report -> start]} { return "" }
  if {![regexp "($number) +data arrival time" $report -> arrival]} { return "" }
  expr {$arrival - $start}
}

set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

puts [format "%-12s %-4s %9s %9s %9s %9s %8s" port edge "slew ns" "load pF" "view ns" "timer ns" "diff ps"]
set worst 0.0
set worst_at ""
if {![dict size $outputs]} { fail "no sym_data port in the layout" }
set slew [get_property [get_ports $clock_port] slew_max_rise]
foreach name [lsort -dictionary [dict keys $outputs]] {
  set port [dict get $outputs $name]
  if {![dict exists $view_pins $name]} { fail "$name is not in the view"; continue }
  set arcs [late_arc [dict get $view_pins $name] $clock_port]
  if {[llength $arcs] != 1} { fail "$name has [llength $arcs] late arcs from $clock_port in the view"; continue }
  set load [sta::capacitance_sta_ui [expr {[sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]}]]

  foreach edge {rise fall} {
    set tables [subgroups [lindex $arcs 0] cell_$edge]
    if {[llength $tables] != 1} { fail "$name $edge has [llength $tables] cell_$edge tables"; continue }
    set modelled [table_value [lindex $tables 0] $templates $slew $load]

    set timed [timed_from $port $edge $clock_port]
    if {$timed eq "" || $slew eq ""} { fail "$name $edge is not timed from $clock_port"; continue }

    set difference [expr {$modelled - $timed}]
    puts [format "%-12s %-4s %9.3f %9.2f %9.3f %9.3f %8.0f" $name $edge $slew $load $modelled $timed [expr {$difference * 1000}]]
    if {abs($difference) > $tolerance} {
      fail [format "%s %s view %.3f ns, timer %.3f ns, %.0f ps apart" $name $edge $modelled $timed [expr {$difference * 1000}]]
    }
    if {abs($difference) >= abs($worst)} {
      set worst $difference
      set worst_at "$name $edge"
    }
  }
}

if {$failures} {
  puts "check_handoff_timing: $failures arc(s) failed at $corner, limit [expr {round($tolerance * 1000)}] ps"
  exit 1
}
puts [format "PASS handoff_timing %s every sym_data arc within %.0f ps of the timer, worst %.0f ps at %s" \
  $corner [expr {$tolerance * 1000}] [expr {$worst * 1000}] $worst_at]
