# ------------------------------------------------------------------
# bad_floorplan.tcl  Placed layout broken against the floorplan rules
# ------------------------------------------------------------------
#
# Moves the first capture SRAM into the kept corner and turns the first
# bank SRAM's pins away from the engine, moves the first east IOVDD pad
# against its IOVSS pad and swaps the east VDD pad with sym_data[0]'s pad
# beside the south-east corner. The floorplan check must fail.

source flow/korcula_views.tcl
foreach view [physical_views] { read_lef $view }
read_def $::env(KORCULA_DEF)

set block [ord::get_db_block]
set core [$block getCoreArea]

proc first_of {block master} {
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} { lappend names [$inst getName] }
  }
  return [$block findInst [lindex [lsort -dictionary $names] 0]]
}

set cap [first_of $block RM_IHPSG13_1P_512x32_c2_bm_bist]
$cap setPlacementStatus PLACED
$cap setLocation [$core xMin] [$core yMin]
$cap setPlacementStatus FIRM

set bank [first_of $block RM_IHPSG13_1P_256x64_c2_bm_bist]
$bank setPlacementStatus PLACED
$bank setOrient MX
$bank setPlacementStatus FIRM

proc move_pad {inst x y} {
  $inst setPlacementStatus PLACED
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

# The IOVDD pad takes the place of the 1 um filler south of it, and the
# filler goes to the pad's north.
set iovdd [$block findInst u_pad_iovdd_east_0]
set pad_box [$iovdd getBBox]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[string match sg13g2_Filler* [[$inst getMaster] getName]] && [$box xMin] == [$pad_box xMin] && [$box yMax] == [$pad_box yMin]} {
    set filler $inst
  }
}
lassign [$iovdd getLocation] x y
move_pad $iovdd $x [expr {$y - [[$filler getBBox] getDY]}]
move_pad $filler $x [[$iovdd getBBox] yMax]

# Both pads are 80 um wide.
set vdd [$block findInst u_pad_vdd_east]
set out [$block findInst u_pad_sym_data_0]
set vdd_place [$vdd getLocation]
move_pad $vdd {*}[$out getLocation]
move_pad $out {*}$vdd_place

write_def $::env(KORCULA_BAD_DEF)
