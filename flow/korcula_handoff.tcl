# ------------------------------------------------------------------
# korcula_handoff.tcl  Hand-off views of the finished chip
# ------------------------------------------------------------------
#
# One session writes one part: KORCULA_HANDOFF_PART is "views" (LEF and
# netlists), "corner NAME" (Liberty at that corner, from its SPEF) or
# "mode NAME" (SDC of that mode). KORCULA_HANDOFF_DB names the finished
# database and KORCULA_HANDOFF_DIR the folder that holds the views.

source flow/korcula_views.tcl

set top      korcula_chip
set database $::env(KORCULA_HANDOFF_DB)
set views    $::env(KORCULA_HANDOFF_DIR)
lassign $::env(KORCULA_HANDOFF_PART) part name

# Library suffixes of each corner: standard cells and SRAMs, pad cells.
set corners {
  slow_1p08V_125C {slow_1p08V_125C  slow_1p08V_125C  slow_1p08V_3p0V_125C}
  typ_1p20V_25C   {typ_1p20V_25C    typ_1p20V_25C    typ_1p2V_3p3V_25C}
  fast_1p32V_m40C {fast_1p32V_m40C  fast_1p32V_m55C  fast_1p32V_3p6V_m40C}
}
set modes {func mbist shift capture}

proc read_corner {corner} {
  global kit macro_masters corners
  lassign [dict get $corners $corner] cells memories pads
  read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_${cells}.lib
  read_liberty $kit/sg13g2_io/lib/sg13g2_io_${pads}.lib
  foreach master $macro_masters {
    read_liberty $kit/sg13g2_sram/lib/${master}_${memories}.lib
  }
}

# Cells without logic stay out of the netlist: fill, decap, pad fillers,
# corners and bond pads.
proc physical_masters {} {
  set names {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      set cell [$master getName]
      if {[regexp {^sg13g2_(fill_|decap_|Filler|Corner)|^bondpad_} $cell]} { lappend names $cell }
    }
  }
  return $names
}

switch $part {
  views {
    # ------------------------------------------------------------------ LEF, netlists
    read_corner slow_1p08V_125C
    read_db $database
    write_abstract_lef -bloat_occupied_layers $views/$top.lef
    write_verilog -remove_cells [physical_masters] $views/$top.v
    write_verilog -include_pwr_gnd -remove_cells [physical_masters] $views/${top}_pg.v
  }
  corner {
    # ------------------------------------------------------------------ Liberty
    # One corner a session, so that no corner's delays leak into another's
    # view. The corner's own SPEF holds its RC corner. The SDC's driving
    # cell is skipped, because the model would otherwise count it into
    # every arc.
    if {![dict exists $corners $name]} { error "unknown corner $name" }
    read_corner $name
    read_db $database
    rename set_driving_cell korcula_set_driving_cell
    proc set_driving_cell {args} {}
    read_sdc constraints/korcula_func.sdc
    # The SDC leaves the clocks ideal until the tree is built. They are
    # propagated here, or every arc would miss the clock insertion.
    set_propagated_clock [all_clocks]
    read_spef $views/${top}_${name}.spef
    write_timing_model -library_name ${top}_${name} $views/${top}_${name}.lib
  }
  mode {
    # ------------------------------------------------------------------ SDC
    if {$name ni $modes} { error "unknown mode $name" }
    read_corner slow_1p08V_125C
    read_db $database
    read_sdc constraints/korcula_${name}.sdc
    write_sdc -digits 4 $views/${top}_${name}.sdc
  }
  default {
    error "unknown hand-off part $part"
  }
}
