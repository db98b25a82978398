# ------------------------------------------------------------------
# used_spares.tcl  Finished layout with its eastern spares in use
# ------------------------------------------------------------------
#
# Joins one input of every spare east of the core's middle to a net of
# its own, as an ECO would. The check must count them as logic, which
# cuts the free share to about half and leaves the east beyond reach.

source flow/korcula_views.tcl
foreach view [physical_views] { read_lef $view }
read_def $::env(KORCULA_DEF)

set block [ord::get_db_block]
set core [$block getCoreArea]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set joined 0
foreach inst [$block getInsts] {
  if {![regexp {^spare_[0-9]+_[0-9]+$} [$inst getName]]} continue
  if {[[$inst getBBox] xMin] <= $middle} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getIoType] ne "INPUT" || [$net getSigType] eq "CLOCK"} continue
    if {![string match spare_*_tie_*_low [$net getName]]} continue
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect [odb::dbNet_create $block used_[$inst getName]]
    incr joined
    break
  }
}
if {!$joined} { error "the layout has no free spare east of the middle" }

write_def $::env(KORCULA_BAD_DEF)
