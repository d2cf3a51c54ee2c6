# static IR drop of the top with each partition's current taken in along its supply pins
# Stands in for the sign-off tool's IR check of the top, which gives each hardened
# partition's whole power to one node on each of its supply-pin straps, all at the
# partition's centre line (written out by write_pg_spice on signoff-9's database: one
# node per M5 strap of mdet_output at y = 75.6 um, one per M6 strap of mdet_engine), so
# that each partition's current enters the top's grid through one via array a strap.
# A partition draws its current along the whole length of its straps. Here each supply
# pin shape of a hardened block is cut into pieces IR_PIECE um long, in memory only, so
# that the analysis spreads the partition's power over all of them.
#
# Inputs: LAYOUT_ODB (the top's final database), IR_OUT (a folder for the voltage
# tables), IR_POWER (per-instance power of the
# top's workload, the sign-off power check's instances.tsv), IR_LEVELS (name=report.json
# of each partition's own whole run, for its power), IR_SOURCES (the feed points, the
# project's signoff/power_sources.toml), IR_LIMIT (percent), IR_PIECE (um; 0 keeps the
# pins whole, which is the tool's model and is expected to fail).
# Prints one PASS or FAIL line a supply net; a missing input or an unread line fails.

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL check-ir-spread: cannot run: $name is not set"
    exit 2
  }
  return $::env($name)
}
proc cannot_run {message} {
  puts "FAIL check-ir-spread: cannot run: $message"
  exit 2
}

set odb_file [need LAYOUT_ODB]
set power_file [need IR_POWER]
set sources_file [need IR_SOURCES]
set limit [need IR_LIMIT]
set piece [need IR_PIECE]
set out_dir [need IR_OUT]
file mkdir $out_dir
foreach file [list $odb_file $power_file $sources_file] {
  if {![file exists $file]} {
    cannot_run "$file not found"
  }
}

# ASAP7 sheet resistance of each metal (ohm a square) and resistance of each cut (ohm),
# from the kit's extraction rules as the sign-off tool applies them; the technology LEF
# gives none.
set ohms {M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.38 M7 0.401 M8 0.401 M9 0.401
          V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
set volts 0.7

read_db $odb_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
dict for {layer value} $ohms {
  set tech_layer [$tech findLayer $layer]
  if {$tech_layer eq "NULL"} {
    cannot_run "the technology has no layer $layer"
  }
  $tech_layer setResistance $value
}

# instance power, in watts
set power [dict create]
set handle [open $power_file]
gets $handle header
if {[lrange [split $header "\t"] 0 1] ne {instance cell} || [lindex [split $header "\t"] end] ne "total_w"} {
  cannot_run "$power_file: unexpected header '$header'"
}
while {[gets $handle line] >= 0} {
  set fields [split $line "\t"]
  if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
    cannot_run "$power_file: unread line '$line'"
  }
  dict set power [lindex $fields 0] [lindex $fields 5]
}
close $handle
# macros' own power on top of their Liberty's, as the limits give it (IR_MACRO_MW,
# master=milliwatts)
foreach entry [expr {[info exists ::env(IR_MACRO_MW)] ? $::env(IR_MACRO_MW) : ""}] {
  lassign [split $entry =] master_name milliwatts
  if {![string is double -strict $milliwatts]} {
    cannot_run "IR_MACRO_MW: unread entry '$entry'"
  }
  set found 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      set name [string map {\\ {}} [$inst getName]]
      set base [expr {[dict exists $power $name] ? [dict get $power $name] : 0.0}]
      dict set power $name [expr {$base + $milliwatts / 1000.0}]
      incr found
    }
  }
  if {$found == 0} {
    cannot_run "IR_MACRO_MW: no instance of $master_name"
  }
  puts [format "check-ir-spread: %d %s draw %.2f mW more each" $found $master_name $milliwatts]
}
# each partition's own power, from its own whole run
foreach entry [need IR_LEVELS] {
  lassign [split $entry =] name report
  if {![file exists $report]} {
    cannot_run "$report not found"
  }
  set handle [open $report]
  set text [read $handle]
  close $handle
  if {![regexp {"power_mw":\s*\{[^\}]*"value":\s*([0-9.eE+-]+)} $text -> milliwatts]
      && ![regexp {"power_mw":\s*([0-9.eE+-]+)} $text -> milliwatts]} {
    cannot_run "$report gives no power_mw"
  }
  if {[$block findInst $name] eq "NULL"} {
    cannot_run "no instance $name in $odb_file"
  }
  dict set power $name [expr {$milliwatts / 1000.0}]
  puts [format "check-ir-spread: %s draws %.2f mW (its own run)" $name $milliwatts]
}

# feed points: [layer, x, y] per net, one pitch of a strap wide
set sources [dict create]
set handle [open $sources_file]
set net ""
while {[gets $handle line] >= 0} {
  if {[regexp {^sources\.(\w+) = \[} $line -> net]} {
    continue
  }
  if {[regexp {^\s*\["(\w+)", ([0-9.]+), ([0-9.]+)\],?$} $line -> layer x y]} {
    if {$net eq ""} {
      cannot_run "$sources_file: a feed point before any net"
    }
    dict lappend sources $net [list $layer $x $y]
    continue
  }
  if {[regexp {^\s*(#.*|\[power\]|\]|)$} $line]} {
    continue
  }
  cannot_run "$sources_file: unread line '$line'"
}
close $handle

# supply pins of the hardened blocks, cut in pieces
set pieces 0
set done {}
if {$piece > 0} {
  set step [expr {round($piece * $dbu)}]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [lsearch -exact $done [$master getName]] >= 0} {
      continue
    }
    lappend done [$master getName]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        continue
      }
      set boxes {}
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      foreach box $boxes {
        lassign $box layer x0 y0 x1 y1
        set vertical [expr {$y1 - $y0 > $x1 - $x0}]
        set low [expr {$vertical ? $y0 : $x0}]
        set high [expr {$vertical ? $y1 : $x1}]
        for {set a $low} {$a < $high} {incr a $step} {
          set b [expr {min($a + $step, $high)}]
          set mpin [odb::dbMPin_create $mterm]
          if {$vertical} {
            odb::dbBox_create $mpin $layer $x0 $a $x1 $b
          } else {
            odb::dbBox_create $mpin $layer $a $y0 $b $y1
          }
          incr pieces
        }
      }
    }
  }
  if {$pieces == 0} {
    cannot_run "no supply pin of a hardened block to cut"
  }
}
puts "check-ir-spread: [llength $done] hardened blocks, their supply pins in $pieces pieces of $piece um"

set status 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL" || ![dict exists $sources $net_name]} {
    cannot_run "no net or feed points for $net_name"
  }
}
foreach other [$block getNets] {
  if {[$other getSigType] eq "POWER"} {
    set_pdnsim_net_voltage -net [$other getName] -voltage $volts
  }
  if {[$other getSigType] eq "GROUND"} {
    set_pdnsim_net_voltage -net [$other getName] -voltage 0
  }
}
set annotated 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $power $name]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $power $name]
    incr annotated
  }
}
puts "check-ir-spread: $annotated instances carry power"
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  # the feed points as the net's only port; the shapes of its pins (the M7 straps) stay
  # as wires of the net
  set kept [odb::dbSWire_create $net ROUTED]
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $kept [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $pin
    }
  }
  set port [lindex [$net getBTerms] 0]
  if {$port eq ""} {
    set port [odb::dbBTerm_create $net ir_feed]
  }
  set pin [odb::dbBPin_create $port]
  set half [expr {round(0.272 * $dbu)}]
  foreach source [dict get $sources $net_name] {
    lassign $source layer x y
    set cx [expr {round($x * $dbu)}]
    set cy [expr {round($y * $dbu)}]
    odb::dbBox_create $pin [$tech findLayer $layer] [expr {$cx - $half}] [expr {$cy - $half}] \
      [expr {$cx + $half}] [expr {$cy + $half}]
  }
  $pin setPlacementStatus FIRM
  set csv [file join $out_dir ir_spread_$net_name.csv]
  utl::teeStringBegin
  set failed [catch {analyze_power_grid -net $net_name -voltage_file $csv} message]
  set text [utl::teeStringEnd]
  if {$failed} {
    puts "FAIL check-ir-spread: $net_name: the analysis stopped: $message"
    set status 1
    continue
  }
  if {![regexp {Worstcase IR drop:\s*([0-9.eE+-]+)} $text -> drop]} {
    cannot_run "no worst-case drop in the analysis of $net_name"
  }
  set pct [expr {100.0 * $drop / $volts}]
  if {$pct > $limit} {
    puts [format "FAIL check-ir-spread: %s drops %.2f%% (%.2f mV), over %.2f%%" $net_name $pct [expr {$drop * 1000}] $limit]
    set status 1
  } else {
    puts [format "PASS check-ir-spread: %s drops %.2f%% (%.2f mV), at most %.2f%%" $net_name $pct [expr {$drop * 1000}] $limit]
  }
}
exit $status
