# ------------------------------------------------------------------
# check_decap.tcl  Decap share of the open row area
# ------------------------------------------------------------------
#
# openroad -exit scripts/check_decap.tcl, with KORCULA_DEF naming the
# finished layout and KORCULA_PLACE_DEF the placement stage's layout.
# Prints PASS or FAIL and exits 1 on a failure.

source flow/korcula_views.tcl
foreach view [physical_views] { read_lef $view }
read_def $::env(KORCULA_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set decap_least 0.60

proc fail {message} {
  puts "FAIL decap       $message"
  exit 1
}

# ------------------------------------------------------------------ decap of the finished layout
set decap_area  0.0
set decap_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match sg13g2_decap_* [$master getName]]} continue
  set decap_area [expr {$decap_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  incr decap_cells
}

# ------------------------------------------------------------------ open rows after placement
# The placement stage's DEF is read as text, since one session holds one
# layout. Its rows and cells are sized from the masters of the libraries
# read above, and a row or cell line that does not parse fails the check.
set channel [open $::env(KORCULA_PLACE_DEF)]
set lines [split [read $channel] \n]
close $channel

set place_dbu 0
set row_area 0.0
set rows 0
set placed_area 0.0
set placed_cells 0
set section ""
foreach line $lines {
  if {[regexp {^UNITS DISTANCE MICRONS (\d+) ;} $line -> place_dbu]} continue
  if {[regexp {^COMPONENTS \d+ ;} $line]} { set section components; continue }
  if {[regexp {^END COMPONENTS} $line]} { set section ""; continue }
  if {[regexp {^ROW } $line]} {
    if {![regexp {^ROW \S+ (\S+) -?\d+ -?\d+ \S+ DO (\d+) BY (\d+) STEP} $line -> site_name across up]} {
      fail "unparsed row in the placement DEF: $line"
    }
    set site NULL
    foreach library [[ord::get_db] getLibs] {
      if {$site eq "NULL"} { set site [$library findSite $site_name] }
    }
    if {$site eq "NULL"} { fail "no site $site_name for a row of the placement DEF" }
    set row_area [expr {$row_area + $across * $up * [$site getWidth] * double([$site getHeight]) / $dbu / $dbu}]
    incr rows
    continue
  }
  if {$section ne "components" || [string trim $line] eq ""} continue
  if {![regexp {^\s*- \S+ (\S+) } $line -> master_name]} {
    fail "unparsed component in the placement DEF: $line"
  }
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { fail "no master $master_name for a component of the placement DEF" }
  if {![$master isCore]} continue
  set placed_area [expr {$placed_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  incr placed_cells
}
if {$place_dbu != $dbu} { fail "the placement DEF's units ($place_dbu) differ from the layout's ($dbu)" }
if {$rows != [llength [$block getRows]]} {
  fail "the placement DEF has $rows rows and the finished layout [llength [$block getRows]]"
}
if {!$placed_cells} { fail "the placement DEF has no placed cells" }

set open_area [expr {$row_area - $placed_area}]
if {$open_area <= 0.0} {
  fail [format "placed cells (%.0f um2) cover the rows (%.0f um2)" $placed_area $row_area]
}

# ------------------------------------------------------------------ share
set share [expr {$decap_area / $open_area}]
set ok [expr {$share >= $decap_least}]
puts [format "%s decap       %.1f%% of the row area that placement left open (least %.0f%%): %d decap cells, %.0f um2 of %.0f um2 open; rows %.0f um2, %d cells placed in %.0f um2" \
  [expr {$ok ? "PASS" : "FAIL"}] [expr {100 * $share}] [expr {100 * $decap_least}] \
  $decap_cells $decap_area $open_area $row_area $placed_cells $placed_area]
if {!$ok} { exit 1 }
