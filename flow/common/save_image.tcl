# Layout picture

# Read the layout
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Keep the clock trunk alone among the clock nets
# The trunk cells of both levels are named clock_trunk*. The other clock nets are drawn as signals,
# which the picture leaves out, so that the trunk stands clear of the trees.
set trunk_nets {}
foreach inst [$block getInsts] {
  if { [string match clock_trunk* [$inst getName]] } {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [$net getSigType] eq "CLOCK" } {
        lappend trunk_nets [$net getName]
      }
    }
  }
}
if { [llength $trunk_nets] > 0 } {
  foreach net [$block getNets] {
    if { [$net getSigType] eq "CLOCK" && [lsearch -exact $trunk_nets [$net getName]] < 0 } {
      $net setSigType SIGNAL
    }
  }
}
puts "save_image: [llength [lsort -unique $trunk_nets]] clock trunk nets"

# Draw the outline at the given scale, with cells and macros, without supply, signal wires and fill
set die [$block getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr { double($value) / $dbu } }]
set options {}
foreach {control visible} {Nets/Power false Nets/Ground false Nets/Signal false {Instances/Physical/Fill cell} false} {
  lappend options -display_option [list $control $visible]
}
save_image -area $area -resolution $::env(IMAGE_RESOLUTION) {*}$options $::env(IMAGE_FILE)
puts "save_image: wrote $::env(IMAGE_FILE)"
