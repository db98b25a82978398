# ------------------------------------------------------------------
# check_spares.tcl  Spare-cell share and reach
# ------------------------------------------------------------------
#
# openroad -exit scripts/check_spares.tcl, with KORCULA_DEF naming the
# layout. Spare cells are named spare_GROUP_INDEX and their tie cells
# spare_GROUP_tie_INDEX. Prints PASS or FAIL; any FAIL ends with exit 1.

source flow/korcula_views.tcl
foreach view [physical_views] { read_lef $view }
read_def $::env(KORCULA_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spare_least 0.015
set reach_most  200.0
set failures 0

proc result {ok rule text} {
  global failures
  puts [format "%s %-8s %s" [expr {$ok ? "PASS" : "FAIL"}] $rule $text]
  if {!$ok} { incr failures }
}

proc center {inst} {
  global dbu
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# A spare is in use once a pin of it is on a net other than its group's
# tie nets and the clock leaf that it was built on.
proc in_use {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT" || ![string match spare_*_tie_*_low [$net getName]]} { return 1 }
  }
  return 0
}

# ------------------------------------------------------------------ census
# Instances are the standard cells with logic: filler and decap cells,
# the free spares and their ties are left out of the count, and spares in
# use count as logic. A group serves while it holds a free spare.
set logic {}
set spares 0
set used 0
set groups {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore]} continue
  set name [$inst getName]
  if {[regexp {^spare_([0-9]+)_[0-9]+$} $name -> group]} {
    if {[in_use $inst]} {
      incr used
      lappend logic $inst
    } else {
      dict lappend groups $group {*}[center $inst]
      incr spares
    }
    continue
  }
  if {[regexp {^spare_[0-9]+_tie_[0-9]+$} $name]} continue
  if {[regexp {^sg13g2_(fill|decap)_} [$master getName]]} continue
  lappend logic $inst
}
set instance_count [llength $logic]
if {!$instance_count} {
  puts "FAIL spares   the layout has no standard cells"
  exit 1
}

set share [expr {$spares / double($instance_count)}]
result [expr {$share >= $spare_least}] share [format "%d free spare cells in %d groups, %.2f%% of %d instances (least %.1f%%), %d spares in use" \
  $spares [dict size $groups] [expr {100 * $share}] $instance_count [expr {100 * $spare_least}] $used]

# ------------------------------------------------------------------ reach
# Distance from each instance's centre to the centre of the free spares
# of the nearest group.
set centers {}
dict for {group points} $groups {
  set sum_x 0.0
  set sum_y 0.0
  foreach {x y} $points {
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [expr {[llength $points] / 2}]
  lappend centers [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

set farthest 0.0
set farthest_name "none"
set beyond 0
foreach inst $logic {
  lassign [center $inst] x y
  set nearest 1e12
  foreach {group_x group_y} $centers {
    set nearest [expr {min($nearest, hypot($x - $group_x, $y - $group_y))}]
  }
  if {$nearest > $reach_most} { incr beyond }
  if {$nearest > $farthest} {
    set farthest $nearest
    set farthest_name [$inst getName]
  }
}
if {[llength $centers]} {
  result [expr {!$beyond}] reach [format "farthest instance %s at %.1f um from a group (most %.0f um), %d beyond" \
    $farthest_name $farthest $reach_most $beyond]
} else {
  result 0 reach "no spare-cell group"
}

if {$failures} {
  puts "check_spares: $failures rule(s) failed"
  exit 1
}
puts "check_spares: all rules passed"
