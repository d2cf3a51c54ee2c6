source [file join [file dirname [info script]] grt_layers.tcl]

# vertical layers of the selection
# At 60% the selection's sort and merge networks need more vertical tracks than M3 keeps
# at the flow's 0.40. With 0.40 on M3 and 0.15 on M5 the engine's global route overflowed
# in 6,364 gcells after ten extra iterations (grt-7). With the platform's 0.25 on M3 and
# 0.10 on M5 that fell to 151, and to 17 with the gated trees below as well.
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M5 0.10

# gated trees without double spacing
# The tree builder gives the root net of every gated tree double spacing. The region copies
# of the store's clock gates make 680 such nets in the selection, where they took the tracks
# that the data needed. Only the trees that clk_core drives through buffers alone keep it.
proc gated_net {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return 0
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[$driver getInst] getMaster]
    if {[string match ICG* [$master getName]]} {
      return 1
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL" && [gated_net $net]} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
puts "grt: double spacing taken off $cleared gated clock nets"
