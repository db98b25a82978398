# ------------------------------------------------------------------
# korcula_parasitics.tcl  Hand-off SPEF of the finished chip at one corner
# ------------------------------------------------------------------
#
# openroad -exit flow/korcula_parasitics.tcl, with KORCULA_DEF naming the
# finished layout, KORCULA_CORNER the corner and KORCULA_SPEF the file
# that takes its parasitics.

source flow/korcula_views.tcl

set corner $::env(KORCULA_CORNER)
set spef   $::env(KORCULA_SPEF)

# RC corner of each corner and its factor on the extracted capacitance.
# The platform's rules hold one nominal model, and sign-off takes max and
# min RC as its capacitance times 1.12 and 0.88 with resistance unchanged,
# so the SPEF is scaled the same way. The kit's own min, nom and max rules
# give over twice that capacitance and are not used.
set rc_corners {
  slow_1p08V_125C {max 1.12}
  typ_1p20V_25C   {nom 1.00}
  fast_1p32V_m40C {min 0.88}
}
if {![dict exists $rc_corners $corner]} { error "unknown corner $corner" }
lassign [dict get $rc_corners $corner] rc factor

# ------------------------------------------------------------------ extraction
foreach view [physical_views] { read_lef $view }
read_def $::env(KORCULA_DEF)

define_process_corner -ext_model_index 0 $rc
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
write_spef $spef

# ------------------------------------------------------------------ total
# The sum of the nets' totals, as sign-off reports it per corner.
set total 0.0
set file [open $spef]
while {[gets $file line] >= 0} {
  if {[regexp {^\*D_NET \S+ (\S+)} $line -> capacitance]} {
    set total [expr {$total + $capacitance}]
  }
}
close $file
puts [format "korcula: %s at %s RC, wire capacitance %.1f pF" $corner $rc $total]
