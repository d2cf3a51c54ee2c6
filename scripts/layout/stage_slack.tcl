set check_name check-stage-slack
source [file join [file dirname [info script]] flat_levels.tcl]
source [file join [file dirname [info script]] stages.tcl]

judge_stages [stage_endpoints] "setup of $mode at $corner on the flat timing of [join [dict keys $levels] {, }]" \
  [dict keys $levels]
