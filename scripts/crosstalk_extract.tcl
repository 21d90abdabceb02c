# Extraction with coupling and the clock and reset net classes of one level

proc setting { name {default ""} } {
  if { [info exists ::env($name)] && [string trim $::env($name)] ne "" } {
    return [string trim $::env($name)]
  }
  if { $default ne "" } {
    return $default
  }
  puts "crosstalk_extract: cannot run: $name is not set"
  exit 2
}

proc require_file { path what } {
  if { ![file isfile $path] } {
    puts "crosstalk_extract: cannot run: missing $what $path"
    exit 2
  }
}

set database [setting CROSSTALK_ODB]
set rules [setting CROSSTALK_RULES]
set output [setting CROSSTALK_OUTPUT]
set classes_script [setting CROSSTALK_CLASSES_SCRIPT]
require_file $database "layout"
require_file $rules "extraction rules"
require_file $classes_script "net class script"

# Read the libraries, so that the classes see each pin's timing role
foreach path [setting CROSSTALK_LIBERTY] {
  require_file $path "Liberty"
  read_liberty $path
}
read_db $database
# Read the flow's constraints, so that a class query may follow its clocks
set sdc [setting CROSSTALK_SDC none]
if { $sdc ne "none" } {
  require_file $sdc "SDC"
  read_sdc $sdc
}

# Write the classes alone when CROSSTALK_CLASSES_ONLY is set, to compare two queries
if { [setting CROSSTALK_CLASSES_ONLY 0] } {
  source $classes_script
  net_classes_write ${output}_classes.tsv
  puts "crosstalk_extract: wrote ${output}_classes.tsv"
  exit 0
}

# Extract with every coupling kept
# A coupling under -coupling_threshold is lumped into ground, where the bound's factors would miss it
# (the default of 0.1 fF lumps about 7% of the partition's coupling), so the threshold is 0.
# -cc_model searches that many tracks for coupling neighbours; beyond 10 no more was found.
set tracks [setting CROSSTALK_CC_MODEL 10]
puts "crosstalk_extract: extracting $database with coupling over $tracks tracks"
extract_parasitics -ext_model_file $rules -cc_model $tracks -coupling_threshold 0
write_spef $output.spef
write_verilog $output.v

# List the nets at the partition boundary: the ports' nets, and at the top the nets of each partition pin
set stream [open ${output}_boundary.tsv w]
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } {
    puts $stream "port\t[$net getName]"
  }
}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } {
      puts $stream "block\t[$net getName]"
    }
  }
}
close $stream

# Find the classes by query
source $classes_script
net_classes_write ${output}_classes.tsv
puts "crosstalk_extract: wrote $output.spef, $output.v, ${output}_boundary.tsv and ${output}_classes.tsv"
