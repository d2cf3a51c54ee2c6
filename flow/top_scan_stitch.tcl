set block [ord::get_db_block]

proc partition_of {block master_name} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      return $inst
    }
  }
  error "scan: no $master_name in the design"
}

# The port buffer between a port and a partition pin goes, so that the pin hangs on the
# port's own net.
proc unbuffer_port {block port_name} {
  set port [$block findBTerm $port_name]
  set net [$port getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set other [[$inst findITerm [expr {[$iterm isInputSignal] ? "Y" : "A"}]] getNet]
    foreach moved [$other getITerms] {
      if {[$moved getInst] ne $inst} {
        $moved disconnect
        $moved connect $net
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $other
    return
  }
}

proc segment_lengths {report} {
  set lengths {}
  set handle [open $report]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*([0-9]+)\s+clk_core\s+([0-9]+)\s} $line -> chain length]} {
      dict set lengths $chain $length
    }
  }
  close $handle
  if {[dict size $lengths] != 15} {
    error "scan: $report gives [dict size $lengths] clk_core segments, expected 15"
  }
  return $lengths
}

set engine [partition_of $block mdet_engine]
set output [partition_of $block mdet_output]
set core [$block getCoreArea]

set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

# scan ports on partition pins
# The flow's port buffering gave every port a buffer before global placement, the llr
# ports on mdet_output's pins included, and those stay. The scan ports' buffers on
# partition pins go, since the chains are wired anew below, and the scan_out ports get
# buffers of their own once they are.
set unbuffered 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || ![string match scan_* [$port getName]]} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  set buffer [[lindex $loads 0] getInst]
  set far [[$buffer findITerm [expr {[$port getIoType] eq "INPUT" ? "Y" : "A"}]] getNet]
  set pins [$far getITerms]
  if {[llength $pins] == 2 && [llength [$far getBTerms]] == 0} {
    set pin [lindex $pins [expr {[[lindex $pins 0] getInst] eq $buffer}]]
    if {[[[$pin getInst] getMaster] getName] in {mdet_engine mdet_output}} {
      unbuffer_port $block [$port getName]
      incr unbuffered
    }
  }
}
puts "ports: $unbuffered scan port buffers on partition pins removed"

# partitions off the scan ports
# Chain k enters mdet_engine at scan_in[k], passes into mdet_output and leaves at
# scan_out[k]. The two partition pins come off the top's ports here, the top's own flops
# are stitched from port to port as in a flat design, and each chain is then opened after
# the top's tail to take the two partition segments. With the segments ahead of the top's
# flops instead, so that the engine's scan_in pins stay on the scan_in ports as in the
# RTL, each chain would have to come back west from mdet_output's north edge over
# mdet_engine, which blocks every horizontal layer up to M6: the 15 wires overflowed M6 in
# the rows north of the partitions at global route (top-route-4, first try).
for {set chain 0} {$chain < 15} {incr chain} {
  [$engine findITerm "scan_in\[$chain\]"] disconnect
  [$output findITerm "scan_out\[$chain\]"] disconnect
  set port [$block findBTerm "scan_out\[$chain\]"]
  set net [$port getNet]
  $port disconnect
  odb::dbNet_destroy $net
}

source [file join [file dirname [info script]] scan_stitch.tcl]

# partition segments
set lengths [list [segment_lengths $::env(MDET_ENGINE_SCAN_REPORT)] [segment_lengths $::env(MDET_OUTPUT_SCAN_REPORT)]]
set report_file $::env(RESULTS_DIR)/scan_chains.txt
set handle [open $report_file]
set top_report [read $handle]
close $handle

set totals {}
set rows {}
foreach line [split $top_report "\n"] {
  if {![regexp {^\s*([0-9]+)\s+(\S+)\s+([0-9]+)\s+([0-9]+)\s+(.*)$} $line -> chain clock length inversions ends]} {
    continue
  }
  if {$chain == 15} {
    lappend rows [format "%-6d %-9s %7d %7d %7d %7d  %s" $chain $clock $length 0 0 $length $ends]
    continue
  }
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tail_net [$port getNet]
  $port disconnect
  [$engine findITerm "scan_in\[$chain\]"] connect $tail_net
  set out_net [odb::dbNet_create $block "scan_out_$chain"]
  $port connect $out_net
  [$output findITerm "scan_out\[$chain\]"] connect $out_net
  set engine_length [dict get [lindex $lengths 0] $chain]
  set output_length [dict get [lindex $lengths 1] $chain]
  set total [expr {$length + $engine_length + $output_length}]
  lappend totals $total
  lappend rows [format "%-6d %-9s %7d %7d %7d %7d  %s" $chain $clock $length $engine_length $output_length $total $ends]
}
if {[llength $totals] != 15} {
  error "scan: [llength $totals] clk_core chains spliced, expected 15"
}

# scan port buffers
# The stitching hangs each scan port on a head or tail flop or on a partition pin, after
# the flow buffered its ports. Each gets a buffer of its own beside its pin, since
# sign-off wants a buffer at every port that switches and counts a partition pin as logic
# (signoff-8, and scan_out[15] in signoff-9). An input port keeps its own net and its
# loads move behind the buffer; an output port moves to the buffer's output net, as the
# partitions' own scan ports do (flow/cts_prepare.tcl).
proc port_buffered {port} {
  set net [$port getNet]
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    return 0
  }
  return [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]
}
set buffered 0
foreach port [$block getBTerms] {
  if {![string match scan_in* [$port getName]] && ![string match scan_out* [$port getName]]} {
    continue
  }
  if {[port_buffered $port]} {
    continue
  }
  set net [$port getNet]
  set index [string map {[ _ ] {}} [$port getName]]
  set buffer [odb::dbInst_create $block $port_buffer "${index}_port_buffer"]
  set port_net [odb::dbNet_create $block "${index}_port"]
  if {[$port getIoType] eq "INPUT"} {
    foreach load [$net getITerms] {
      $load disconnect
      $load connect $port_net
    }
  } else {
    $port connect $port_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  lassign [$port getFirstPinLocation] found x y
  $buffer setLocation [expr {min(max($x, [$core xMin]), [$core xMax] - [$port_buffer getWidth])}] \
    [expr {min(max($y, [$core yMin]), [$core yMax] - [$port_buffer getHeight])}]
  $buffer setPlacementStatus PLACED
  incr buffered
}
global_connect
foreach port [$block getBTerms] {
  if {([string match scan_in* [$port getName]] || [string match scan_out* [$port getName]])
      && ![port_buffered $port]} {
    error "scan: [$port getName] has no buffer of its own"
  }
}
puts "ports: $buffered scan ports buffered"

# Every flop inverts, so a chain's inversions equal its length.
set handle [open $report_file w]
puts $handle [format "%-6s %-9s %7s %7s %7s %7s  %s" chain clock top engine output length "top head ... top tail"]
puts $handle [join $rows "\n"]
close $handle
set mean [expr {[tcl::mathop::+ {*}$totals] / 15.0}]
set spread [expr {100.0 * ([tcl::mathfunc::max {*}$totals] - [tcl::mathfunc::min {*}$totals]) / $mean}]
puts [format "scan: chains 0 to 14 of %d to %d flops with the partition segments, %.2f%% apart" \
  [tcl::mathfunc::min {*}$totals] [tcl::mathfunc::max {*}$totals] $spread]
