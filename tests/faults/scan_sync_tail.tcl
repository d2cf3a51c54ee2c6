# The chain through a synchronizer's first stage (FAULT_SYNC) is cut after that stage, and
# what the chain's end drove towards its scan_out port moves onto that stage's output, so
# the chain ends on it.
read_db $::env(FAULT_IN)
set block [ord::get_db_block]

set sync $::env(FAULT_SYNC)
set first [$block findInst $sync]
if {$first eq "NULL"} {
  error "fault: no $sync in $::env(FAULT_IN)"
}
set first_net [[$first findITerm QN] getNet]
set follower NULL
foreach iterm [$first_net getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    set follower $iterm
  }
}
if {$follower eq "NULL"} {
  error "fault: $sync is not followed on a chain"
}

# the chain's last net: the one that the last flop or partition segment drives towards the
# scan_out port, through the top's flops and the partitions' segments
set net $first_net
while {1} {
  set next NULL
  foreach iterm [$net getITerms] {
    set mterm [[$iterm getMTerm] getName]
    if {$mterm eq "SI"} {
      set next [[$iterm getInst] findITerm QN]
    } elseif {[[[$iterm getInst] getMaster] isBlock] && [regexp {^scan_in\[([0-9]+)\]$} $mterm -> chain]} {
      set next [[$iterm getInst] findITerm "scan_out\[$chain\]"]
    }
  }
  if {$next eq "NULL"} {
    break
  }
  set net [$next getNet]
}

# Whatever that net drives, a port buffer or the port, moves onto the first stage's output,
# and the rest of the chain hangs on that net, so the chain ends on the first stage.
set driver [$net getFirstOutput]
set sinks {}
foreach iterm [$net getITerms] {
  if {$iterm ne $driver} {
    lappend sinks $iterm
  }
}
set ports [$net getBTerms]
if {[llength $sinks] == 0 && [llength $ports] == 0} {
  error "fault: the chain through $sync ends on nothing"
}
foreach iterm $sinks {
  $iterm disconnect
  $iterm connect $first_net
}
foreach port $ports {
  $port disconnect
  $port connect $first_net
}
$follower disconnect
$follower connect $net
write_db $::env(FAULT_OUT)
