set check_name check-views
source [file join [file dirname [info script]] .. layout levels.tcl]

# what each kind of view holds near its start
set signatures {.lef MACRO .lib library .v module .spef *SPEF .sdc create_clock}

set failed 0
set files [setting VIEW_FILES]
foreach file $files {
  if {![file exists $file]} {
    puts "FAIL $check_name: $file is missing"
    set failed 1
    continue
  }
  if {[file size $file] == 0} {
    puts "FAIL $check_name: $file is empty"
    set failed 1
    continue
  }
  set extension [file extension $file]
  set stream [open $file rb]
  set start [read $stream 1048576]
  close $stream
  if {$extension eq ".gds"} {
    if {[string range $start 0 3] ne "\x00\x06\x00\x02"} {
      puts "FAIL $check_name: $file does not begin with a GDS header record"
      set failed 1
    }
  } elseif {[dict exists $signatures $extension]} {
    if {[string first [dict get $signatures $extension] $start] < 0} {
      puts "FAIL $check_name: $file has no '[dict get $signatures $extension]' in its first megabyte"
      set failed 1
    }
  } else {
    cannot_run "no rule for views of kind '$extension' ($file)"
  }
}
if {$failed} {
  exit 1
}
puts "PASS $check_name: [llength $files] views present"
