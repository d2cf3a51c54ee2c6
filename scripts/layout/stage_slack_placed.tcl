set check_name stage-slack-placed
source [file join [file dirname [info script]] levels.tcl]
source [file join [file dirname [info script]] stages.tcl]

# stage tables of the placed levels
set tables {}
set sources {}
dict for {level file} [level_entries STAGE_TABLES] {
  if {![file exists $file]} {
    cannot_run "$file not found"
  }
  set stream [open $file]
  set lines [split [string trimright [read $stream] \n] \n]
  close $stream
  if {![regexp "^level\t$level\t(.+)$" [lindex $lines 0] -> odb_file]} {
    cannot_run "$file is not a stage table of $level"
  }
  lappend sources $odb_file
  set table {}
  foreach line [lrange $lines 1 end] {
    set fields [split $line \t]
    lassign $fields stage endpoints unconstrained worst worst_pin
    if {[llength $fields] != 5 || ![string is digit -strict $endpoints] || ![string is digit -strict $unconstrained]
        || !([string is double -strict $worst] || ($worst eq "-" && $worst_pin eq ""))} {
      cannot_run "unparsed line in $file: $line"
    }
    dict set table $stage [dict create endpoints $endpoints unconstrained $unconstrained \
      worst [expr {$worst eq "-" ? "" : $worst}] worst_pin $worst_pin]
  }
  lappend tables $table
}

judge_stages [merge_stages $tables] "setup of func at SS on the placed databases of [join [dict keys [level_entries STAGE_TABLES]] {, }], with placement parasitics" $sources
