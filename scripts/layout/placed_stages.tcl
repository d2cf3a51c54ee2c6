set check_name stage-slack-placed
source [file join [file dirname [info script]] levels.tcl]
source [file join [file dirname [info script]] stages.tcl]

set level [setting STAGE_LEVEL]
set odb_file [setting STAGE_ODB]
set sdc_file [setting STAGE_SDC]
set table_file [setting STAGE_TABLE]
file delete -force $table_file
foreach file [list {*}[setting STAGE_LIBS] $odb_file $sdc_file] {
  if {![file exists $file]} {
    cannot_run "$file not found"
  }
}

# slow corner, placed database
suppress_message STA 1212
foreach file [setting STAGE_LIBS] {
  read_liberty $file
}
read_db $odb_file
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $level} {
  cannot_run "$odb_file does not hold $level"
}

# The flow reads the level's constraints before the clock tree is built, so the clock is
# ideal here as it is at placement.
unset -nocomplain ::clock_tree_built
if {[catch {read_sdc $sdc_file} sdc_error]} {
  cannot_run "$sdc_file: $sdc_error"
}
source [setting FLOW_HOME]/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# one line a stage, after a line naming the level
set stages [stage_endpoints "$level:"]
set stream [open $table_file.[pid] w]
puts $stream "level\t$level\t$odb_file"
dict for {stage entry} $stages {
  dict with entry {
    puts $stream [join [list $stage $endpoints $unconstrained [expr {$worst eq "" ? "-" : $worst}] $worst_pin] \t]
  }
}
close $stream
file rename -force $table_file.[pid] $table_file
puts "$level: [dict size $stages] stages of lane and chain registers written to $table_file"
