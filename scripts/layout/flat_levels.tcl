source [file join [file dirname [info script]] levels.tcl]

# levels, each with its sign-off folder
set corner [setting LAYOUT_CORNER]
set mode [setting LAYOUT_MODE]
set sdc_file [setting LAYOUT_SDC]
set work [setting LAYOUT_WORK]
set levels {}
dict for {level folder} [level_entries LAYOUT_LEVELS] {
  dict set levels $level [list $folder/layout/final.v $folder/parasitics/$corner.spef]
}
set top [lindex [dict keys $levels] 0]
foreach file [list {*}[setting LAYOUT_LIBS] $sdc_file {*}[concat {*}[dict values $levels]]] {
  if {![file exists $file]} {
    cannot_run "$file not found"
  }
}

# Liberty
# The ICG clock arcs lose their when condition in a run-time copy. OpenSTA passes no clock
# edge through a gate whose ENA or SE is held at 1, as in scan mode, and would leave every
# register behind it untimed.
file mkdir $work
suppress_msg 1212
foreach file [setting LAYOUT_LIBS] {
  if {[file extension $file] ne ".gz"} {
    set stream [open $file]
    set text [read $stream]
    close $stream
    set condition {when : "(ENA) + (!ENA * SE)";}
    if {[string first $condition $text] >= 0} {
      set file [file join $work [file tail $file]]
      set stream [open $file.[pid] w]
      puts -nonewline $stream [string map [list $condition {}] $text]
      close $stream
      file rename -force $file.[pid] $file
    }
  }
  read_liberty $file
}

# netlists
dict for {level files} $levels {
  read_verilog [lindex $files 0]
}
link_design $top

# parasitics, each partition's at every copy of it
set spef_reads {}
dict for {level files} $levels {
  if {$level eq $top} {
    lappend spef_reads {} [lindex $files 1]
    continue
  }
  set copies [get_cells -quiet -hierarchical -filter "ref_name == $level"]
  if {[llength $copies] == 0} {
    cannot_run "$top has no instance of $level"
  }
  foreach copy $copies {
    lappend spef_reads [get_full_name $copy] [lindex $files 1]
  }
}

# A SPEF name that the netlists do not have is only a warning of read_spef, so every warning
# is kept and counted.
sta::redirect_string_begin
foreach {path spef_file} $spef_reads {
  set spef_status [catch {read_spef {*}[expr {$path eq "" ? {} : [list -path $path]}] $spef_file} spef_error]
  if {$spef_status} {
    break
  }
}
set spef_messages [sta::redirect_string_end]
if {$spef_status} {
  cannot_run "$spef_file: $spef_error"
}
set spef_warnings [regexp -all -inline -line {^(?:Warning|Error).*$} $spef_messages]
foreach {path spef_file} $spef_reads {
  puts "parasitics: [expr {$path eq "" ? $top : $path}] from $spef_file"
}
puts [join [lrange $spef_warnings 0 4] "\n"]

# constraints
# Warnings while the SDC is read are kept, since a name that matches nothing shows only there.
set ::clock_tree_built 1
sta::redirect_string_begin
set sdc_status [catch {read_sdc $sdc_file} sdc_error]
set sdc_messages [sta::redirect_string_end]
puts -nonewline $sdc_messages
if {$sdc_status} {
  cannot_run "$sdc_file: $sdc_error"
}
set sdc_warnings [regexp -all -inline -line {^(?:Warning|Error).*$} $sdc_messages]

# Unread inputs, unused SRAM outputs and the tree's dummy loads drive nothing and have no wire,
# so a driver without parasitics counts only where its net has a load.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found \d+ unannotated drivers\.(.*)Found \d+ partially unannotated drivers\.(.*)$} $annotation -> without partial]} {
  cannot_run "unread parasitic annotation report: [string range $annotation 0 200]"
}
proc has_load {name} {
  set pins [concat [get_pins -quiet $name] [lmap port [get_ports -quiet $name] {sta::get_port_pin $port}]]
  if {[llength $pins] == 0} {
    return 1
  }
  foreach pin $pins {
    set connected [$pin connected_pin_iterator]
    while {[$connected has_next]} {
      if {[[$connected next] is_load]} {
        $connected finish
        return 1
      }
    }
    $connected finish
  }
  return 0
}
set unannotated {}
foreach name [concat $without $partial] {
  if {[has_load $name]} {
    lappend unannotated $name
  }
}
puts "mode $mode, corner $corner, levels [join [dict keys $levels] {, }]: [llength $spef_warnings] SPEF warnings, [llength $unannotated] loaded drivers without parasitics"
