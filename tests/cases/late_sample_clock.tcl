# ------------------------------------------------------------------
# late_sample_clock.tcl  Routed layout with one sample register clocked late
# ------------------------------------------------------------------
#
# Hangs one rising-edge register of the sample interface behind four
# more clock buffers, so that its clock comes about half a nanosecond
# after the others. The port clock report must fail on the spread.

source flow/korcula_views.tcl
foreach view [physical_views] { read_lef $view }
read_def $::env(KORCULA_DEF)

set block [ord::get_db_block]
set register [$block findInst {u_core\/u_smp_if\/first_pair_q\[13\]$_DFF_PN0_}]
if {$register eq "NULL"} { error "first_pair_q\[13\] is not in the layout" }
set clock_pin [$register findITerm CLK]
set net [$clock_pin getNet]
set location [$register getLocation]

set master [[ord::get_db] findMaster sg13g2_buf_8]
for {set stage 0} {$stage < 4} {incr stage} {
  set buffer [odb::dbInst_create $block $master late_clock_$stage]
  set branch [odb::dbNet_create $block late_clock_${stage}_net]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $branch
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  set net $branch
}
$clock_pin disconnect
$clock_pin connect $net

write_def $::env(KORCULA_BAD_DEF)
