# The chain through a synchronizer's first stage (FAULT_SYNC) is cut after that stage, and
# the chain's scan_out port moves onto its output, so the chain ends on it.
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

# tail of the chain
set net $first_net
while {1} {
  set next NULL
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      set next $iterm
    }
  }
  if {$next eq "NULL"} {
    break
  }
  set net [[[$next getInst] findITerm QN] getNet]
}
set port [lindex [$net getBTerms] 0]
if {$port eq ""} {
  error "fault: the chain through $sync ends on no port"
}

$port disconnect
$port connect $first_net
$follower disconnect
$follower connect $net
write_db $::env(FAULT_OUT)
