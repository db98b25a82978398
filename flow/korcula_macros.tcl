# ------------------------------------------------------------------
# korcula_macros.tcl  SRAM placement from the data flow
# ------------------------------------------------------------------
#
# Coordinates are in um from the core's south-west corner (core_x0,
# core_y0); core_width, core_height and kept_side come from the
# floorplan stage. The macros are found by master and taken in name
# order, so the first bank SRAM is bank0.

set bank_master RM_IHPSG13_1P_256x64_c2_bm_bist
set cap_master  RM_IHPSG13_1P_512x32_c2_bm_bist

# Every signal pin of both SRAMs is on the bottom edge. R90 turns that
# edge east, R270 west and MX north. Sizes come from the LEF (bank SRAMs
# 784.48 x 118.78 um, capture SRAMs 416.64 x 191.34 um).
proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}
lassign [master_size $bank_master] bank_length bank_depth
lassign [master_size $cap_master] cap_length cap_depth

set cap_gap      100.0
set cap_stack_gap 40.0
set kept_gap      50.0
set band_gap      30.0

proc macros_of {master} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} { lappend names [$inst getName] }
  }
  set names [lsort -dictionary $names]
  if {[llength $names] != 4} { error "expected four $master, found [llength $names]" }
  return $names
}

# Places a macro on the row and site grid of the core. A macro whose
# pins face east has its east edge put on the grid instead, unless it
# stands on the core's west edge: off the grid, the first Metal2 track
# beside the pins came 0.16 um from them and the router left spacing
# markers there.
proc place_on_grid {name x y orientation} {
  global core_x0 core_y0
  set site_x [expr {0.48 * floor($x / 0.48 + 1e-6)}]
  set site_y [expr {3.78 * floor($y / 3.78 + 1e-6)}]
  if {$orientation eq "R90" && $site_x > 0} {
    set master [[[ord::get_db_block] findInst $name] getMaster]
    set depth [expr {[$master getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
    set site_x [expr {0.48 * floor(($site_x + $depth) / 0.48 + 1e-6) - $depth}]
  }
  place_macro -macro_name $name -orientation $orientation -exact \
    -location [list [expr {$core_x0 + $site_x}] [expr {$core_y0 + $site_y}]]
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

lassign [macros_of $bank_master] bank0 bank1 bank2 bank3
lassign [macros_of $cap_master] cap0 cap1 cap2 cap3

# ------------------------------------------------------------------ capture SRAMs
# Two pairs in the west band above the kept corner, with the pins of each
# pair facing each other across a channel for the read registers. A 60 um
# channel overflowed at global route along the pin edges, where read
# registers, collars and their wires meet, and so did a 20 um gap above
# the kept corner, which the wires round its corner take.
set cap_low  [expr {$kept_side + $kept_gap}]
set cap_high [expr {$cap_low + $cap_length + $cap_stack_gap}]
set cap_east [expr {$cap_depth + $cap_gap}]

place_on_grid $cap0 0.0       $cap_low  R90
place_on_grid $cap1 $cap_east $cap_low  R270
place_on_grid $cap2 0.0       $cap_high R90
place_on_grid $cap3 $cap_east $cap_high R270

# ------------------------------------------------------------------ bank SRAMs
# The four banks face the tap engine from all sides.
set band_east  [expr {2 * $cap_depth + $cap_gap}]
set bank2_x    [expr {$band_east + $band_gap}]
set bank3_x    [expr {$core_width - $bank_depth}]
set bank_y     [expr {($core_height - $bank_length) / 2}]
set engine_mid [expr {($bank2_x + $bank_depth + $bank3_x) / 2}]
set bank_x     [expr {$engine_mid - $bank_length / 2}]

place_on_grid $bank2 $bank2_x $bank_y R90
place_on_grid $bank3 $bank3_x $bank_y R270
place_on_grid $bank0 $bank_x [expr {$core_height - $bank_depth}] R0
place_on_grid $bank1 $bank_x 0.0 MX
