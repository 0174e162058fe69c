# PLL clock pins moved back to release 1.0

# Move clk_core, clk_tx and clk_test of a placed database to where release 1.0 had them, about 595 um west of the keep-out halo, and write the copy that the floorplan check must refuse.
read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach {name x} {clk_core 1259.42 clk_tx 1254.62 clk_test 1253.66} {
  foreach bpin [[$block findBTerm $name] getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set width [expr {[$box xMax] - [$box xMin]}]
      set height [expr {[$box yMax] - [$box yMin]}]
      set left [expr {round($x * $dbu)}]
      odb::dbBox_destroy $box
      odb::dbBox_create $bpin $layer $left [expr {[[$block getDieArea] yMax] - $height}] [expr {$left + $width}] [[$block getDieArea] yMax]
    }
  }
  puts "Case: $name moved to x $x um"
}
write_db $::env(CASE_OUTPUT)
