# ------------------------------------------------------------------
# korcula_pdn.tcl  Core ring, grid and SRAM supply straps
# ------------------------------------------------------------------

source flow/korcula_setup.tcl
load_stage 2_scan

# ------------------------------------------------------------------ connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
add_global_connection -net VDD   -pin_pattern {^vdd$}   -power
add_global_connection -net VSS   -pin_pattern {^vss$}   -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------ core grid
# The ring fills the 60 um between the core and the pads, and takes the
# core supply pads on all four sides. Metal1 rails follow the rows and
# rise to the TopMetal1 straps through stacked vias.
define_pdn_grid -name core -voltage_domains CORE -connect_to_pads
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 12.0 -spacings 5.0 \
  -core_offsets 7.0 -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 3.2 -pitch 50.4 -offset 12.6 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 3.2 -pitch 50.4 -offset 12.6 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ------------------------------------------------------------------ SRAM grids
# The SRAMs' VDD!, VDDARRAY! and VSS! pins are Metal4 strips across the
# macro. On the unrotated banks they run north to south, so horizontal
# Metal5 straps cross them and rise to TopMetal1.
define_pdn_grid -name sram_upright -macro -cells {RM_IHPSG13_.*} -orient {R0 MX R180 MY} \
  -voltage_domains CORE -halo 2.0
add_pdn_stripe -grid sram_upright -layer Metal5 -width 2.0 -pitch 20.0 -offset 6.0
add_pdn_connect -grid sram_upright -layers {Metal4 Metal5}
add_pdn_connect -grid sram_upright -layers {Metal5 TopMetal1}

# On the six rotated SRAMs the pins run east to west, parallel to Metal5,
# so vertical TopMetal1 straps reach them through stacked vias.
define_pdn_grid -name sram_turned -macro -cells {RM_IHPSG13_.*} -orient {R90 R270 MXR90 MYR90} \
  -voltage_domains CORE -halo 2.0
add_pdn_stripe -grid sram_turned -layer TopMetal1 -width 2.2 -pitch 20.0 -offset 6.0
add_pdn_connect -grid sram_turned -layers {Metal4 TopMetal1}
add_pdn_connect -grid sram_turned -layers {TopMetal1 TopMetal2}

pdngen

# ------------------------------------------------------------------ pad straps
# Straps from every core supply pad to the core ring, on all four sides.
# On the north and south sides the ring is TopMetal2 above the pads' own
# TopMetal1 rails; on the west and east sides it is TopMetal1.
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} { return [expr {round($value * $::dbu)}] }
proc to_um {value} { return [format %.2f [expr {double($value) / $::dbu}]] }

# ------------------------------------------------------------------ strap rules
# VDD straps are as wide as an I/O cell allows up to vdd_width. VSS straps
# are vss_width wide, centred on the VSS core stripes, and keep
# clearance from every VDD shape on TopMetal1. A VDD strap ends 7.5 um
# inside the VDD rail's outer edge, far from the IOVSS TopMetal2 rail.
# TopMetal2 lines wider than 5 um that run side by side for over 50 um
# keep run_clearance apart, the kit's recommended spacing. No strap is
# wider than 30 um, above which the kit's full deck wants slits (Slt.c).
set vdd_width     30.0
set vss_width     24.0
set cell_margin   20.0
set port_margin   2.0
set ring_margin   2.0
set clearance     3.0
set run_clearance 5.0
set vss_landing   13.0
set io_clearance  3.0

set strap_layer(VDD) [$tech findLayer TopMetal2]
set strap_layer(VSS) [$tech findLayer TopMetal1]
set cut_layer        [$tech findLayer TopVia2]
set via_rule         [$tech findViaGenerateRule viagen67]
set cut_size   [um 0.9]
set cut_space  [um 1.06]
set enclosure  [um 0.5]
set via_space  [um 1.06]

# ------------------------------------------------------------------ die, core and kept corner
set die  [$block getDieArea]
set core [$block getCoreArea]
set kept_x [expr {[$core xMin] + round(0.2 * min([$core dx], [$core dy]))}]
set kept_y [expr {[$core yMin] + round(0.2 * min([$core dx], [$core dy]))}]

proc side_of {box} {
  global die
  set mx [expr {([$box xMin] + [$box xMax]) / 2}]
  set my [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list \
    west  [expr {$mx - [$die xMin]}] east  [expr {[$die xMax] - $mx}] \
    south [expr {$my - [$die yMin]}] north [expr {[$die yMax] - $my}]]
  set best ""
  foreach {side distance} $distances {
    if {$best eq "" || $distance < $best_distance} {
      set best $side
      set best_distance $distance
    }
  }
  return $best
}

# ------------------------------------------------------------------ rings and grid shapes
# Shapes of each supply net as {layer xlo ylo xhi yhi type}, vias apart.
proc net_shapes {net_name} {
  set shapes {}
  foreach swire [[$::block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} { continue }
      lappend shapes [list [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] \
        [$sbox getWireShapeType]]
    }
  }
  return $shapes
}

proc net_vias {net_name layer_name} {
  set boxes {}
  foreach swire [[$::block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} { continue }
      set via [$sbox getBlockVia]
      if {$via eq "NULL"} { set via [$sbox getTechVia] }
      foreach box [$via getBoxes] {
        if {[[$box getTechLayer] getName] ne $layer_name} { continue }
        set x [lindex [$sbox getViaXY] 0]
        set y [lindex [$sbox getViaXY] 1]
        lappend boxes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
      }
    }
  }
  return $boxes
}

foreach net {VDD VSS} { set shapes($net) [net_shapes $net] }

# The horizontal ring segment of a net on the north or south side.
proc ring_segment {net side} {
  set best {}
  foreach shape $::shapes($net) {
    lassign $shape layer xlo ylo xhi yhi type
    if {$type ne "RING" || $layer ne "TopMetal2" || ($xhi - $xlo) < ($yhi - $ylo)} { continue }
    if {$best eq "" ||
        ($side eq "north" && $ylo > [lindex $best 2]) ||
        ($side eq "south" && $ylo < [lindex $best 2])} {
      set best $shape
    }
  }
  if {$best eq ""} { error "no $net ring segment on the $side side" }
  return $best
}

foreach side {north south} {
  set ring($side,VDD) [ring_segment VDD $side]
  set ring($side,VSS) [ring_segment VSS $side]
  set outer_vdd [expr {$side eq "north" ? [lindex $ring($side,VDD) 2] > [lindex $ring($side,VSS) 2] \
                                          : [lindex $ring($side,VDD) 2] < [lindex $ring($side,VSS) 2]}]
  if {!$outer_vdd} { error "the VDD ring is not the outer one on the $side side" }
}

# ------------------------------------------------------------------ I/O cells
# Each I/O cell of a side with its core rails and its VDD TopMetal2
# port, all in die coordinates.
proc pin_boxes {inst pin_name layer_name} {
  set boxes {}
  set transform [$inst getTransform]
  foreach mpin [[[$inst getMaster] findMTerm $pin_name] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] ne $layer_name} { continue }
      set rect [odb::Rect]
      $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      $transform apply $rect
      lappend boxes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  return $boxes
}

# The rail of a pin: its TopMetal1 box that spans the cell's width.
proc rail_box {inst pin_name} {
  set width [[$inst getMaster] getWidth]
  foreach box [pin_boxes $inst $pin_name TopMetal1] {
    lassign $box xlo ylo xhi yhi
    if {$xhi - $xlo == $width} { return $box }
  }
  error "[$inst getName] has no $pin_name rail on TopMetal1"
}

# The same for a cell on the west or east side, whose rails run upright.
proc rail_box_upright {inst pin_name} {
  set height [[$inst getBBox] dy]
  foreach box [pin_boxes $inst $pin_name TopMetal1] {
    lassign $box xlo ylo xhi yhi
    if {$yhi - $ylo == $height} { return $box }
  }
  error "[$inst getName] has no $pin_name rail on TopMetal1"
}

set supply_masters {sg13g2_IOPadVdd sg13g2_IOPadVss}
foreach side {north south west east} { set cells($side) {} }
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match PAD* [$master getType]] || [string match *Corner* [$master getName]]} { continue }
  lappend cells([side_of [$inst getBBox]]) $inst
}
foreach side {north south} {
  set cells($side) [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $cells($side)]
}
foreach side {west east} {
  set cells($side) [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $cells($side)]
}

# ------------------------------------------------------------------ vias
# One TopVia2 array for every size, made from the kit's via rule.
proc strap_via {columns rows} {
  set name "korcula_strap_tv2_${columns}x${rows}"
  set via [$::block findVia $name]
  if {$via ne "NULL"} { return $via }
  set via [odb::dbVia_create $::block $name]
  $via setViaGenerateRule $::via_rule
  set params [odb::dbViaParams]
  $params setBottomLayer [$::tech findLayer TopMetal1]
  $params setCutLayer $::cut_layer
  $params setTopLayer [$::tech findLayer TopMetal2]
  $params setXCutSize $::cut_size
  $params setYCutSize $::cut_size
  $params setXCutSpacing $::cut_space
  $params setYCutSpacing $::cut_space
  foreach setter {setXBottomEnclosure setYBottomEnclosure setXTopEnclosure setYTopEnclosure} {
    $params $setter $::enclosure
  }
  $params setNumCutCols $columns
  $params setNumCutRows $rows
  $via setViaParams $params
  return $via
}

# Cut arrays over a region, split around blocked spans in x.
proc via_arrays {xlo ylo xhi yhi blocked} {
  set pitch [expr {$::cut_size + $::cut_space}]
  set inset [expr {$::enclosure}]
  set spans [list [list [expr {$xlo + $inset}] [expr {$xhi - $inset}]]]
  foreach box $blocked {
    lassign $box bxlo bylo bxhi byhi
    if {$byhi <= $ylo || $bylo >= $yhi} { continue }
    set kept {}
    foreach span $spans {
      lassign $span slo shi
      set cut_lo [expr {$bxlo - $::via_space}]
      set cut_hi [expr {$bxhi + $::via_space}]
      if {$cut_hi <= $slo || $cut_lo >= $shi} { lappend kept $span; continue }
      if {$cut_lo > $slo} { lappend kept [list $slo $cut_lo] }
      if {$cut_hi < $shi} { lappend kept [list $cut_hi $shi] }
    }
    set spans $kept
  }
  set rows [expr {int((($yhi - $ylo - 2 * $inset) - $::cut_size) / $pitch) + 1}]
  set arrays {}
  foreach span $spans {
    lassign $span slo shi
    if {$shi - $slo < $::cut_size || $rows < 1} { continue }
    set columns [expr {int((($shi - $slo) - $::cut_size) / $pitch) + 1}]
    lappend arrays [list [expr {($slo + $shi) / 2}] [expr {($ylo + $yhi) / 2}] $columns $rows]
  }
  return $arrays
}

# The same for a region split around blocked spans in y.
proc via_arrays_upright {xlo ylo xhi yhi blocked} {
  set turned {}
  foreach box $blocked {
    lassign $box bxlo bylo bxhi byhi
    lappend turned [list $bylo $bxlo $byhi $bxhi]
  }
  set arrays {}
  foreach array [via_arrays $ylo $xlo $yhi $xhi $turned] {
    lassign $array y x rows columns
    lappend arrays [list $x $y $columns $rows]
  }
  return $arrays
}

# ------------------------------------------------------------------ distances
# Shapes of other supply nets on a layer: grid shapes of the other core
# net and the I/O cells' supply pins.
proc other_net_shapes {net layer_name side} {
  set boxes {}
  set other [expr {$net eq "VDD" ? "VSS" : "VDD"}]
  foreach shape $::shapes($other) {
    lassign $shape layer xlo ylo xhi yhi
    if {$layer eq $layer_name} { lappend boxes [list $other $xlo $ylo $xhi $yhi] }
  }
  foreach inst $::cells($side) {
    foreach pin [list [string tolower $other] iovdd iovss] {
      if {[[$inst getMaster] findMTerm $pin] eq "NULL"} { continue }
      foreach box [pin_boxes $inst $pin $layer_name] {
        lappend boxes [concat [list [string toupper $pin]] $box]
      }
    }
  }
  return $boxes
}

proc gap {a b} {
  lassign $a axlo aylo axhi ayhi
  lassign $b bxlo bylo bxhi byhi
  set dx [expr {max(0, max($bxlo - $axhi, $axlo - $bxhi))}]
  set dy [expr {max(0, max($bylo - $ayhi, $aylo - $byhi))}]
  return [expr {sqrt(double($dx) * $dx + double($dy) * $dy)}]
}

proc nearest {box others} {
  set best ""
  foreach other $others {
    set distance [gap $box [lrange $other 1 4]]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set name [lindex $other 0]
    }
  }
  return [list $best $name]
}

# ------------------------------------------------------------------ straps
set straps {}

proc add_strap {net side inst box arrays {layer ""}} {
  global strap_layer straps
  if {$layer eq ""} { set layer $strap_layer($net) }
  lassign $box xlo ylo xhi yhi
  set swire [odb::dbSWire_create [$::block findNet $net] ROUTED]
  odb::dbSBox_create $swire $layer $xlo $ylo $xhi $yhi STRIPE
  set cuts 0
  foreach array $arrays {
    lassign $array x y columns rows
    odb::dbSBox_create $swire [strap_via $columns $rows] [expr {round($x)}] [expr {round($y)}] STRIPE
    incr cuts [expr {$columns * $rows}]
  }
  lappend straps [list $net $side $inst $box $cuts [$layer getName]]
}

foreach side {north south} {
  set north [expr {$side eq "north"}]
  lassign [lrange $ring($side,VDD) 1 4] vdd_xlo vdd_ylo vdd_xhi vdd_yhi
  lassign [lrange $ring($side,VSS) 1 4] vss_xlo vss_ylo vss_xhi vss_yhi

  # VDD: one TopMetal2 strap over each I/O cell wide enough, from the
  # outer ring to the cell's VDD rail. On a VDD pad it stays inside the
  # pad's own TopMetal2 port and needs no via.
  foreach inst $cells($side) {
    set cell [$inst getBBox]
    lassign [rail_box $inst vdd] rxlo rylo rxhi ryhi
    if {[[$inst getMaster] getName] eq "sg13g2_IOPadVdd"} {
      set port ""
      foreach box [pin_boxes $inst vdd TopMetal2] {
        set distance [expr {abs(([lindex $box 1] + [lindex $box 3]) / 2 - ($vdd_ylo + $vdd_yhi) / 2)}]
        if {$port eq "" || $distance < $port_distance} {
          set port $box
          set port_distance $distance
        }
      }
      set xlo [expr {[lindex $port 0] + [um $port_margin]}]
      set xhi [expr {[lindex $port 2] - [um $port_margin]}]
      set land [expr {$north ? [lindex $port 3] - [um $port_margin] : [lindex $port 1] + [um $port_margin]}]
      set via_box {}
    } else {
      set xlo [expr {[$cell xMin] + [um $cell_margin] / 2}]
      set xhi [expr {[$cell xMax] - [um $cell_margin] / 2}]
      set land [expr {$north ? $ryhi : $rylo}]
      set via_box [list $rylo $ryhi]
    }
    set xlo [expr {max($xlo, $vdd_xlo + [um $ring_margin])}]
    set xhi [expr {min($xhi, $vdd_xhi - [um $ring_margin])}]
    if {$xhi - $xlo > [um $vdd_width]} {
      set middle [expr {($xlo + $xhi) / 2}]
      set xlo [expr {$middle - [um $vdd_width] / 2}]
      set xhi [expr {$middle + [um $vdd_width] / 2}]
    }
    if {$xhi - $xlo < [um 10.0]} { continue }
    set box [expr {$north ? [list $xlo $vdd_ylo $xhi $land] : [list $xlo $land $xhi $vdd_yhi]}]
    set arrays {}
    if {$via_box ne ""} {
      set arrays [via_arrays $xlo [lindex $via_box 0] $xhi [lindex $via_box 1] {}]
    }
    add_strap VDD $side $inst $box $arrays
  }

  # VSS: TopMetal1 straps from the inner ring under the outer ring to the
  # cells' VSS rail, centred on the VSS core stripes that end at this
  # side's ring. Where the grid stops, at the kept corner, the straps go
  # on at the stripes' pitch.
  set vdd_tm1 {}
  foreach shape $shapes(VDD) {
    lassign $shape layer xlo ylo xhi yhi
    if {$layer eq "TopMetal1"} { lappend vdd_tm1 [list $xlo $ylo $xhi $yhi] }
  }
  set centres {}
  foreach shape $shapes(VSS) {
    lassign $shape layer xlo ylo xhi yhi type
    if {$layer ne "TopMetal1" || $type ne "STRIPE" || ($yhi - $ylo) < ($xhi - $xlo)} { continue }
    if {$ylo > $vss_yhi || $yhi < $vss_ylo} { continue }
    lappend centres [expr {($xlo + $xhi) / 2}]
  }
  set centres [lsort -integer -unique $centres]
  set pitch [expr {[lindex $centres 1] - [lindex $centres 0]}]
  for {set x [expr {[lindex $centres 0] - $pitch}]} {$x > $vss_xlo} {set x [expr {$x - $pitch}]} {
    lappend centres $x
  }
  for {set x [expr {[lindex $centres end] + $pitch}]} {$x < $vss_xhi} {incr x $pitch} {
    lappend centres $x
  }
  set via_blocked [net_vias VSS TopVia2]
  foreach centre [lsort -integer -unique $centres] {
    set xlo [expr {$centre - [um $vss_width] / 2}]
    set xhi [expr {$centre + [um $vss_width] / 2}]
    if {$xlo < $vss_xlo + [um $ring_margin] || $xhi > $vss_xhi - [um $ring_margin]} { continue }
    set under {}
    foreach inst $cells($side) {
      set cell [$inst getBBox]
      if {[$cell xMin] <= $xlo && [$cell xMax] >= $xhi} { set under $inst }
    }
    if {$under eq ""} {
      foreach inst $cells($side) {
        set cell [$inst getBBox]
        if {[$cell xMin] < $xhi && [$cell xMax] > $xlo} { set under $inst; break }
      }
    }
    lassign [rail_box $under vss] rxlo rylo rxhi ryhi
    set land [expr {$north ? $rylo + [um $vss_landing] : $ryhi - [um $vss_landing]}]
    set box [expr {$north ? [list $xlo $vss_ylo $xhi $land] : [list $xlo $land $xhi $vss_yhi]}]
    set free 1
    foreach shape $vdd_tm1 {
      if {[gap $box $shape] < [um $clearance]} { set free 0 }
    }
    if {!$free} { continue }
    set arrays [via_arrays $xlo $vss_ylo $xhi $vss_yhi $via_blocked]
    add_strap VSS $side $under $box $arrays
  }
}

# ------------------------------------------------------------------ west and east supply pads
# On the west and east sides the ring is TopMetal1, and the grid's own
# TopMetal2 links reach the rails of every I/O cell. Over each core
# supply pad those links give way to one TopMetal2 strap of the pad's own
# net, vdd_width wide and centred on the cell, from the cell's rail to
# that net's ring, with vias onto the ring: the VDD strap takes the VDD
# pad's own TopMetal2 port, and the VSS strap lands through TopVia2 on the
# VSS pad's TopMetal1 rail and crosses the outer VDD ring without a via.
# The other net's rail runs on through the pad row and keeps the links
# of the cells beside.
proc vertical_ring {net side} {
  set best {}
  foreach shape $::shapes($net) {
    lassign $shape layer xlo ylo xhi yhi type
    if {$type ne "RING" || $layer ne "TopMetal1" || ($yhi - $ylo) < ($xhi - $xlo)} { continue }
    if {$best eq "" || ($side eq "west" && $xlo < [lindex $best 1]) || ($side eq "east" && $xlo > [lindex $best 1])} {
      set best $shape
    }
  }
  if {$best eq ""} { error "no $net ring segment on the $side side" }
  return $best
}

# Removes the grid's TopMetal2 links, and their vias, that lie outside
# the core between y0 and y1 on a side.
proc remove_links {side y0 y1} {
  set removed 0
  foreach net {VDD VSS} {
    foreach swire [[$::block findNet $net] getSWires] {
      set links {}
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} { continue }
        if {[[$sbox getTechLayer] getName] ne "TopMetal2"} { continue }
        if {[$sbox yMin] < $y0 || [$sbox yMax] > $y1} { continue }
        if {($side eq "west" && [$sbox xMax] >= [$::core xMin]) || ($side eq "east" && [$sbox xMin] <= [$::core xMax])} { continue }
        lappend links [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        odb::dbSBox_destroy $sbox
        incr removed
      }
      if {![llength $links]} { continue }
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} { continue }
        set via [$sbox getBlockVia]
        if {$via eq "NULL"} { set via [$sbox getTechVia] }
        if {[[$via getTopLayer] getName] ne "TopMetal2"} { continue }
        lassign [$sbox getViaXY] x y
        foreach link $links {
          lassign $link xlo ylo xhi yhi
          if {$x >= $xlo && $x <= $xhi && $y >= $ylo && $y <= $yhi} {
            odb::dbSBox_destroy $sbox
            break
          }
        }
      }
    }
  }
  return $removed
}

set pad_nets {sg13g2_IOPadVdd VDD sg13g2_IOPadVss VSS}
set top_metal2 [$tech findLayer TopMetal2]
foreach side {west east} {
  foreach net {VDD VSS} {
    set ring($side,$net) [vertical_ring $net $side]
  }
  foreach inst $cells($side) {
    set master [[$inst getMaster] getName]
    if {![dict exists $pad_nets $master]} { continue }
    set net [dict get $pad_nets $master]
    set cell [$inst getBBox]
    set removed [remove_links $side [$cell yMin] [$cell yMax]]
    puts "korcula: [$inst getName]: $removed grid links on TopMetal2 give way to its strap"
    set shapes(VDD) [net_shapes VDD]
    set shapes(VSS) [net_shapes VSS]
    lassign [lrange $ring($side,$net) 1 4] ring_xlo ring_ylo ring_xhi ring_yhi
    set middle [expr {([$cell yMin] + [$cell yMax]) / 2}]
    set ylo [expr {$middle - [um $vdd_width] / 2}]
    set yhi [expr {$middle + [um $vdd_width] / 2}]
    set arrays {}
    if {$net eq "VDD"} {
      set port ""
      foreach box [pin_boxes $inst vdd TopMetal2] {
        set distance [expr {abs(([lindex $box 0] + [lindex $box 2]) / 2 - ($ring_xlo + $ring_xhi) / 2)}]
        if {$port eq "" || $distance < $port_distance} {
          set port $box
          set port_distance $distance
        }
      }
      lassign $port pxlo pylo pxhi pyhi
      set xlo [expr {$side eq "west" ? $pxlo + [um $port_margin] : $ring_xlo}]
      set xhi [expr {$side eq "west" ? $ring_xhi : $pxhi - [um $port_margin]}]
    } else {
      lassign [rail_box_upright $inst vss] rxlo rylo rxhi ryhi
      set xlo [expr {$side eq "west" ? $rxlo : $ring_xlo}]
      set xhi [expr {$side eq "west" ? $ring_xhi : $rxhi}]
      set arrays [via_arrays_upright $rxlo $ylo $rxhi $yhi {}]
    }
    if {$ylo >= $ring_yhi - [um $ring_margin] || $yhi <= $ring_ylo + [um $ring_margin]} {
      error "the strap over [$inst getName] misses the $side ring"
    }
    lappend arrays {*}[via_arrays_upright $ring_xlo [expr {max($ylo, $ring_ylo)}] $ring_xhi [expr {min($yhi, $ring_yhi)}] \
      [net_vias $net TopVia2]]
    add_strap $net $side $inst [list $xlo $ylo $xhi $yhi] $arrays $top_metal2
  }
}

# ------------------------------------------------------------------ checks and report
# The report goes to the log and to straps.txt beside the stage.
set strap_lines {}
proc strap_report {line} {
  puts "korcula: $line"
  lappend ::strap_lines $line
}

# Every strap stays outside the core and clear of the other nets. Every
# supply pad of the north and south sides gets a strap of each net that
# lies wholly over it, and every supply pad one of its own net.
proc across {side box} {
  lassign $box xlo ylo xhi yhi
  if {$side in {north south}} { return [list $xlo [expr {$xhi - $xlo}] [expr {$yhi - $ylo}]] }
  return [list $ylo [expr {$yhi - $ylo}] [expr {$xhi - $xlo}]]
}

strap_report [format "%-22s %-5s %-3s %-9s %8s %6s %6s %5s  %-38s %-16s %s" \
  cell side net layer "at um" width length cuts "lands on" "other net um" "IOVSS rail um"]
set failures 0
foreach strap $straps {
  lassign $strap net side inst box cuts layer_name
  lassign $box xlo ylo xhi yhi
  if {$xhi > [$core xMin] && $xlo < [$core xMax] && $yhi > [$core yMin] && $ylo < [$core yMax]} {
    strap_report "FAIL strap over [$inst getName] enters the core"
    incr failures
  }
  if {$xlo < $kept_x && $ylo < $kept_y && $xhi > [$core xMin] && $yhi > [$core yMin]} {
    strap_report "FAIL strap over [$inst getName] enters the kept corner"
    incr failures
  }
  lassign [nearest $box [other_net_shapes $net $layer_name $side]] distance other
  if {$distance < [um $clearance]} {
    strap_report "FAIL $net strap over [$inst getName] is [to_um $distance] um from $other"
    incr failures
  }
  set io_distance "-"
  if {$net eq "VDD"} {
    foreach iovss [pin_boxes $inst iovss TopMetal2] {
      set io_gap [gap $box $iovss]
      if {$io_distance eq "-" || $io_gap < [um $io_distance]} { set io_distance [to_um $io_gap] }
      if {$io_gap < [um $io_clearance]} {
        strap_report "FAIL VDD strap over [$inst getName] is [to_um $io_gap] um from IOVSS"
        incr failures
      }
    }
  }
  set segment [lrange $ring($side,$net) 1 4]
  if {$side in {north south}} {
    set lands "$net ring TopMetal2 y [to_um [lindex $segment 1]]-[to_um [lindex $segment 3]]"
  } else {
    set lands "$net ring TopMetal1 x [to_um [lindex $segment 0]]-[to_um [lindex $segment 2]]"
  }
  lassign [across $side $box] at width length
  strap_report [format "%-22s %-5s %-3s %-9s %8s %6s %6s %5d  %-38s %-16s %s" \
    [$inst getName] $side $net $layer_name [to_um $at] [to_um $width] [to_um $length] \
    $cuts $lands "[to_um $distance] $other" $io_distance]
}

foreach side {north south west east} {
  foreach net {VDD VSS} {
    set total 0
    set count 0
    foreach strap $straps {
      if {[lindex $strap 0] ne $net || [lindex $strap 1] ne $side} { continue }
      set total [expr {$total + [lindex [across $side [lindex $strap 3]] 1]}]
      incr count
    }
    if {$count} { strap_report "$side $net $count straps, [to_um $total] um wide in total" }
  }
}

foreach side {north south west east} {
  foreach inst $cells($side) {
    set master [[$inst getMaster] getName]
    if {$master ni $supply_masters} { continue }
    set cell [$inst getBBox]
    set nets [expr {$side in {north south} ? {VDD VSS} : [expr {$master eq "sg13g2_IOPadVdd" ? "VDD" : "VSS"}]}]
    foreach net $nets {
      set found 0
      foreach strap $straps {
        lassign [lindex $strap 3] xlo ylo xhi yhi
        if {[lindex $strap 0] ne $net} { continue }
        if {$side in {north south} && $xlo >= [$cell xMin] && $xhi <= [$cell xMax]} { set found 1 }
        if {$side in {west east} && $ylo >= [$cell yMin] && $yhi <= [$cell yMax]} { set found 1 }
      }
      if {!$found} {
        strap_report "FAIL supply pad [$inst getName] has no $net strap over it"
        incr failures
      }
    }
  }
}

strap_report "[llength $straps] straps added"
set channel [open $out/straps.txt w]
puts $channel [join $strap_lines \n]
close $channel
if {$failures} { error "$failures strap rule(s) broken" }


# ------------------------------------------------------------------ checks

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

save_stage 3_pdn
