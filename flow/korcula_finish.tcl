# ------------------------------------------------------------------
# korcula_finish.tcl  Filler cells and final database
# ------------------------------------------------------------------

source flow/korcula_setup.tcl
read_db $::env(KORCULA_FINISH_IN)
read_sdc $sdc
source $platform/setRC.tcl

set block [ord::get_db_block]

# ------------------------------------------------------------------ filler cells
# Plain fill only: the kit's decap cells break the Metal1 spacing rule
# where they stand as fill, so decap is placed before routing or not at all.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# ------------------------------------------------------------------ kept corner
# The kept corner has no rows, so it gets no filler cells; its metal and
# diffusion fill is added with the rest of the fill in the GDS.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set kept_edge [expr {[$core xMin] + round(0.2 * min([$core dx], [$core dy]))}]
set kept_top  [expr {[$core yMin] + round(0.2 * min([$core dx], [$core dy]))}]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box xMin] < $kept_edge && [$box xMax] > [$core xMin] &&
      [$box yMin] < $kept_top && [$box yMax] > [$core yMin] &&
      [[$inst getMaster] isCore]} {
    error "[$inst getName] stands in the kept corner"
  }
}

set fillers 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} { incr fillers }
}
puts "korcula: $fillers filler cells"

save_stage final
