source [file join [file dirname [info script]] report_load.tcl]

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
