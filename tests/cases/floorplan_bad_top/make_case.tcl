# A block floorplan with ports out of the pin file's order and one partition channel too wide, written as
# DEF to $CASE_DEF. Three small SRAMs stand in for the partitions.

source flow/common/libraries.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
set db [ord::get_db]
set block [odb::dbBlock_create [odb::dbChip_create $db [$db getTech]] rke]
$block setDefUnits 1000
$block setDieArea [odb::new_Rect 0 0 200000 100000]
foreach lib [$db getLibs] {
  if {[$lib findSite asap7sc7p5t] ne "NULL"} {
    set site [$lib findSite asap7sc7p5t]
  }
}
for {set row 0} {$row < 40} {incr row} {
  set orient [expr {$row % 2 ? "MX" : "R0"}]
  odb::dbRow_create $block ROW_$row $site 1080 [expr {1080 + 270 * $row}] $orient HORIZONTAL 3683 54
}

proc place {master name x y {orient R0}} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
  $inst setPlacementStatus FIRM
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

# partitions in a row, 5 um and then 20 um apart
place fakeram7_256x32 u_column0 30.0 50.0
place fakeram7_256x32 u_column1 43.36 50.0
place fakeram7_256x32 u_column2 71.72 50.0

# in_tvalid and in_tready swapped against the pin file
port in_tdata\[0\] INPUT 40.0 0 M5
port in_tvalid INPUT 50.0 0 M5
port in_tready OUTPUT 60.0 0 M5
port clk INPUT 0 20.0 M4

write_def $::env(CASE_DEF)
