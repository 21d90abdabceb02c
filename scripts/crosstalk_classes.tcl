# Clock and reset net classes by query

# Roles of each library cell's pins, from its timing arcs
# A pin that clocks a register, memory or block starts a clock-to-output arc, and an asynchronous
# reset or set pin ends a recovery check. Clocks pass only through unate arcs, so that a mux select
# or an exclusive-or input is no clock path. Resets pass through every combinational arc.
proc net_classes_cell_roles { lib_cell } {
  if { [info exists ::net_classes_roles($lib_cell)] } {
    return $::net_classes_roles($lib_cell)
  }
  set clock_pins {}
  set reset_pins {}
  set register_outputs {}
  set edges [dict create]
  foreach arc_set [$lib_cell timing_arc_sets] {
    set from [[$arc_set from] name]
    set to [[$arc_set to] name]
    set role [$arc_set role]
    if { $role eq "Reg Clk to Q" } {
      lappend clock_pins $from
      lappend register_outputs $to
    } elseif { $role eq "Reg Set/Clr" } {
      lappend register_outputs $to
    } elseif { $role eq "recovery" || $role eq "removal" } {
      lappend reset_pins $to
    } elseif { $role eq "combinational" } {
      foreach arc [$arc_set timing_arcs] {
        dict lappend edges [list $from $to] "[$arc from_edge_name][$arc to_edge_name]"
      }
    }
  }
  set clock_through [dict create]
  set reset_through [dict create]
  dict for {pair transitions} $edges {
    lassign $pair from to
    dict lappend reset_through $to $from
    set positive [expr { [lsearch -not -all -inline -regexp $transitions {^(riserise|fallfall)$}] eq "" }]
    set negative [expr { [lsearch -not -all -inline -regexp $transitions {^(risefall|fallrise)$}] eq "" }]
    if { $positive || $negative } {
      dict lappend clock_through $to $from
    }
  }
  set roles [dict create clock_pins [lsort -unique $clock_pins] reset_pins [lsort -unique $reset_pins] \
               register_outputs [lsort -unique $register_outputs] clock_through $clock_through \
               reset_through $reset_through has_arcs [expr { [llength [$lib_cell timing_arc_sets]] > 0 }] \
               is_block [expr { [get_property $lib_cell is_macro] && ![get_property $lib_cell is_memory] }]]
  set ::net_classes_roles($lib_cell) $roles
  return $roles
}

# Roles of one instance pin: sink, source or a pin the class passes through
proc net_classes_pin_role { pin } {
  if { [$pin is_top_level_port] } {
    return port
  }
  set lib_port [$pin liberty_port]
  if { $lib_port eq "NULL" || $lib_port eq "" } {
    return none
  }
  return [list [net_classes_cell_roles [[$pin instance] liberty_cell]] [$lib_port name]]
}

# Walk back from the sinks to every source, then forward from the sources within what was seen
# kind is clock or reset; sinks are load pins.
proc net_classes_walk { kind sinks } {
  set seen [dict create]
  set sources {}
  set queue $sinks
  while { [llength $queue] > 0 } {
    set queue [lassign $queue pin]
    set net [$pin net]
    if { $net eq "NULL" || $net eq "" } {
      continue
    }
    set name [get_full_name $net]
    if { [dict exists $seen $name] } {
      continue
    }
    dict set seen $name $net
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      lassign [net_classes_pin_role $driver] roles port_name
      if { $roles eq "none" } {
        continue
      }
      if { [dict get $roles is_block] || $port_name in [dict get $roles register_outputs] } {
        lappend sources $name
        continue
      }
      set through [dict get $roles ${kind}_through]
      if { ![dict exists $through $port_name] } {
        continue
      }
      set instance [$driver instance]
      foreach input [dict get $through $port_name] {
        set input_pin [$instance find_pin $input]
        if { $input_pin ne "NULL" && $input_pin ne "" } {
          lappend queue $input_pin
        }
      }
    }
    foreach port [get_ports -quiet -of_objects $net -filter "direction == input"] {
      lappend sources $name
    }
  }

  # Keep the nets that a source reaches, so that tie cells and constants drop out
  set kept [dict create]
  set queue [lsort -unique $sources]
  while { [llength $queue] > 0 } {
    set queue [lassign $queue name]
    if { [dict exists $kept $name] || ![dict exists $seen $name] } {
      continue
    }
    set net [dict get $seen $name]
    dict set kept $name $net
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      lassign [net_classes_pin_role $load] roles port_name
      if { $roles eq "none" } {
        continue
      }
      set instance [$load instance]
      dict for {output inputs} [dict get $roles ${kind}_through] {
        if { $port_name in $inputs } {
          set output_pin [$instance find_pin $output]
          if { $output_pin ne "NULL" && $output_pin ne "" && [$output_pin net] ne "NULL" } {
            lappend queue [get_full_name [$output_pin net]]
          }
        }
      }
    }
  }
  return $kept
}

# Split a class into trunk and leaf nets by their loads
# A leaf drives only sink pins of registers or memories. A net that also drives another cell, or a
# block's clock or reset pin, is a trunk. Cells without timing arcs (antenna diodes) do not count.
proc net_classes_split { kind nets } {
  set trunk {}
  set leaf {}
  dict for {name net} $nets {
    set is_leaf 1
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      lassign [net_classes_pin_role $load] roles port_name
      if { $roles eq "none" || $roles eq "port" } {
        continue
      }
      if { ![dict get $roles has_arcs] } {
        continue
      }
      if { [dict get $roles is_block] || $port_name ni [dict get $roles ${kind}_pins] } {
        set is_leaf 0
        break
      }
    }
    if { $is_leaf } {
      lappend leaf $net
    } else {
      lappend trunk $net
    }
  }
  return [list $trunk $leaf]
}

# Collect the four classes as lists of timer nets
# Block reset pins are named by NET_CLASSES_BLOCK_RESET_PINS, since a block's timing view models
# its reset input as a data pin.
proc net_classes_collect {} {
  set clock_sinks {}
  set reset_sinks {}
  set block_reset_pins {}
  if { [info exists ::env(NET_CLASSES_BLOCK_RESET_PINS)] } {
    set block_reset_pins $::env(NET_CLASSES_BLOCK_RESET_PINS)
  }
  foreach instance [get_cells -hierarchical *] {
    set lib_cell [$instance liberty_cell]
    if { $lib_cell eq "NULL" || $lib_cell eq "" } {
      continue
    }
    set roles [net_classes_cell_roles $lib_cell]
    foreach name [dict get $roles clock_pins] {
      set pin [$instance find_pin $name]
      if { $pin ne "NULL" && $pin ne "" } {
        lappend clock_sinks $pin
      }
    }
    set reset_names [dict get $roles reset_pins]
    if { [dict get $roles is_block] } {
      lappend reset_names {*}$block_reset_pins
    }
    foreach name $reset_names {
      set pin [$instance find_pin $name]
      if { $pin ne "NULL" && $pin ne "" } {
        lappend reset_sinks $pin
      }
    }
  }
  lassign [net_classes_split clock [net_classes_walk clock $clock_sinks]] clock_trunk clock_leaf
  lassign [net_classes_split reset [net_classes_walk reset $reset_sinks]] reset_trunk reset_leaf
  return [dict create clock_trunk $clock_trunk clock_leaf $clock_leaf reset_trunk $reset_trunk \
            reset_leaf $reset_leaf]
}

# Write every class net as a line CLASS<TAB>NET and return the classes as database nets
proc net_classes_write { path } {
  set classes [net_classes_collect]
  set block [ord::get_db_block]
  set db_classes [dict create]
  set stream [open $path w]
  foreach class {clock_trunk clock_leaf reset_trunk reset_leaf} {
    set db_nets {}
    foreach net [dict get $classes $class] {
      set name [get_full_name $net]
      puts $stream "$class\t$name"
      lappend db_nets [$block findNet $name]
    }
    dict set db_classes $class $db_nets
    puts "net_classes: $class [llength $db_nets] nets"
  }
  close $stream
  return $db_classes
}
