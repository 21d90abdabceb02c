# Instances of one flow stage

# Read a setting from the environment
proc setting { name {default ""} } {
  if { [info exists ::env($name)] && [string trim $::env($name)] ne "" } {
    return [string trim $::env($name)]
  }
  if { $default ne "" } {
    return $default
  }
  puts "instance_stages: cannot run: $name is not set"
  exit 2
}

set database [setting STAGES_ODB]
set stage [setting STAGES_STAGE]
set instances_file [setting STAGES_OUT]
set pins_file [setting STAGES_PINS none]
if { ![file isfile $database] } {
  puts "instance_stages: cannot run: missing database $database"
  exit 2
}

# Read the stage's database
puts "instance_stages: $stage: reading $database"
read_db $database
set block [ord::get_db_block]
if { $block eq "NULL" } {
  puts "instance_stages: cannot run: $database holds no block"
  exit 2
}
set dbu [$block getDbUnitsPerMicron]

# Write every instance with its master, master type and area
# Names are written without the escapes of the database, as the sign-off's power table writes them.
set output [open $instances_file.part w]
puts $output "# instance_stages.tcl, stage $stage, from $database"
puts $output "instance\tmaster\ttype\tarea_um2"
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  puts $output [format "%s\t%s\t%s\t%.4f" [string map {\\ {}} [$inst getName]] [$master getName] \
    [$master getType] $area]
  incr count
}
close $output
if { $count == 0 } {
  puts "instance_stages: FAIL $stage: $database holds no instances"
  file delete $instances_file.part
  exit 1
}
file rename -force $instances_file.part $instances_file
puts "instance_stages: $stage: $count instances written to $instances_file"

# Write the signal pins and ports of the stage for the cone analysis
if { $pins_file ne "none" } {
  set output [open $pins_file.part w]
  puts $output "# instance_stages.tcl, stage $stage, from $database"
  puts $output "instance\tpin\tdirection\tnet"
  set pins 0
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    foreach iterm [$inst getITerms] {
      if { [$iterm getSigType] in {POWER GROUND} } {
        continue
      }
      set net [$iterm getNet]
      set net_name [expr { $net eq "NULL" ? "-" : [string map {\\ {}} [$net getName]] }]
      puts $output "$name\t[[$iterm getMTerm] getName]\t[$iterm getIoType]\t$net_name"
      incr pins
    }
  }
  set ports 0
  foreach bterm [$block getBTerms] {
    if { [$bterm getSigType] in {POWER GROUND} } {
      continue
    }
    set net [$bterm getNet]
    set net_name [expr { $net eq "NULL" ? "-" : [string map {\\ {}} [$net getName]] }]
    puts $output "PORT\t[string map {\\ {}} [$bterm getName]]\t[$bterm getIoType]\t$net_name"
    incr ports
  }
  close $output
  file rename -force $pins_file.part $pins_file
  puts "instance_stages: $stage: $pins instance pins and $ports ports written to $pins_file"
}
