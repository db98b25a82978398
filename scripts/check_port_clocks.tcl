# ------------------------------------------------------------------
# check_port_clocks.tcl  Clock skew and insertion delay at port registers
# ------------------------------------------------------------------
#
# openroad -exit scripts/check_port_clocks.tcl, with KORCULA_DEF naming
# the routed layout, KORCULA_SPEF its parasitics and KORCULA_CORNER the
# corner (slow or fast). Reports, for each port group, the insertion delay
# of the active clock edge at the registers that the ports reach and its
# spread. A group whose registers are not found or get no propagated
# clock fails, and so does a sample bus whose clocks spread over 150 ps.

source flow/korcula_views.tcl
foreach view [physical_views] { read_lef $view }
read_def $::env(KORCULA_DEF)

set corner $::env(KORCULA_CORNER)
set libraries {
  slow {slow_1p08V_125C slow_1p08V_125C slow_1p08V_3p0V_125C}
  fast {fast_1p32V_m40C fast_1p32V_m55C fast_1p32V_3p6V_m40C}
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

# ------------------------------------------------------------------ port groups
# Inputs count at the registers that capture them, outputs at the
# registers that launch them.
set groups {
  samples {from {smp_data[*] smp_sync}}
  symbols {to   {sym_data[*] sym_valid sym_seg sym_field}}
  ring_in {from {ring_din ring_load}}
  ring_out {to  {ring_dout}}
}

# The register instances at the far end of the ports' timing paths.
proc port_registers {direction ports} {
  set registers {}
  set paths [find_timing_paths -$direction [get_ports $ports] -path_delay max \
               -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  foreach path $paths {
    set pin [get_property $path [expr {$direction eq "from" ? "endpoint" : "startpoint"}]]
    if {[get_property $pin is_port]} continue
    set inst [get_cells -of_objects $pin]
    set clock_pins [get_pins -quiet -of_objects $inst -filter "is_register_clock==1"]
    if {[llength $clock_pins]} { dict set registers [get_full_name $inst] [lindex $clock_pins 0] }
  }
  return $registers
}

# Insertion delay of the rising edge at a register's clock pin, in ns.
# A rise that comes later than the fall was launched by the clock's
# falling edge, half a period after its rising one.
proc insertion {pin} {
  set rise [get_property $pin arrival_max_rise]
  set fall [get_property $pin arrival_max_fall]
  set clocks [get_property $pin clocks]
  if {$rise eq "" || $fall eq "" || ![llength $clocks]} { return "" }
  set period [get_property [lindex $clocks 0] period]
  if {$rise > $fall} { set rise [expr {$rise - $period / 2.0}] }
  return $rise
}

# ------------------------------------------------------------------ report
# The sample bus is captured on both edges, and its window and the hold
# padding on its inputs both pay for any spread of the capture clocks.
set spread_limits {samples 0.150}

set failures 0
puts [format "%-8s %-9s %9s %9s %9s %9s %s" group registers "min ns" "mean ns" "max ns" "skew ns" corner]
foreach {group spec} $groups {
  lassign $spec direction ports
  set registers [port_registers $direction $ports]
  set delays {}
  set unclocked {}
  dict for {name pin} $registers {
    set delay [insertion $pin]
    if {$delay eq ""} { lappend unclocked $name } else { lappend delays $delay }
  }
  if {![dict size $registers] || [llength $unclocked]} {
    puts [format "FAIL %-8s %d registers, %d without a propagated clock %s" \
      $group [dict size $registers] [llength $unclocked] [lrange $unclocked 0 3]]
    incr failures
    continue
  }
  set low  [tcl::mathfunc::min {*}$delays]
  set high [tcl::mathfunc::max {*}$delays]
  set mean [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
  puts [format "%-8s %9d %9.3f %9.3f %9.3f %9.3f %s" $group [llength $delays] $low $mean $high [expr {$high - $low}] $corner]
  if {[dict exists $spread_limits $group] && $high - $low > [dict get $spread_limits $group]} {
    puts [format "FAIL %-8s clock spread %.3f ns over the limit of %.3f ns" $group [expr {$high - $low}] [dict get $spread_limits $group]]
    incr failures
  }
}

if {$failures} {
  puts "check_port_clocks: $failures group(s) failed"
  exit 1
}
puts "check_port_clocks: every port group measured at the $corner corner"
