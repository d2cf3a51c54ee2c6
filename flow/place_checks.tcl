set block [ord::get_db_block]
set problems {}

# supply pins
# Repair buffers come without supply connections until global_connect runs again. The
# grid itself was checked when it was built.
global_connect
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
    }
  }
}
if {$floating > 0} {
  lappend problems "$floating supply pins on no net"
}

# macros
set die [$block getDieArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getOrient] ni {R0 R180 MX MY}} {
    lappend problems "$name turned to [$inst getOrient]"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
    lappend problems "$name is not fixed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend problems "$name lies outside the die"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    lappend problems "$name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend problems "$name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

# constraints
# The flow keeps the SDC as write_sdc left it, so the source is read again here to see
# whether any of its names matches nothing.
utl::teeStringBegin
source $::env(MDET_SDC)
set messages [utl::teeStringEnd]
foreach line [split $messages "\n"] {
  if {[string match {*WARNING STA-*} $line] || [string match {*ERROR STA-*} $line]} {
    lappend problems "SDC: $line"
  }
}

# endpoints
if {![check_setup -verbose]} {
  lappend problems "check_setup found unconstrained or unclocked paths"
}

if {[llength $problems] > 0} {
  foreach problem $problems {
    puts "place check: $problem"
  }
  error "[llength $problems] placement checks failed"
}
puts "place check: supplies, macros, constraints and endpoints clean"
