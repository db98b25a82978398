# ------------------------------------------------------------------
# bad_clock_tree.tcl  Routed layout with one core register clocked late
# ------------------------------------------------------------------

source flow/korcula_views.tcl
foreach view [physical_views] { read_lef $view }
read_def $::env(KORCULA_DEF)

# The latest core_clk register of release 2.0 at the slow corner. Names
# in the layout may carry escaped hierarchy separators and brackets.
set wanted {u_core/u_engine/g_fb[0].u_lane/u_taps/words_q[3][5]$_DFF_PN0_}
set block [ord::get_db_block]
set register NULL
foreach inst [$block getInsts] {
  if {[string map {\\ {}} [$inst getName]] eq $wanted} { set register $inst }
}
if {$register eq "NULL"} { error "$wanted is not in the layout" }
set clock_pin [$register findITerm CLK]
set net [$clock_pin getNet]
if {$net eq "NULL"} { error "$wanted has no clock" }

# Three leaf buffers in a row, about 0.3 ns at the slow corner. One
# buffer would only push a tree that already spreads near its target
# over it, and the chain must fail a tree that meets the target too.
set master [[ord::get_db] findMaster sg13g2_buf_1]
set location [$register getLocation]
for {set stage 0} {$stage < 3} {incr stage} {
  set buffer [odb::dbInst_create $block $master late_core_clock_$stage]
  set branch [odb::dbNet_create $block late_core_clock_${stage}_net]
  $branch setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $branch
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  set net $branch
}
$clock_pin disconnect
$clock_pin connect $net

write_def $::env(KORCULA_BAD_DEF)
