# ------------------------------------------------------------------
# korcula_straps.tcl  Pad-ring straps on the north and south sides
# ------------------------------------------------------------------

source flow/korcula_setup.tcl
read_db $::env(KORCULA_BASE_DB)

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

proc add_strap {net side inst box arrays} {
  global strap_layer straps
  lassign $box xlo ylo xhi yhi
  set swire [odb::dbSWire_create [$::block findNet $net] ROUTED]
  odb::dbSBox_create $swire $strap_layer($net) $xlo $ylo $xhi $yhi STRIPE
  set cuts 0
  foreach array $arrays {
    lassign $array x y columns rows
    odb::dbSBox_create $swire [strap_via $columns $rows] [expr {round($x)}] [expr {round($y)}] STRIPE
    incr cuts [expr {$columns * $rows}]
  }
  lappend straps [list $net $side $inst $box $cuts]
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
# The grid's west and east straps stop short of the VDD pads, which stand
# beyond the end of the vertical ring. Each gets a TopMetal2 strap from
# its own port to the outer ring, in the widest span of the port that
# keeps clear of the other net's straps, with vias onto the ring. Past
# the ring's end the strap joins the north ring's TopMetal2 corner.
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

foreach side {west east} {
  lassign [lrange [vertical_ring VDD $side] 1 4] ring_xlo ring_ylo ring_xhi ring_yhi
  set ring($side,VDD) [vertical_ring VDD $side]
  foreach inst $cells($side) {
    if {[[$inst getMaster] getName] ne "sg13g2_IOPadVdd"} { continue }
    set port ""
    foreach box [pin_boxes $inst vdd TopMetal2] {
      set distance [expr {abs(([lindex $box 0] + [lindex $box 2]) / 2 - ($ring_xlo + $ring_xhi) / 2)}]
      if {$port eq "" || $distance < $port_distance} {
        set port $box
        set port_distance $distance
      }
    }
    lassign $port pxlo pylo pxhi pyhi
    set strapped 0
    foreach shape $shapes(VDD) {
      lassign $shape layer xlo ylo xhi yhi
      if {$layer eq "TopMetal2" && $xlo < $pxhi && $xhi > $pxlo && $ylo < $pyhi && $yhi > $pylo} { set strapped 1 }
    }
    if {$strapped} { continue }
    if {$side eq "west"} {
      set xlo [expr {$pxlo + [um $port_margin]}]
      set xhi $ring_xhi
    } else {
      set xlo $ring_xlo
      set xhi [expr {$pxhi - [um $port_margin]}]
    }
    set spans [list [list [expr {$pylo + [um $port_margin]}] [expr {$pyhi - [um $port_margin]}]]]
    foreach shape $shapes(VSS) {
      lassign $shape layer sxlo sylo sxhi syhi
      if {$layer ne "TopMetal2" || $sxhi <= $xlo - [um $clearance] || $sxlo >= $xhi + [um $clearance]} { continue }
      set kept {}
      foreach span $spans {
        lassign $span lo hi
        set cut_lo [expr {$sylo - [um $run_clearance]}]
        set cut_hi [expr {$syhi + [um $run_clearance]}]
        if {$cut_hi <= $lo || $cut_lo >= $hi} { lappend kept $span; continue }
        if {$cut_lo > $lo} { lappend kept [list $lo $cut_lo] }
        if {$cut_hi < $hi} { lappend kept [list $cut_hi $hi] }
      }
      set spans $kept
    }
    set best ""
    foreach span $spans {
      if {$best eq "" || [lindex $span 1] - [lindex $span 0] > [lindex $best 1] - [lindex $best 0]} { set best $span }
    }
    lassign $best ylo yhi
    if {$yhi - $ylo > [um $vdd_width]} {
      set middle [expr {($ylo + $yhi) / 2}]
      set ylo [expr {$middle - [um $vdd_width] / 2}]
      set yhi [expr {$middle + [um $vdd_width] / 2}]
    }
    if {$ylo >= $ring_yhi - [um $ring_margin] || $yhi <= $ring_ylo + [um $ring_margin]} {
      error "the strap over [$inst getName] misses the $side ring"
    }
    set arrays [via_arrays_upright $ring_xlo [expr {max($ylo, $ring_ylo)}] $ring_xhi [expr {min($yhi, $ring_yhi)}] \
      [net_vias VDD TopVia2]]
    add_strap VDD $side $inst [list $xlo $ylo $xhi $yhi] $arrays
  }
}

# ------------------------------------------------------------------ checks and report
# Every strap stays outside the core and clear of the other nets. Every
# supply pad of the north and south sides gets a strap of each net that
# lies wholly over it, and every supply pad one of its own net.
proc across {side box} {
  lassign $box xlo ylo xhi yhi
  if {$side in {north south}} { return [list $xlo [expr {$xhi - $xlo}] [expr {$yhi - $ylo}]] }
  return [list $ylo [expr {$yhi - $ylo}] [expr {$xhi - $xlo}]]
}

puts [format "korcula: %-22s %-5s %-3s %-9s %8s %6s %6s %5s  %-38s %-16s %s" \
  cell side net layer "at um" width length cuts "lands on" "other net um" "IOVSS rail um"]
set failures 0
foreach strap $straps {
  lassign $strap net side inst box cuts
  lassign $box xlo ylo xhi yhi
  set layer_name [$strap_layer($net) getName]
  if {$xhi > [$core xMin] && $xlo < [$core xMax] && $yhi > [$core yMin] && $ylo < [$core yMax]} {
    puts "korcula: FAIL strap over [$inst getName] enters the core"
    incr failures
  }
  if {$xlo < $kept_x && $ylo < $kept_y && $xhi > [$core xMin] && $yhi > [$core yMin]} {
    puts "korcula: FAIL strap over [$inst getName] enters the kept corner"
    incr failures
  }
  lassign [nearest $box [other_net_shapes $net $layer_name $side]] distance other
  if {$distance < [um $clearance]} {
    puts "korcula: FAIL $net strap over [$inst getName] is [to_um $distance] um from $other"
    incr failures
  }
  set io_distance "-"
  if {$net eq "VDD"} {
    foreach iovss [pin_boxes $inst iovss TopMetal2] {
      set io_gap [gap $box $iovss]
      if {$io_distance eq "-" || $io_gap < [um $io_distance]} { set io_distance [to_um $io_gap] }
      if {$io_gap < [um $io_clearance]} {
        puts "korcula: FAIL VDD strap over [$inst getName] is [to_um $io_gap] um from IOVSS"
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
  puts [format "korcula: %-22s %-5s %-3s %-9s %8s %6s %6s %5d  %-38s %-16s %s" \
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
    if {$count} { puts "korcula: $side $net $count straps, [to_um $total] um wide in total" }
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
      if {$side in {west east}} {
        foreach shape $shapes($net) {
          lassign $shape layer xlo ylo xhi yhi type
          if {$layer eq "TopMetal2" && $type eq "STRIPE" && $ylo >= [$cell yMin] && $yhi <= [$cell yMax] &&
              $xlo < [$cell xMax] && $xhi > [$cell xMin]} {
            set found 1
          }
        }
      }
      if {!$found} {
        puts "korcula: FAIL supply pad [$inst getName] has no $net strap over it"
        incr failures
      }
    }
  }
}

if {$failures} { error "$failures strap rule(s) broken" }
puts "korcula: [llength $straps] straps added"

save_stage final
