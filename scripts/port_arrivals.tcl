set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corner_name [expr {[info exists ::env(REPORT_CORNER)] ? $::env(REPORT_CORNER) : "SS"}]

source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach flavour {LVT RVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $flavour $corner_name]
  }
}
read_liberty $lib_dir/fakeram7_64x256.lib
read_liberty $lib_dir/fakeram_256x64.lib

read_db $::env(REPORT_ODB)
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
if {[info exists ::env(REPORT_SPEF)]} {
  read_spef $::env(REPORT_SPEF)
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# clock arrival of each port's registers against the mean register arrival of clk_core
# Inputs: the registers that an input reaches first; outputs: the registers that drive it.
# The least and greatest offset are printed for each port group.
proc arrival_of {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || [string match -nocase *n* $value]} {
    return ""
  }
  return $value
}
set sum 0.0
set count 0
foreach pin [all_registers -clock clk_core -clock_pins] {
  set value [arrival_of $pin]
  if {$value ne ""} {
    set sum [expr {$sum + $value}]
    incr count
  }
}
if {$count == 0} {
  error "no clk_core register has an arrival"
}
set mean [expr {$sum / $count}]
puts [format "clk_core: mean register arrival %.1f ps over %d registers (%s)" $mean $count $corner_name]
foreach pattern {ch_* vec_* pri_* llr_*} {
  set low 1e9
  set high -1e9
  foreach port [get_ports $pattern] {
    if {[get_property $port direction] eq "input"} {
      set cells [get_fanout -from $port -endpoints_only -only_cells -flat]
    } else {
      set cells [get_fanin -to $port -startpoints_only -only_cells -flat]
    }
    foreach cell $cells {
      set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
      if {$clock_pin eq ""} {
        continue
      }
      set value [arrival_of $clock_pin]
      if {$value eq ""} {
        continue
      }
      set offset [expr {$value - $mean}]
      if {$offset < $low} {
        set low $offset
        set low_at "[get_full_name $port] [get_full_name $cell]"
      }
      if {$offset > $high} {
        set high $offset
        set high_at "[get_full_name $port] [get_full_name $cell]"
      }
    }
  }
  if {$high < $low} {
    error "$pattern: no register found"
  }
  puts [format "  %-6s %+7.1f (%s) to %+7.1f (%s)" $pattern $low $low_at $high $high_at]
}
