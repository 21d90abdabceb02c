# Abstract view of a level against its layout

# Read a setting from the environment
proc setting { name } {
  if { ![info exists ::env($name)] || [string trim $::env($name)] eq "" } {
    puts "check_abstract: cannot run: $name is not set"
    exit 2
  }
  return [string trim $::env($name)]
}

set level [setting ABSTRACT_LEVEL]
set layout [setting ABSTRACT_LAYOUT]
set lef [setting ABSTRACT_LEF]
foreach path [list $layout $lef] {
  if { ![file isfile $path] } {
    puts "check_abstract: cannot run: missing $path"
    exit 2
  }
}
puts "check_abstract: $lef against $layout"

# Read the layout, then the view as a library cell beside it
read_db $layout
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set origin_x [$die xMin]
set origin_y [$die yMin]
read_lef -library $lef
set master NULL
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findMaster $level]
  if { $found ne "NULL" } {
    set master $found
  }
}
if { $master eq "NULL" } {
  puts "check_abstract: FAIL $lef holds no macro $level"
  exit 1
}
set failures {}

proc microns { value } {
  return [format %.3f [expr { double($value) / $::dbu }]]
}

proc box_text { layer x1 y1 x2 y2 } {
  return "$layer ([microns $x1] [microns $y1] [microns $x2] [microns $y2])"
}

# Check the outline
set width [expr { [$die xMax] - $origin_x }]
set height [expr { [$die yMax] - $origin_y }]
if { [$master getWidth] != $width || [$master getHeight] != $height } {
  lappend failures "outline: view [microns [$master getWidth]] x [microns [$master getHeight]] um,\
    layout [microns $width] x [microns $height] um"
}
puts "check_abstract: outline [microns $width] x [microns $height] um"

# Collect the pin shapes of the layout, placed at the view's origin
set layout_pins [dict create]
foreach bterm [$block getBTerms] {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if { $layer eq "NULL" } {
        continue
      }
      lappend shapes [list [$layer getName] [expr { [$box xMin] - $origin_x }] [expr { [$box yMin] - $origin_y }] \
        [expr { [$box xMax] - $origin_x }] [expr { [$box yMax] - $origin_y }]]
    }
  }
  dict set layout_pins [$bterm getName] [list [$bterm getIoType] [lsort $shapes]]
}

# Collect the pin shapes of the view
set view_pins [dict create]
foreach mterm [$master getMTerms] {
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if { $layer eq "NULL" } {
        continue
      }
      lappend shapes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  dict set view_pins [$mterm getName] [list [$mterm getIoType] [lsort $shapes]]
}

# Compare the pins by name, direction, layer and shape
set pin_shapes 0
dict for {name entry} $layout_pins {
  lassign $entry direction shapes
  if { ![dict exists $view_pins $name] } {
    lappend failures "pin $name: missing from the view"
    continue
  }
  lassign [dict get $view_pins $name] view_direction view_shapes
  if { $direction ne $view_direction } {
    lappend failures "pin $name: $view_direction in the view, $direction in the layout"
  }
  foreach shape $shapes {
    if { [lsearch -exact $view_shapes $shape] < 0 } {
      lappend failures "pin $name: layout shape [box_text {*}$shape] is not in the view"
    }
  }
  foreach shape $view_shapes {
    if { [lsearch -exact $shapes $shape] < 0 } {
      lappend failures "pin $name: view shape [box_text {*}$shape] is not in the layout"
    }
  }
  incr pin_shapes [llength $shapes]
}
dict for {name entry} $view_pins {
  if { ![dict exists $layout_pins $name] } {
    lappend failures "pin $name: in the view, not in the layout"
  }
}
puts "check_abstract: [dict size $layout_pins] pins with $pin_shapes shapes compared"

# Check that every shape of the view lies inside the outline
set obstructions [dict create]
set view_shapes {}
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  set name [expr { $layer eq "NULL" ? "via" : [$layer getName] }]
  set shape [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  lappend view_shapes "obstruction" $shape
  if { $layer ne "NULL" } {
    dict lappend obstructions $name [lrange $shape 1 end]
  }
}
dict for {name entry} $view_pins {
  foreach shape [lindex $entry 1] {
    lappend view_shapes "pin $name" $shape
  }
}
set outside 0
foreach {owner shape} $view_shapes {
  lassign $shape layer x1 y1 x2 y2
  if { $x1 < 0 || $y1 < 0 || $x2 > $width || $y2 > $height } {
    incr outside
    if { $outside <= 20 } {
      lappend failures "$owner: [box_text {*}$shape] lies outside the outline"
    }
  }
}
if { $outside > 20 } {
  lappend failures "[expr { $outside - 20 }] more shapes of the view lie outside the outline"
}

# Take a rectangle out of each of a list of rectangles
proc subtract { rectangles cut } {
  lassign $cut cut_x1 cut_y1 cut_x2 cut_y2
  set remaining {}
  foreach rectangle $rectangles {
    lassign $rectangle x1 y1 x2 y2
    if { $cut_x1 >= $x2 || $cut_x2 <= $x1 || $cut_y1 >= $y2 || $cut_y2 <= $y1 } {
      lappend remaining $rectangle
      continue
    }
    if { $cut_y1 > $y1 } {
      lappend remaining [list $x1 $y1 $x2 $cut_y1]
    }
    if { $cut_y2 < $y2 } {
      lappend remaining [list $x1 $cut_y2 $x2 $y2]
    }
    set middle_y1 [expr { max($y1, $cut_y1) }]
    set middle_y2 [expr { min($y2, $cut_y2) }]
    if { $cut_x1 > $x1 } {
      lappend remaining [list $x1 $middle_y1 $cut_x1 $middle_y2]
    }
    if { $cut_x2 < $x2 } {
      lappend remaining [list $cut_x2 $middle_y1 $x2 $middle_y2]
    }
  }
  return $remaining
}

# Find what the view leaves open on each routing layer: the outline less its obstructions and pins
set open [dict create]
foreach layer [[$block getTech] getLayers] {
  if { [$layer getType] ne "ROUTING" } {
    continue
  }
  set name [$layer getName]
  set rectangles [list [list 0 0 $width $height]]
  if { [dict exists $obstructions $name] } {
    foreach cut [dict get $obstructions $name] {
      set rectangles [subtract $rectangles $cut]
    }
  }
  dict for {pin entry} $view_pins {
    foreach shape [lindex $entry 1] {
      if { [lindex $shape 0] eq $name } {
        set rectangles [subtract $rectangles [lrange $shape 1 end]]
      }
    }
  }
  dict set open $name $rectangles
}

# Name a layout shape that reaches into an open part of its layer
proc uncovered { layer x1 y1 x2 y2 } {
  if { $layer eq "NULL" || ![dict exists $::open [$layer getName]] } {
    return ""
  }
  set x1 [expr { $x1 - $::origin_x }]
  set y1 [expr { $y1 - $::origin_y }]
  set x2 [expr { $x2 - $::origin_x }]
  set y2 [expr { $y2 - $::origin_y }]
  foreach rectangle [dict get $::open [$layer getName]] {
    lassign $rectangle open_x1 open_y1 open_x2 open_y2
    if { $x1 < $open_x2 && $x2 > $open_x1 && $y1 < $open_y2 && $y2 > $open_y1 } {
      return [box_text [$layer getName] $x1 $y1 $x2 $y2]
    }
  }
  return ""
}

# Test whether a box of the layout touches any open part of any layer
set all_open {}
dict for {name rectangles} $open {
  lappend all_open {*}$rectangles
}
proc near_open { box } {
  set x1 [expr { [$box xMin] - $::origin_x }]
  set y1 [expr { [$box yMin] - $::origin_y }]
  set x2 [expr { [$box xMax] - $::origin_x }]
  set y2 [expr { [$box yMax] - $::origin_y }]
  foreach rectangle $::all_open {
    lassign $rectangle open_x1 open_y1 open_x2 open_y2
    if { $x1 < $open_x2 && $x2 > $open_x1 && $y1 < $open_y2 && $y2 > $open_y1 } {
      return 1
    }
  }
  return 0
}

# Check the signal wiring, each via by its shapes on each layer
set bare {}
set shape [odb::dbShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if { $wire eq "NULL" || ![near_open [$wire getBBox]] } {
    continue
  }
  set iterator [odb::dbWireShapeItr]
  $iterator begin $wire
  while { [$iterator next $shape] } {
    if { [$shape isVia] } {
      set via [$shape getTechVia]
      if { $via eq "NULL" } {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] via_x via_y
      foreach box [$via getBoxes] {
        set text [uncovered [$box getTechLayer] [expr { $via_x + [$box xMin] }] [expr { $via_y + [$box yMin] }] \
          [expr { $via_x + [$box xMax] }] [expr { $via_y + [$box yMax] }]]
        if { $text ne "" } {
          lappend bare "[$net getName] via $text"
        }
      }
    } else {
      set box [$shape getBox]
      set text [uncovered [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if { $text ne "" } {
        lappend bare "[$net getName] wire $text"
      }
    }
  }
}

# Check the supply wiring, a via by its outline on both of its layers
foreach net [$block getNets] {
  foreach special [$net getSWires] {
    foreach box [$special getWires] {
      if { ![near_open $box] } {
        continue
      }
      if { [$box isVia] } {
        set via [$box getTechVia]
        if { $via eq "NULL" } {
          set via [$box getBlockVia]
        }
        set layers [list [$via getBottomLayer] [$via getTopLayer]]
      } else {
        set layers [list [$box getTechLayer]]
      }
      foreach layer $layers {
        set text [uncovered $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if { $text ne "" } {
          lappend bare "[$net getName] supply $text"
        }
      }
    }
  }
}

# Check the cells, by their outline on each layer that they use
foreach inst [$block getInsts] {
  set bounds [$inst getBBox]
  if { ![near_open $bounds] } {
    continue
  }
  set master_layers {}
  set cell [$inst getMaster]
  foreach box [$cell getObstructions] {
    lappend master_layers [$box getTechLayer]
  }
  foreach mterm [$cell getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend master_layers [$box getTechLayer]
      }
    }
  }
  foreach layer [lsort -unique $master_layers] {
    set text [uncovered $layer [$bounds xMin] [$bounds yMin] [$bounds xMax] [$bounds yMax]]
    if { $text ne "" } {
      lappend bare "[$inst getName] cell $text"
    }
  }
}
foreach text [lrange $bare 0 19] {
  lappend failures "layout shape neither obstructed nor a pin in the view: $text"
}
if { [llength $bare] > 20 } {
  lappend failures "[expr { [llength $bare] - 20 }] more layout shapes are neither obstructed nor pins"
}
set open_area 0.0
foreach rectangle $all_open {
  lassign $rectangle x1 y1 x2 y2
  set open_area [expr { $open_area + double($x2 - $x1) * ($y2 - $y1) / $dbu / $dbu }]
}
puts [format "check_abstract: obstructions on %d layers, %d open rectangles (%.1f um2) checked against the layout" \
  [dict size $obstructions] [llength $all_open] $open_area]

# Report
foreach failure $failures {
  puts "check_abstract: $failure"
}
if { [llength $failures] > 0 } {
  puts "check_abstract: FAIL $level: [llength $failures] faults"
  exit 1
}
puts "check_abstract: PASS $level"
exit 0
