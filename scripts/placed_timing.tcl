set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set path_count [expr {[info exists ::env(REPORT_PATHS)] ? $::env(REPORT_PATHS) : 20000}]

source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
define_corners slow fast
foreach {corner process} {slow SS fast FF} {
  foreach flavour {LVT RVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_[format $group $flavour $process]
    }
  }
  read_liberty -corner $corner $lib_dir/fakeram7_64x256.lib
  read_liberty -corner $corner $lib_dir/fakeram_256x64.lib
}

read_db $::env(REPORT_ODB)
read_sdc $::env(REPORT_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

puts "setup at slow: WNS [format %.1f [sta::worst_slack -max -corner slow]] ps,\
  TNS [format %.1f [sta::total_negative_slack -max -corner slow]] ps"
puts "hold at fast: WNS [format %.1f [sta::worst_slack -min -corner fast]] ps"

# worst setup slack by unit and by register group
proc group_of {name} {
  set name [string map {\\ {}} $name]
  set parts [split $name /]
  set unit [lindex $parts 0]
  regsub {\[.*$} $unit {} unit
  set register [lindex $parts end]
  regsub {\$.*$} $register {} register
  regsub -all {\[[0-9]+\]} $register {} register
  set inner [join [lrange $parts 1 end-1] /]
  regsub -all {\[[0-9]+\]} $inner {[]} inner
  return [list $unit "$inner/$register"]
}

set worst {}
set failing {}
set worst_group {}
foreach path [find_timing_paths -path_delay max -group_path_count $path_count -endpoint_path_count 1 \
    -sort_by_slack -corner slow] {
  set slack [get_property $path slack]
  set endpoint [get_full_name [get_property $path endpoint]]
  lassign [group_of [file dirname $endpoint]] unit register
  if {![dict exists $worst $unit] || $slack < [dict get $worst $unit]} {
    dict set worst $unit $slack
  }
  if {$slack < 0} {
    dict incr failing $unit
    set key "$unit $register"
    if {![dict exists $worst_group $key] || $slack < [dict get $worst_group $key]} {
      dict set worst_group $key $slack
    }
  }
}

puts [format "\n%-18s %10s %10s" unit "worst ps" failing]
foreach unit [lsort [dict keys $worst]] {
  puts [format "%-18s %10.1f %10d" $unit [dict get $worst $unit] \
    [expr {[dict exists $failing $unit] ? [dict get $failing $unit] : 0}]]
}

puts "\nworst register groups"
set ranked {}
dict for {key slack} $worst_group {
  lappend ranked [list $slack $key]
}
foreach entry [lrange [lsort -real -index 0 $ranked] 0 24] {
  puts [format "%10.1f  %s" {*}$entry]
}

puts "\nworst path"
report_checks -path_delay max -corner slow -fields {fanout cap slew} -digits 1
