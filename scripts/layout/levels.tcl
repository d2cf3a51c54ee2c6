proc cannot_run {message} {
  global check_name
  puts "FAIL $check_name: cannot run: $message"
  exit 2
}

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    cannot_run "$name is not set"
  }
  return $::env($name)
}

# name=path entries of a level list, the top first
proc level_entries {variable} {
  set entries {}
  foreach entry [setting $variable] {
    if {![regexp {^([A-Za-z_][A-Za-z0-9_]*)=(.+)$} $entry -> level path]} {
      cannot_run "$variable entry '$entry' is not name=path"
    }
    if {[dict exists $entries $level]} {
      cannot_run "$variable names $level twice"
    }
    dict set entries $level $path
  }
  return $entries
}

# Each level's database is read into a database of its own, so that one session sees all of them.
proc level_blocks {variable} {
  set blocks {}
  dict for {level file} [level_entries $variable] {
    if {![file exists $file]} {
      cannot_run "$file not found"
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $file
    if {[$db getChip] eq "NULL" || [[$db getChip] getBlock] eq "NULL"} {
      cannot_run "$file holds no design"
    }
    set block [[$db getChip] getBlock]
    if {[$block getName] ne $level} {
      cannot_run "$file holds [$block getName], not $level"
    }
    dict set blocks $level $block
  }
  return $blocks
}
