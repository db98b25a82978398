# ------------------------------------------------------------------
# korcula_pads.tcl  Pad ring: sides, order, corners, fill and bond pads
# ------------------------------------------------------------------

# Pad cells are 80 um wide and 180 um deep. The rows stand 140 um inside
# the die edge, which leaves room for the seal ring and the bond pads,
# and run between the corner cells: S + 120 um on a core of side S.
set pad_row_offset 140.0
set pad_depth      180.0
set pad_width       80.0

# The kit's IOVdd pad breaks the contact spacing rule Cnt.b where it
# abuts another pad (its contacts stand 0.085 um from its edge). The
# narrowest I/O filler, 1 um wide, clears the rule, and it is what each
# gap "|" below holds.
set pad_gap 1.0

# ------------------------------------------------------------------ pad order
# Each side lists its pads along its row: west and east from south to
# north, north and south from west to east. A port name takes that
# port's pad. A supply token takes a free pad of that kind, one named
# after the side if there is one. "|" is a gap of pad_gap, and "~" a
# share of the row's free length ("~3" three shares); the free length is
# what the pads and gaps leave of the row, so that every place follows
# from the core side.
#
# West: the sample bus wholly north of the kept corner in one run, with
# smp_clk in its middle. East: one I/O supply pair in the middle of each
# six outputs. The core supply pads stand at the load that they feed, by
# the first layout's power along each side (record r37): west
# at its median, east at its quartiles, north and south in two pairs
# about the middle half of the side's load. None stands beside a corner
# cell.
set pad_sides {
  IO_WEST {
    IOVSS | IOVDD | ~6
    smp_sync smp_data[0] smp_data[1] smp_data[2] VDD smp_data[3] smp_data[4]
    smp_clk VSS smp_data[5] smp_data[6] smp_data[7] smp_data[8] smp_data[9] ~
  }
  IO_EAST {
    sym_data[0] sym_data[1] sym_data[2] IOVSS | IOVDD | sym_data[3] sym_data[4] ~ VSS ~
    sym_clk sym_data[5] sym_data[6] ~ VDD ~ sym_data[7] IOVSS | IOVDD | sym_valid sym_seg sym_field
  }
  IO_NORTH {
    ~ ring_clk ring_rst_n ring_din ring_load ring_dout ~2 VDD VSS ~2 VDD VSS ~
    test_mode scan_en IOVSS | IOVDD | ~
  }
  IO_SOUTH {
    ~5 VDD VSS rst_n core_clk status VDD VSS ~3
  }
}

set supply_masters {
  VDD   sg13g2_IOPadVdd
  VSS   sg13g2_IOPadVss
  IOVDD sg13g2_IOPadIOVdd
  IOVSS sg13g2_IOPadIOVss
}

# ------------------------------------------------------------------ supplies
add_global_connection -net VDD   -pin_pattern {^vdd$}   -power
add_global_connection -net VSS   -pin_pattern {^vss$}   -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# ------------------------------------------------------------------ rows
# The platform's pad LEF has no corner site, so one is made to the corner
# cell's size.
make_fake_io_site -name korcula_corner_site -width $pad_depth -height $pad_depth
make_io_sites -horizontal_site sg13g2_ioSite -vertical_site sg13g2_ioSite \
  -corner_site korcula_corner_site -offset $pad_row_offset

# ------------------------------------------------------------------ signal and supply pads
set block [ord::get_db_block]
set die_side [expr {[[$block getDieArea] dx] / double([$block getDbUnitsPerMicron])}]
set row_start  [expr {$pad_row_offset + $pad_depth}]
set row_length [expr {$die_side - 2 * $row_start}]

set free_supply_pads {}
foreach {token master} $supply_masters {
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} { lappend names [$inst getName] }
  }
  dict set free_supply_pads $token [lsort $names]
}

# The pad whose pad pin carries the named port.
proc pad_of_port {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} { error "no port $port" }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} { return [$inst getName] }
  }
  error "port $port has no pad"
}

# Places along each row, in um from the die's west or south edge. Free
# shares are whole microns, so that the I/O fillers close every gap; the
# last share takes what rounding leaves.
set pad_places {}
foreach {row tokens} $pad_sides {
  set pads 0
  set gaps 0
  set shares 0
  foreach token $tokens {
    if {$token eq "|"} {
      incr gaps
    } elseif {[regexp {^~([0-9]*)$} $token -> weight]} {
      incr shares [expr {$weight eq "" ? 1 : $weight}]
    } else {
      incr pads
    }
  }
  set free [expr {$row_length - $pads * $pad_width - $gaps * $pad_gap}]
  if {$free < 0} { error "$row needs [expr {$row_length - $free}] um, the row is $row_length um" }
  set share [expr {$shares ? floor($free / $shares) : 0}]
  set left [expr {$free - $share * $shares}]
  set at $row_start
  set place_count 0
  foreach token $tokens {
    if {$token eq "|"} {
      set at [expr {$at + $pad_gap}]
      continue
    }
    if {[regexp {^~([0-9]*)$} $token -> weight]} {
      set weight [expr {$weight eq "" ? 1 : $weight}]
      set at [expr {$at + $weight * $share}]
      set shares [expr {$shares - $weight}]
      if {$shares == 0} { set at [expr {$at + $left}] }
      continue
    }
    if {[dict exists $free_supply_pads $token]} {
      set names [dict get $free_supply_pads $token]
      if {![llength $names]} { error "no $token pad left for $row" }
      set side_name [string tolower [string range $row 3 end]]
      set index [lsearch -glob $names "*_${side_name}*"]
      if {$index < 0} { set index 0 }
      set pad [lindex $names $index]
      dict set free_supply_pads $token [lreplace $names $index $index]
    } else {
      set pad [pad_of_port $block $token]
    }
    lappend pad_places [list $row $pad $token $at]
    place_pad -row $row -location $at $pad
    set at [expr {$at + $pad_width}]
  }
}

dict for {token names} $free_supply_pads {
  if {[llength $names]} { error "$token pads left unplaced: $names" }
}

# No core supply pad beside a corner cell, and the sample pads north of
# the kept corner's top edge.
set row_end [expr {$row_start + $row_length}]
set sample_floor [expr {$core_y0 + $kept_side}]
foreach place $pad_places {
  lassign $place row pad token at
  if {$token in {VDD VSS} && ($at < $row_start + 1 || $at + $pad_width > $row_end - 1)} {
    error "$pad stands beside a corner cell of $row"
  }
  if {[string match smp_* $token] && $at < $sample_floor} {
    error "$pad ($token) starts at $at um, south of the kept corner's top edge at $sample_floor um"
  }
  puts [format "korcula: pad %-9s %-16s %-12s at %8.1f um" $row $pad $token $at]
}

# ------------------------------------------------------------------ corners, fill, bond pads
place_corners sg13g2_Corner

set pad_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000
                 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$pad_fillers
}

connect_by_abutment

# Bond pads sit 70 um outside each pad cell, between the pad and the seal ring.
place_bondpad -bond bondpad_70x70 -offset {5.0 -70.0} u_pad_*

remove_io_rows

# The bond pads give each port a terminal on TopMetal2. Signal ports take
# the Metal5 part of the same bond pad instead, since no signal of the
# chip may stand above Metal5; supply ports keep theirs.
set port_layer [[ord::get_db_tech] findLayer Metal5]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    set boxes [lmap box [$bpin getBoxes] { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    foreach box $boxes { odb::dbBox_create $bpin $port_layer {*}$box }
    $bpin setPlacementStatus $status
  }
}
