# Block abstract and netlists

read_db $::env(VIEWS_DB)/6_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set work $::env(VIEWS_WORK)

# Write the netlists with and without supply pins
puts "views: writing the netlists"
write_verilog $::env(VIEWS_DIR)/nahanni_dpd.v
write_verilog -include_pwr_gnd $::env(VIEWS_DIR)/nahanni_dpd_pg.v

# Write the abstract with every occupied layer obstructed in full
# Without the option the obstructions follow the wires, and the chip's router would take the gaps between them.
puts "views: writing the abstract"
write_abstract_lef -bloat_occupied_layers $work/nahanni_dpd_abstract.lef

# List the ports for the abstract edit and the checks
set channel [open $work/ports.txt w]
foreach bterm [$block getBTerms] {
  puts $channel "[$bterm getName] [$bterm getIoType] [$bterm getSigType]"
}
close $channel
puts "views: [llength [$block getBTerms]] ports"

# List the TopMetal1 supply straps, which the chip's TopMetal2 straps connect to
set channel [open $work/straps.txt w]
foreach net_name {VDD VSS} {
  set count 0
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} continue
      puts $channel [format "%s %.3f %.3f %.3f %.3f" $net_name \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
      incr count
    }
  }
  puts "views: $count TopMetal1 straps of $net_name"
}
close $channel
