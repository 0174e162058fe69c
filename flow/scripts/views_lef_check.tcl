# Abstract read-back

read_lef $::env(TECH_LEF)
read_lef $::env(VIEWS_CHECK_LEF)
set work $::env(VIEWS_WORK)
set failures {}

set master ""
foreach library [[ord::get_db] getLibs] {
  set found [$library findMaster nahanni_dpd]
  if {$found ne "NULL" && $found ne ""} {
    set master $found
  }
}
if {$master eq ""} {
  puts "views: abstract FAIL, no macro nahanni_dpd in $::env(VIEWS_CHECK_LEF)"
  exit 1
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]
puts [format "views: macro nahanni_dpd %.3f x %.3f um" [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]]

proc box_list {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set dx [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set dy [expr {min($ay1, $by1) - max($ay0, $by0)}]
  return [expr {$dx > 0 && $dy > 0 ? double($dx) * $dy : 0.0}]
}

# Read the ports and straps of the database
set ports {}
set channel [open $work/ports.txt]
foreach line [split [string trim [read $channel]] \n] {
  dict set ports [lindex $line 0] [lrange $line 1 end]
}
close $channel
set straps {}
set channel [open $work/straps.txt]
foreach line [split [string trim [read $channel]] \n] {
  dict incr straps [lindex $line 0]
}
close $channel

# Match every port to a pin on its edge, or to the TopMetal1 straps for a supply
set edges {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {![dict exists $ports $name]} {
    lappend failures "pin $name is no port of the database"
    continue
  }
  lassign [dict get $ports $name] direction use
  if {[$mterm getIoType] ne $direction} {
    lappend failures "pin $name is [$mterm getIoType], the port $direction"
  }
  set boxes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend boxes [list [[$box getTechLayer] getName] [box_list $box]]
    }
  }
  if {$use in {POWER GROUND}} {
    set count [llength [lsearch -all -index 0 $boxes TopMetal1]]
    set expected [expr {[dict exists $straps $name] ? [dict get $straps $name] : 0}]
    puts "views: $name has $count TopMetal1 shapes for $expected straps"
    if {$count == 0 || $count != $expected} {
      lappend failures "$name has $count TopMetal1 shapes for $expected straps"
    }
  } else {
    if {[llength $boxes] != 1} {
      lappend failures "pin $name has [llength $boxes] shapes"
    }
    foreach entry $boxes {
      lassign $entry layer box
      lassign $box x0 y0 x1 y1
      if {$y0 == 0} {
        set edge south
      } elseif {$y1 == $height} {
        set edge north
      } elseif {$x0 == 0} {
        set edge west
      } elseif {$x1 == $width} {
        set edge east
      } else {
        set edge none
        lappend failures "pin $name on $layer is not on the outline"
      }
      dict incr edges "$edge $layer"
    }
  }
  dict unset ports $name
}
foreach name [dict keys $ports] {
  lappend failures "port $name has no pin"
}
dict for {key count} $edges {
  puts "views: $count pins on the $key"
}
puts "views: [llength [$master getMTerms]] pins for [expr {[llength [$master getMTerms]] + [dict size $ports]}] ports"

# Check the obstructions over the outline and the keep-out
set keepout_side [expr {round($::env(KEEPOUT_SIDE_FRACTION) * $height / $dbu / 0.005) * 0.005 * $dbu}]
set keepout_halo [expr {$::env(KEEPOUT_HALO) * $dbu}]
set keepout [list [expr {$width - $keepout_side - $keepout_halo}] [expr {$height - $keepout_side - $keepout_halo}] $width $height]
set obstructions {}
foreach box [$master getObstructions] {
  dict lappend obstructions [[$box getTechLayer] getName] [box_list $box]
}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  set boxes [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}]
  set covered 0.0
  set keepout_covered 0.0
  foreach box $boxes {
    set covered [expr {$covered + [overlap $box [list 0 0 $width $height]]}]
    set keepout_covered [expr {$keepout_covered + [overlap $box $keepout]}]
  }
  set share [expr {100.0 * $covered / (double($width) * $height)}]
  set keepout_share [expr {100.0 * $keepout_covered / ((double([lindex $keepout 2]) - [lindex $keepout 0]) * ([lindex $keepout 3] - [lindex $keepout 1]))}]
  puts [format "views: %s obstructed over %.3f%% of the outline and %.3f%% of the keep-out, in %d rectangles" $layer $share $keepout_share [llength $boxes]]
  if {$share < 99.9 || $keepout_share < 99.999} {
    lappend failures "$layer is not obstructed in full"
  }
}
foreach layer [dict keys $obstructions] {
  if {$layer ni {Metal1 Metal2 Metal3 Metal4 Metal5}} {
    puts "views: $layer obstructed in [llength [dict get $obstructions $layer]] rectangles"
  }
}

foreach failure $failures {
  puts "views: abstract failure: $failure"
}
if {[llength $failures]} {
  puts "views: abstract FAIL"
  exit 1
}
puts "views: abstract PASS"
