# Not part of the build: a script of the attempts to hold the frozen wiring during the ECO,
# recorded in runs/eco_01.rst (Holding the frozen wiring), kept as it ran.
# A round of the holding attempt in a session of its own: the new cells at the last routing
# session's markers move on to their next reachable sites, and their nets are routed globally.
source flow/load.tcl
read_db $results/$::env(ROUND_IN).odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
proc note {text} { puts "eco: $text" }
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] { lappend pins [list PIN [$bterm getName]] }
  return [lsort $pins]
}
set f [open $::env(BEFORE_DICT)]; lassign [read $f] before start_cells; close $f
remove_fillers
source flow/eco_access.tcl
set access_rejected {}
if {[info exists ::env(ROUND_PAD_X)]} { set pad_x [um $::env(ROUND_PAD_X)] }
if {[file exists $results/eco_rejected.tcl]} { source $results/eco_rejected.tcl }
set stuck [marker_cells $::env(ROUND_MARKERS)]
global_route -start_incremental
set nets {}
set names {}
foreach inst $stuck {
  dict lappend access_rejected [$inst getName] [$inst getLocation]
  lappend names [$inst getName]
  if {![access_move $inst]} { note "no other reachable site for [$inst getName]"; continue }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} { lappend nets [$iterm getNet] }
  }
}
foreach net [lsort -unique $nets] {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
check_placement -verbose
global_route -end_incremental
filler_placement $fill_cells
global_connect
set f [open $results/eco_rejected.tcl w]; puts $f [list set access_rejected $access_rejected]; close $f
note "[llength $stuck] new cells moved on from routing markers: $names"
write_db $results/$::env(ROUND_OUT).odb
