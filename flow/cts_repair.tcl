# The fanout limit that the tree was built to (flow/cts_prepare.tcl) would make design
# repair buffer every data net above it. OpenSTA cannot remove a limit, so it is raised
# past any net's fanout here.
if {[env_var_exists_and_non_empty MDET_CTS_MAX_FANOUT]} {
  set_max_fanout 1000000 [current_design]
}

proc ungated_leaf {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    foreach port [$net getBTerms] {
      return [expr {[$port getName] eq "clk_core"}]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[$driver getInst] getMaster]
    if {![string match BUF* [$master getName]] && ![string match CLKBUF* [$master getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# sram clocks onto the register tree
# Each SRAM clock pin joins the leaf net of the nearest flop whose clock comes from
# clk_core through buffers alone, so that it is clocked with its interface registers.
set block [ord::get_db_block]
foreach name $::mdet_sram_clocks {
  set pin [[$block findInst $name] findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set best_net NULL
  set best_distance 1e18
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance >= $best_distance} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net ne "NULL" && [ungated_leaf $net]} {
      set best_net $net
      set best_distance $distance
    }
  }
  if {$best_net eq "NULL"} {
    error "$name: no ungated leaf net found for the SRAM clock"
  }
  $pin connect $best_net
  puts [format "cts: %s clock on %s, %.1f um from its nearest flop" $name [$best_net getName] \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# scan chains in clock order, before any repair
source [file join [file dirname [info script]] scan_reorder.tcl]

# constraints after the tree
# Port budgets count from the mean clock arrival, which exists only once the tree is
# built, so the constraints are read again before repair.
set ::clock_tree_built 1
source $::env(MDET_SDC)

# The flow leaves scan_en free only for the shift paths between flops. Its own paths
# from the port, timed at 1 GHz against the built tree, would send repair down 25,000 SE
# pins. No sign-off mode times them: func holds scan_en at 0 and scan at 1.
set_false_path -from [get_ports scan_en]

estimate_parasitics -placement

# The per-region clock-gate copies join the scan enable net in the tree stage's first
# step, after placement's design repair has buffered it, so their SE pins hang on long
# wires: signoff-2 found up to 706 ps of slew on them against 320 (1,157 pins over in
# mdet_engine, 179 in mdet_output). Design repair runs again here, on the nets the tree
# stage changed and any others over their limits.
repair_design -slew_margin 10 -cap_margin 10
report_check_types -max_slew -max_capacitance -violators

report_clock_skew -setup
report_clock_min_period

repair_timing_helper -setup

# The platform bars the HB hold buffers with every *xp* cell. Hold repair may use the
# RVT ones, which give more delay for their area than a BUFx2 at FF.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_R]

# Hold repair stops once its buffers reach 3% of the instances, about one sweep of the
# endpoints. Later sweeps kept adding buffers, 8% of the area in all, for less than a
# tenth of the hold TNS, and neither a pass nor an iteration limit ends them
# (runs/cts-1.rst). The cap ends the repair with an error (RSZ-0060), which is expected.
# With the chains in clock order and a 10 ps margin, cts-8 converged below the cap with
# 1,169 buffers (runs/cts-8.rst).
if {[catch {repair_timing_helper -hold -max_buffer_percent 3} message]} {
  if {![string match *RSZ-0060* $message]} {
    error $message
  }
  puts "cts: hold repair stopped at its buffer cap"
}
detailed_placement
check_placement -verbose
