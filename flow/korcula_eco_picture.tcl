# ------------------------------------------------------------------
# korcula_eco_picture.tcl  Small PNG of release 1.1's changed wiring
# ------------------------------------------------------------------
#
# Run in openroad with KORCULA_DEF and KORCULA_PNG set, and Qt offscreen.

source flow/korcula_views.tcl
foreach view [physical_views] { read_lef $view }
read_def $::env(KORCULA_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The ECO's own nets in one colour and the spares that it uses in another,
# over the placed cells; the other nets' wires are left out.
select -type Net -name adapt_hold_* -highlight 0
set used {}
set joined {}
foreach net [$block getNets] {
  if {![string match adapt_hold_* [$net getName]]} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    dict set joined [$inst getName] $inst
    if {[string match spare_* [$inst getName]]} { dict set used [$inst getName] $inst }
  }
}
foreach name [dict keys $used] { select -type Inst -name $name -highlight 1 }

# The picture spans every cell on the ECO's nets, with a margin.
set x0 1e12
set y0 1e12
set x1 -1e12
set y1 -1e12
foreach inst [dict values $joined] {
  set box [$inst getBBox]
  set x0 [expr {min($x0, [$box xMin])}]
  set y0 [expr {min($y0, [$box yMin])}]
  set x1 [expr {max($x1, [$box xMax])}]
  set y1 [expr {max($y1, [$box yMax])}]
}
set margin [expr {20 * $dbu}]
set area [lmap value [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]] {
  expr {$value / double($dbu)}
}]
puts "korcula: ECO area $area um, [dict size $used] spares"

set options {}
foreach layer {Via1 Via2 Via3 Via4 TopVia1 TopVia2 TopMetal1 TopMetal2} { lappend options [list Layers/$layer false] }
foreach detail {Pins Names Blockages} { lappend options [list Misc/Instances/$detail false] }
foreach kind {Signal Clock Power Ground} { lappend options [list Nets/$kind false] }
save_image -width 1000 -area $area {*}[concat {*}[lmap option $options { list -display_option $option }]] $::env(KORCULA_PNG)
