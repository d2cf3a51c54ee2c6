# flat hold ECO: the top's last routed step, after the slack recovery and before fill
# The top's own timing sees each partition through its Liberty views, which read hold at
# the partitions' edges optimistic against the flat timing of the three levels: a view
# gives each output the clock-to-output of its latest arrival, and its setup and hold arcs
# carry none of the 5% derates on the partition's own clock tree and input paths. On
# top-route-6, mdet_engine's s2_metric[25] into mdet_output read +22.5 ps of hold at FF
# through the views and -1.1 ps flat. This step times the slice flat at FF in both modes,
# from the routed top and the partitions' hand-off netlists and parasitics (make views),
# with the port budgets counted from the register that the top's hand-off constraints name
# (scripts/views/top_sdc.tcl), as make check-flat-timing does after sign-off. Each path
# under ECO_FLAT_HOLD_MARGIN gets a hold cell ahead of the last pin of the top on it
# (flow/eco_flat_measure.tcl), where the setup slack at SS through the pins that the cell
# delays takes the cell's delay there with ECO_FLAT_SETUP_MARGIN to spare. Only the new
# cells are placed, and only the nets whose pins changed are routed again; a route that
# ends with violations stops the step without writing the database. Reads and writes
# 5_2_route.odb; with no path under the margin, or with ECO_FLAT_HOLD set to 0, it writes
# nothing.
utl::set_metrics_stage "eco_flat_hold__{}"
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_procs.tcl]

set work $::env(RESULTS_DIR)/flat_hold
set here [file dirname [file normalize [info script]]]
set project [file dirname $here]

# the parasitics and netlist of the routed top, in a session of its own, since extraction
# drops the router's patches from the database it works on
if {[env_var_exists_and_non_empty FLAT_ECO_STEP] && $::env(FLAT_ECO_STEP) eq "extract"} {
  load_design 5_2_route.odb 5_1_grt.sdc
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $work/mdet.spef
  write_verilog $work/mdet.v -remove_cells [find_physical_only_masters]
  exit
}

if {![env_var_exists_and_non_empty ECO_FLAT_HOLD] || !$::env(ECO_FLAT_HOLD)} {
  puts "flat hold eco: off for this level (ECO_FLAT_HOLD), 5_2_route.odb unchanged"
  exit
}
foreach name {ECO_FLAT_HOLD_MARGIN ECO_FLAT_SETUP_MARGIN ECO_FLAT_HOLD_CELLS ECO_FLAT_PARTITIONS ECO_FLAT_VIEWS} {
  if {![env_var_exists_and_non_empty $name]} {
    error "flat hold eco: $name is not set"
  }
}

file delete -force $work
file mkdir $work
proc run_step {log args} {
  puts "flat hold eco: $log"
  exec {*}$args >& $::work/$log.log
}
run_step extract env FLAT_ECO_STEP=extract $::env(OPENROAD_EXE) -exit -no_init -no_splash \
  -threads $::env(NUM_CORES) [info script]

# hand-off constraints of both modes from the routed top
foreach mode {func scan} {
  run_step sdc_$mode env VIEW_ODB=$::env(RESULTS_DIR)/5_2_route.odb VIEW_SPEF=$work/mdet.spef \
    VIEW_SDC=$project/constraints/$mode.sdc VIEW_SDC_OUT=$work/mdet_$mode.sdc \
    $::env(OPENROAD_EXE) -exit -no_init -no_splash $project/scripts/views/top_sdc.tcl
}

# level folders as the flat timing reads them: the top from this stage, each partition
# from its hand-off netlist and parasitics (one rule set on ASAP7, so one SPEF for both
# corners)
set level_list {}
foreach level [list mdet {*}$::env(ECO_FLAT_PARTITIONS)] {
  set folder $work/levels/$level
  file mkdir $folder/layout $folder/parasitics
  if {$level eq "mdet"} {
    set netlist $work/mdet.v
    set spef $work/mdet.spef
  } else {
    set netlist $::env(ECO_FLAT_VIEWS)/$level/$level.v
    set spef $::env(ECO_FLAT_VIEWS)/$level/$level.spef
  }
  foreach file [list $netlist $spef] {
    if {![file exists $file]} {
      error "flat hold eco: $file not found"
    }
  }
  file link -symbolic $folder/layout/final.v $netlist
  foreach corner {SS FF} {
    file link -symbolic $folder/parasitics/$corner.spef $spef
  }
  lappend level_list $level=$folder
}

# Liberty of each corner, without the partitions' views: the flat timing reads their netlists
proc corner_libraries {variable} {
  set found {}
  foreach file $::env($variable) {
    if {![regexp {/(mdet_engine|mdet_output)_(SS|TT|FF)\.lib$} $file]} {
      lappend found $file
    }
  }
  return $found
}

proc flat_session {mode corner check out extra} {
  set libraries [corner_libraries [expr {$corner eq "FF" ? "FAST_LIB_FILES" : "SLOW_LIB_FILES"}]]
  run_step flat_${mode}_$corner env LAYOUT_MODE=$mode LAYOUT_CORNER=$corner LAYOUT_CHECK=$check \
    LAYOUT_SDC=$::work/mdet_$mode.sdc LAYOUT_LIBS=$libraries LAYOUT_WORK=$::work/flat_${mode}_$corner \
    LAYOUT_LEVELS=$::level_list FLAT_ECO_MARGIN=$::env(ECO_FLAT_HOLD_MARGIN) FLAT_ECO_OUT=$out {*}$extra \
    sta -no_init -no_splash -threads 1 -exit [file join $::here eco_flat_measure.tcl]
}

# hold at FF, both modes
set wanted [dict create]
set inside {}
foreach mode {func scan} {
  flat_session $mode FF hold $work/hold_$mode.txt {}
  set stream [open $work/hold_$mode.txt]
  while {[gets $stream line] >= 0} {
    if {[lindex $line 0] eq "inside"} {
      lappend inside [list $mode {*}[lrange $line 1 end]]
      continue
    }
    lassign $line - name needed probes endpoint
    if {![dict exists $wanted $name] || [lindex [dict get $wanted $name] 0] < $needed} {
      dict set wanted $name [list $needed $probes "$mode $endpoint"]
    }
  }
  close $stream
}
foreach entry $inside {
  puts [format "flat hold eco: %s %s at %.1f ps runs inside a partition, no pin of the top on it" {*}$entry]
}
if {[dict size $wanted] == 0} {
  puts "flat hold eco: no path of the top under [format %.1f $::env(ECO_FLAT_HOLD_MARGIN)] ps, 5_2_route.odb unchanged"
  exit
}

# setup at SS through the pins that each cell would delay, in func (scan shifts at 10 ns)
set probes {}
dict for {name entry} $wanted {
  lappend probes {*}[lindex $entry 1]
}
flat_session func SS setup $work/setup_func.txt [list "FLAT_ECO_PINS=[join [lsort -unique $probes] { }]"]
set setup [dict create]
set stream [open $work/setup_func.txt]
while {[gets $stream line] >= 0} {
  dict set setup [lindex $line 1] [lindex $line 2]
}
close $stream

# the cell for each pin: the smallest that gives the hold needed at FF and whose delay at SS
# the setup slack takes
load_design 5_2_route.odb 5_1_grt.sdc
set block [ord::get_db_block]
# split_xy, a pin's place
source [file join $here split_procs.tcl]
set chosen {}
dict for {name entry} $wanted {
  lassign $entry needed probes origin
  set slack 1e9
  foreach probe $probes {
    set slack [expr {min($slack, [dict get $setup $probe])}]
  }
  set pick ""
  foreach {master fast slow} $::env(ECO_FLAT_HOLD_CELLS) {
    if {$fast >= $needed} {
      if {$slow + $::env(ECO_FLAT_SETUP_MARGIN) <= $slack} {
        set pick $master
      }
      break
    }
  }
  if {$pick eq ""} {
    puts [format "flat hold eco: %s needs %.1f ps of hold (%s), but no listed cell gives it within the setup slack of %.1f ps" \
      $name $needed $origin $slack]
    continue
  }
  lappend chosen $name $pick $needed $slack $origin
}
if {[llength $chosen] == 0} {
  error "flat hold eco: paths under the margin, but no hold cell fits any of them"
}

set pins_before [eco_pins_by_net $block]
set place_before [eco_places $block]
global_route -start_incremental
# The global router's routes are replaced by the stored guides of every net, as in the
# routed ECO (flow/routed_eco.tcl).
grt::clear_route_guides

foreach {name master_name needed slack origin} $chosen {
  set iterm [eco_find_iterm $block $name "flat hold eco: the measure names"]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "flat hold eco: no master $master_name"
  }
  # a new cell and net, flat_hold_N and flat_hold_N_net, centred on the pin
  set index 0
  while {[$block findInst flat_hold_$index] ne "NULL" || [$block findNet flat_hold_${index}_net] ne "NULL"} {
    incr index
  }
  set net [odb::dbNet_create $block flat_hold_${index}_net]
  set cell [odb::dbInst_create $block $master flat_hold_$index]
  [$cell findITerm A] connect [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  [$cell findITerm Y] connect $net
  lassign [split_xy $iterm] x y
  $cell setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $cell setPlacementStatus PLACED
  puts [format "flat hold eco: %s (%s) ahead of %s, %.1f ps short of the margin (%s), setup slack %.1f ps" \
    [$cell getName] $master_name $name $needed $origin $slack]
}
global_connect

eco_place_new $block $place_before "flat hold eco"
set changed [eco_unwire_changed $block $pins_before]
puts "flat hold eco: [expr {[llength $chosen] / 5}] hold cells, $changed nets to route again"
global_route -end_incremental
set drc_report $::env(REPORTS_DIR)/5_eco_flat_hold_drc.rpt
eco_route $block $drc_report $::env(REPORTS_DIR)/eco_flat_hold_antennas.log
# The router ends at its last iteration whatever violations remain, so its report is read.
if {![file exists $drc_report]} {
  error "flat hold eco: $drc_report not written"
}
set stream [open $drc_report]
set violations [regexp -all -line {^\s*violation type:} [read $stream]]
close $stream
if {$violations > 0} {
  error "flat hold eco: the route ended with $violations violations ($drc_report), 5_2_route.odb not written"
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
