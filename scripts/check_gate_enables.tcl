# ------------------------------------------------------------------
# check_gate_enables.tcl  Setup of the clock gates' enables
# ------------------------------------------------------------------
#
# openroad -exit scripts/check_gate_enables.tcl, with KORCULA_DEF naming
# the routed layout and KORCULA_SPEF its slow-corner parasitics. A gate's
# clock pin lies above its registers in the tree, so its enable has less
# time than a register's data. Reports the worst setup slack at the
# enables of the tap-word gates and of the other gates, with propagated
# clocks. An enable left untimed or a negative slack fails.
# KORCULA_PERIOD_NS replaces the core clock's period.

source flow/korcula_views.tcl
foreach view [physical_views] { read_lef $view }
read_def $::env(KORCULA_DEF)

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach master $macro_masters {
  read_liberty $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
}
read_sdc constraints/korcula_func.sdc
if {[info exists ::env(KORCULA_PERIOD_NS)]} {
  create_clock -name core_clk -period $::env(KORCULA_PERIOD_NS) [get_ports core_clk]
}
read_spef $::env(KORCULA_SPEF)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------ gates
set groups {words {} others {}}
foreach inst [get_cells *] {
  if {[get_property $inst ref_name] ne "sg13g2_slgcp_1"} continue
  set group [expr {[string match */u_taps/g_word* [get_full_name $inst]] ? "words" : "others"}]
  dict lappend groups $group $inst
}

proc pin_of {inst name} {
  get_pins -of_objects $inst -filter "lib_pin_name == $name"
}

# ------------------------------------------------------------------ report
set failures 0
puts [format "%-7s %5s %9s %s" group gates "slack ns" "worst enable from"]
dict for {group insts} $groups {
  if {![llength $insts]} {
    puts "FAIL $group no clock gates found"
    incr failures
    continue
  }
  set enables [lmap inst $insts { pin_of $inst GATE }]
  set paths [find_timing_paths -to $enables -path_delay max -group_path_count [expr {2 * [llength $enables]}] \
               -endpoint_path_count 1 -unique_paths_to_endpoint]
  set timed {}
  set worst ""
  foreach path $paths {
    dict set timed [get_full_name [get_property $path endpoint]] 1
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} { set worst $path }
  }
  if {[dict size $timed] != [llength $enables]} {
    puts [format "FAIL %-7s %d of %d enables timed" $group [dict size $timed] [llength $enables]]
    incr failures
    continue
  }

  set slack [get_property $worst slack]
  puts [format "%-7s %5d %9.3f %s" $group [llength $insts] $slack [get_full_name [get_property $worst startpoint]]]
  if {$slack < 0} {
    puts [format "FAIL %-7s enable setup slack %.3f ns" $group $slack]
    incr failures
  }
}

if {$failures} {
  puts "check_gate_enables: $failures group(s) failed"
  exit 1
}
puts "check_gate_enables: every clock gate's enable meets setup at the slow corner"
