# The chain through mdet_output's reset synchronizer is cut after its first stage, and the
# chain's scan_out port moves onto that stage's output, so the chain ends on it.
read_db $::env(FAULT_IN)
set block [ord::get_db_block]

set first [$block findInst {reset_sync/stage1$_DFF_P_}]
if {$first eq "NULL"} {
  error "fault: no reset_sync/stage1 in $::env(FAULT_IN)"
}
set first_net [[$first findITerm QN] getNet]
set follower NULL
foreach iterm [$first_net getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    set follower $iterm
  }
}
if {$follower eq "NULL"} {
  error "fault: reset_sync/stage1 is not followed on a chain"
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
  error "fault: the chain through reset_sync/stage1 ends on no port"
}

$port disconnect
$port connect $first_net
$follower disconnect
$follower connect $net
write_db $::env(FAULT_OUT)
