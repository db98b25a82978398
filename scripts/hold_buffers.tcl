# ------------------------------------------------------------------
# hold_buffers.tcl  Hold buffers of one layout stage, by cause
# ------------------------------------------------------------------

source flow/korcula_views.tcl

set flow_dir $::env(KORCULA_FLOW_DIR)
set stage    $::env(KORCULA_STAGE)
set table    $::env(KORCULA_HOLD_TABLE)

# ------------------------------------------------------------------ stages
# Each layout stage from the clock tree on, the stage before it and the
# parasitics that its repair saw. The tree stage's repair ran with
# 0.15 ns more hold uncertainty at the SRAM clock pins, in the
# functional mode.
set stages {
  7_cts    {previous 6_spares parasitics placement    sram_uncertainty 0.15}
  8_groute {previous 7_cts    parasitics global_route sram_uncertainty 0.0}
  9_route  {previous 8_groute parasitics placement    sram_uncertainty 0.0}
  10_eco   {previous 9_route  parasitics 10_eco_before.spef sram_uncertainty 0.0}
}
if {![dict exists $stages $stage]} { error "unknown stage $stage" }
set settings [dict get $stages $stage]

set stage_def    $flow_dir/$stage.def
set previous_def $flow_dir/[dict get $settings previous].def
set stage_log    $flow_dir/$stage.log
foreach file [list $stage_def $previous_def $stage_log] {
  if {![file readable $file]} {
    puts "FAIL $stage: $file is missing"
    exit 1
  }
}

# ------------------------------------------------------------------ hold buffers and port delays of the previous stage
# Only the component names are needed, so the DEF is scanned as text.
proc component_names {def pattern} {
  set names {}
  set in [open $def]
  set inside 0
  while {[gets $in line] >= 0} {
    if {[string match "COMPONENTS *" $line]} {
      set inside 1
    } elseif {[string match "END COMPONENTS*" $line]} {
      break
    } elseif {$inside && [regexp "^\\s*-\\s+($pattern\\S*)\\s" $line -> name]} {
      dict set names $name 1
    }
  }
  close $in
  return $names
}
set previous_holds [component_names $previous_def hold]
set previous_ports [component_names $previous_def port_delay_]

# ------------------------------------------------------------------ repair passes
# Each "Inserted N hold buffers" line of the stage log is one pass of
# the repair. The repair numbers its buffers in the order it makes them,
# so the new buffers are shared out over the passes in name order.
set passes {}
set in [open $stage_log]
while {[gets $in line] >= 0} {
  if {[regexp {Inserted ([0-9]+) hold buffers} $line -> count]} { lappend passes $count }
}
close $in

# ------------------------------------------------------------------ stage layout
foreach view [physical_views] { read_lef $view }
read_def $stage_def
set block [ord::get_db_block]

proc plain {name} { string map {\\ ""} $name }

set new_buffers {}
set kept 0
set port_delays 0
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  if {[string match port_delay_* $name] && ![dict exists $previous_ports $name]} { incr port_delays }
  if {![string match hold* $name]} continue
  if {[dict exists $previous_holds $name]} {
    incr kept
  } else {
    lappend new_buffers $inst
  }
}
set removed [expr {[dict size $previous_holds] - $kept}]
set new_buffers [lsort -command {apply {{a b} {
  set index_a 0
  set index_b 0
  regexp {([0-9]+)$} [$a getName] -> index_a
  regexp {([0-9]+)$} [$b getName] -> index_b
  expr {$index_a - $index_b}
}}} $new_buffers]

set buffer_names [lmap inst $new_buffers { plain [$inst getName] }]
set masters {}
foreach inst $new_buffers { dict set masters [plain [$inst getName]] [[$inst getMaster] getName] }

set pass_of {}
set pass 1
set left [expr {[llength $passes] ? [lindex $passes 0] : 0}]
foreach inst $new_buffers {
  while {$left == 0 && $pass < [llength $passes]} {
    incr pass
    set left [lindex $passes [expr {$pass - 1}]]
  }
  dict set pass_of [plain [$inst getName]] [expr {$left > 0 ? $pass : "none"}]
  incr left -1
}

set out [open $table w]
puts $out [format "# stage %s new %d logged %s removed %d port_delays %d" $stage [llength $new_buffers] \
  [expr {[llength $passes] ? [join $passes +] : 0}] $removed $port_delays]
puts $out [join {buffer master pass mode cause launch capture startpoint endpoint slack_before endpoints} "\t"]
if {![llength $new_buffers]} {
  close $out
  puts "korcula: $stage has no new hold buffers"
  exit 0
}

# ------------------------------------------------------------------ clock domains
# A register belongs to the functional domain of the test clock mux that
# it hangs behind, or to core_clk when its clock comes straight from the
# core_clk pad. The walk goes back through buffers, inverters, clock
# gates and the pad.
set mux_domains {
  u_core/u_smp_clk_mux/u_cell  smp_clk
  u_core/u_ring_clk_mux/u_cell ring_clk
  u_core/u_sym_clk_mux/u_cell  sym_clk
}
set net_domains {}

proc net_domain {net} {
  global mux_domains net_domains
  set walked {}
  set domain unknown
  while {$net ne "NULL"} {
    set id [$net getId]
    if {[dict exists $net_domains $id]} {
      set domain [dict get $net_domains $id]
      break
    }
    if {[dict exists $walked $id]} break
    dict set walked $id 1
    if {"core_clk" in [lmap bterm [$net getBTerms] { $bterm getName }]} {
      set domain core_clk
      break
    }
    set next NULL
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      set name [plain [$driver getName]]
      if {[dict exists $mux_domains $name]} {
        set domain [dict get $mux_domains $name]
        break
      }
      foreach pin {CLK A pad} {
        set input [$driver findITerm $pin]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
          set next [$input getNet]
          break
        }
      }
    }
    if {$domain ne "unknown"} break
    set net $next
  }
  foreach id [dict keys $walked] { dict set net_domains $id $domain }
  return $domain
}

set register_domains {}
foreach inst [$block getInsts] {
  foreach pin {CLK A_CLK} {
    set clock [$inst findITerm $pin]
    if {$clock ne "NULL" && [$clock getNet] ne "NULL"} {
      dict set register_domains [plain [$inst getName]] [net_domain [$clock getNet]]
    }
  }
}

# ------------------------------------------------------------------ timing views
set libraries [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                    $kit/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib]
foreach master $macro_masters { lappend libraries $kit/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib }
foreach library $libraries { read_liberty $library }
set library_names [lmap library [get_libs *] { get_name $library }]

# Port budgets count from the registers' mean clock arrival, as behind
# the tree in the flow.
set ::clock_tree_built 1
set_mode func
define_scene fast -mode func -liberty $library_names
read_sdc constraints/korcula_func.sdc
set_propagated_clock [all_clocks]
set_mode capture
define_scene capture_fast -mode capture -liberty $library_names
read_sdc -mode capture constraints/korcula_capture.sdc
set_propagated_clock [all_clocks]
suppress_message STA 1010

source $platform/setRC.tcl
set_wire_rc -signal -layers {Metal2 Metal3 Metal4 Metal5}
set_wire_rc -clock  -layers {Metal3 Metal4 Metal5}

proc time_stage {} {
  global settings flow_dir stage
  set parasitics [dict get $settings parasitics]
  if {$parasitics eq "placement"} {
    estimate_parasitics -placement
  } elseif {$parasitics eq "global_route"} {
    # The flow's routing layers and adjustments of the global route stage
    set_routing_layers -signal Metal2-Metal5 -clock Metal3-Metal5
    set_global_routing_layer_adjustment Metal2 0.65
    set_global_routing_layer_adjustment Metal3 0.5
    set_global_routing_layer_adjustment Metal4-Metal5 0.15
    global_route -allow_congestion
    estimate_parasitics -global_routing
  } else {
    if {![file readable $flow_dir/$parasitics]} {
      puts "FAIL $stage: $flow_dir/$parasitics is missing"
      exit 1
    }
    read_spef $flow_dir/$parasitics
  }
}

# ------------------------------------------------------------------ paths through each buffer
# The stage as saved, so that every buffer is in place: the worst hold
# path through its output to each endpoint that it feeds, in each mode.
# Placement parasitics are enough to find the paths.
estimate_parasitics -placement
set scenes {fast func capture_fast capture}
set through {}
set endpoint_pins {}
foreach inst $new_buffers {
  set name [plain [$inst getName]]
  set output [get_pins $name/X]
  foreach {scene mode} $scenes {
    set paths [find_timing_paths -through $output -path_delay min -scenes $scene \
                 -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    foreach path $paths {
      set start [get_property $path startpoint]
      set end   [get_property $path endpoint]
      set end_name [get_full_name $end]
      dict set endpoint_pins $end_name $end
      set launch_clock  [get_property $path startpoint_clock]
      set capture_clock [get_property $path endpoint_clock]
      dict set through $name $mode $end_name [list [get_full_name $start] [get_property $start is_port] \
        [expr {$launch_clock eq "" ? "none" : [get_name $launch_clock]}] \
        [expr {$capture_clock eq "" ? "none" : [get_name $capture_clock]}] [get_property $end is_port]]
    }
  }
}

# ------------------------------------------------------------------ stage without its new buffers
# Each new buffer's loads go back on its input net, as before the repair.
# The input net keeps the name that it had in the previous stage, so a
# SPEF of the stage before the repair still fits it. A buffer with an
# open input or output stays, and no path runs through it.
foreach inst $new_buffers {
  set input  [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  if {$input eq "NULL" || $output eq "NULL"} continue
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $input
  }
  foreach bterm [$output getBTerms] {
    $bterm disconnect
    $bterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# The flow sets the SRAM uncertainty with the functional mode current.
# The open tool takes constraints into the mode of its command scene,
# which set_mode does not move, so that scene is set by name.
set sram_uncertainty [dict get $settings sram_uncertainty]
if {$sram_uncertainty > 0} {
  sta::set_cmd_scene fast
  set sram_clock_pins [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] -filter "name =~ *CLK"]
  set_clock_uncertainty -hold $sram_uncertainty $sram_clock_pins
}
time_stage

# Hold slack of every endpoint that a new buffer serves, in each mode
set slack_before {}
set pins [dict values $endpoint_pins]
foreach {scene mode} $scenes {
  foreach path [find_timing_paths -to $pins -path_delay min -scenes $scene \
                  -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    dict set slack_before $mode [get_full_name [get_property $path endpoint]] [get_property $path slack]
  }
}

# ------------------------------------------------------------------ causes
# A buffer counts in the mode whose endpoint through it was worst before
# the repair, and takes its launch and capture from the path to that
# endpoint. It is margin padding when every endpoint that it serves, in
# every mode that reaches it, met hold before the repair.
proc domain_of {mode point is_port clock} {
  global register_domains
  if {$is_port} { return "$clock port" }
  if {$mode eq "func"} { return $clock }
  set register [file dirname $point]
  expr {[dict exists $register_domains $register] ? [dict get $register_domains $register] : "unknown"}
}

# The forwarded sym_clk_out belongs to the sym_clk domain.
proc same_domain {launch capture} {
  set launch  [string map {sym_clk_out sym_clk} [lindex $launch 0]]
  set capture [string map {sym_clk_out sym_clk} [lindex $capture 0]]
  expr {$launch eq $capture}
}

set unclassified 0
foreach name $buffer_names {
  set worst {}
  set all_met 1
  set served 0
  set missing 0
  foreach mode {func capture} {
    if {![dict exists $through $name $mode]} continue
    dict for {end_name record} [dict get $through $name $mode] {
      incr served
      if {![dict exists $slack_before $mode $end_name]} {
        incr missing
        continue
      }
      set slack [dict get $slack_before $mode $end_name]
      if {$slack < 0} { set all_met 0 }
      if {![llength $worst] || $slack < [lindex $worst 2]} { set worst [list $mode $end_name $slack $record] }
    }
  }

  set cause unclassified
  lassign {none none none none none none} mode launch capture start end slack
  if {[llength $worst] && !$missing} {
    lassign $worst mode end slack record
    lassign $record start start_is_port launch_clock capture_clock end_is_port
    set launch  [domain_of $mode $start $start_is_port $launch_clock]
    set capture [domain_of $mode $end $end_is_port $capture_clock]
    if {"unknown" in [list $launch $capture]} {
      set cause unclassified
    } elseif {$all_met} {
      set cause padding
    } elseif {$start_is_port} {
      set cause ports
    } elseif {[same_domain $launch $capture]} {
      set cause inside
    } else {
      set cause between
    }
    set slack [format %.4f $slack]
  }
  if {$cause eq "unclassified"} { incr unclassified }
  puts $out [join [list $name [dict get $masters $name] [dict get $pass_of $name] $mode $cause \
    $launch $capture $start $end $slack $served] "\t"]
}
close $out
puts "korcula: $stage [llength $new_buffers] new hold buffers, $unclassified unclassified"
