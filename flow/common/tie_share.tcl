# Shared tie cells at the macros

# Group the macro pins that tie cells hold
# The flow gives each tied pin a tie cell of its own. The SRAMs' test and mask inputs sit at a
# few microns' pitch along one edge, so neighbouring pins of one macro and one level share a tie
# cell, up to the fanout limit and within a short span.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set fanout $::env(TIE_SHARE_FANOUT)
set span [expr { $::env(TIE_SHARE_SPAN) * $dbu }]
set tie_masters [list [lindex $::env(TIELO_CELL_AND_PORT) 0] [lindex $::env(TIEHI_CELL_AND_PORT) 0]]
set groups [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [lsearch -exact $tie_masters $master] < 0 } {
    continue
  }
  set net NULL
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      set net [$iterm getNet]
    }
  }
  if { $net eq "NULL" } {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  if { [llength $loads] != 1 || [llength [$net getBTerms]] > 0 } {
    continue
  }
  set load [lindex $loads 0]
  set macro [$load getInst]
  if { ![[$macro getMaster] isBlock] || ![$macro isPlaced] } {
    continue
  }
  set box [$load getBBox]
  set position [expr { ([$box xMin] + [$box xMax]) / 2 + ([$box yMin] + [$box yMax]) / 2 }]
  dict lappend groups "[$macro getName] $master" [list $position $inst $load]
}

# Keep the first tie cell of each run of pins and move the others' pins to it
set kept 0
set removed 0
dict for { key members } $groups {
  set run {}
  set start 0
  foreach member [concat [lsort -integer -index 0 $members] [list {}]] {
    if { [llength $run] == $fanout || ($member ne {} && [llength $run] > 0 && [lindex $member 0] - $start > $span)
         || ($member eq {} && [llength $run] > 0) } {
      set keeper [lindex $run 0 1]
      set shared [[lindex $run 0 2] getNet]
      foreach other [lrange $run 1 end] {
        lassign $other position inst load
        set old [$load getNet]
        $load disconnect
        $load connect $shared
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $old
        incr removed
      }
      incr kept
      set run {}
    }
    if { $member ne {} } {
      if { [llength $run] == 0 } {
        set start [lindex $member 0]
      }
      lappend run $member
    }
  }
}
utl::info FLW 231 "tie cells at the macros: $kept kept, $removed removed"
