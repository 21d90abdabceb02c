# Scan flop swap

set block [ord::get_db_block]
# A flop whose Q_N drives nothing takes the scan flop without Q_N, 5.4 um2 smaller
set scan_masters [dict create]
foreach { kind name } { both sg13g2_sdfrbp_1 single sg13g2_sdfrbpq_1 } {
  set master [[ord::get_db] findMaster $name]
  if { $master eq "NULL" } {
    utl::error FLW 101 "scan flop $name is not loaded"
  }
  dict set scan_masters $kind $master
}

# Find the scan enable net
set scan_enable_port [$block findBTerm scan_en]
if { $scan_enable_port eq "NULL" } {
  utl::error FLW 102 "no scan_en port"
}
set scan_enable [$scan_enable_port getNet]
if { $scan_enable eq "NULL" } {
  set scan_enable [odb::dbNet_create $block scan_en]
  $scan_enable_port connect $scan_enable
}

# Replace every plain flop by the scan flop with the same name and connections
# The masters differ in their pins, so each flop is created anew instead of swapped in place.
set flop_masters {sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_1 sg13g2_dfrbpq_2}
set swapped 0
set swapped_by [dict create]
foreach inst [$block getInsts] {
  if { [lsearch -exact $flop_masters [[$inst getMaster] getName]] < 0 } {
    continue
  }
  set name [$inst getName]
  set connections {}
  set kind single
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$iterm isSpecial] } {
      set pin [[$iterm getMTerm] getName]
      lappend connections $pin $net
      if { $pin eq "Q_N" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
        set kind both
      }
    }
  }
  set scan_master [dict get $scan_masters $kind]
  dict incr swapped_by [$scan_master getName]
  $inst rename "${name}__plain"
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  odb::dbInst_destroy $inst
  foreach {pin net} $connections {
    if { $pin eq "Q_N" && $kind eq "single" } {
      continue
    }
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_enable
  incr swapped
}
dict for { master count } $swapped_by {
  utl::info FLW 103 "swapped $count of $swapped flops to $master"
}

# Check that no plain flop is left
foreach inst [$block getInsts] {
  if { [lsearch -exact $flop_masters [[$inst getMaster] getName]] >= 0 } {
    utl::error FLW 104 "flop [$inst getName] was not swapped"
  }
}
