# A partition floorplan that breaks each target of the floorplan check once, written as DEF to $CASE_DEF

source flow/common/libraries.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
set db [ord::get_db]
set block [odb::dbBlock_create [odb::dbChip_create $db [$db getTech]] rke_column]
$block setDefUnits 1000
$block setDieArea [odb::new_Rect 0 0 60000 60000]
foreach lib [$db getLibs] {
  if {[$lib findSite asap7sc7p5t] ne "NULL"} {
    set site [$lib findSite asap7sc7p5t]
  }
}
for {set row 0} {$row < 214} {incr row} {
  set orient [expr {$row % 2 ? "MX" : "R0"}]
  odb::dbRow_create $block ROW_$row $site 1080 [expr {1080 + 270 * $row}] $orient HORIZONTAL 1051 54
}

proc place {master name x y {orient R0}} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc port {name direction x y layer} {
  set net [odb::dbNet_create $::block $name]
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setIoType $direction
  set bpin [odb::dbBPin_create $bterm]
  set x [expr {round($x * 1000)}]
  set y [expr {round($y * 1000)}]
  odb::dbBox_create $bpin [[$::db getTech] findLayer $layer] $x $y [expr {$x + 24}] [expr {$y + 24}]
  $bpin setPlacementStatus PLACED
  return $net
}

# SRAM flush with the west core edge, unmirrored, so its pins face the die edge, and the rows beside it stay.
place fakeram_256x64 u_sram_west 1.08 1.08 R0
place fakeram_256x64 u_sram_east 40.0 1.08 MY

# A buffer inside the west SRAM's halo, and far too few cells for the core.
place BUFx2_ASAP7_75t_L u_crowded 18.0 1.08

# scan chain 0 of two flops ends on the wrong scan output, and chain 1 reaches no flop
set scan_in0 [port scan_in\[0\] INPUT 30.0 0 M5]
set scan_in1 [port scan_in\[1\] INPUT 31.0 0 M5]
set scan_out0 [port scan_out\[0\] OUTPUT 32.0 0 M5]
set scan_out1 [port scan_out\[1\] OUTPUT 33.0 0 M5]
set first [place SDFHx1_ASAP7_75t_L u_chain.stage_a 30.0 20.0]
set second [place SDFHx1_ASAP7_75t_L u_sync.stage1 32.0 20.0]
set link [odb::dbNet_create $block chain_link]
[$first findITerm SI] connect $scan_in0
[$first findITerm QN] connect $link
[$second findITerm SI] connect $link
[$second findITerm QN] connect $scan_out1

# a port on the wrong edge and layer
port feed_valid INPUT 0 30.0 M4

write_def $::env(CASE_DEF)
