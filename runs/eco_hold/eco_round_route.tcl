# Not part of the build: a script of the attempts to hold the frozen wiring during the ECO,
# recorded in runs/eco_01.rst (Holding the frozen wiring), kept as it ran.
# Routing session of a round: the moved cells are read afresh.
source flow/load.tcl
read_db $results/$::env(ROUND_IN).odb
source flow/rc.tcl
source flow/eco_rewire.tcl
source $results/eco_round.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set block [ord::get_db_block]
detailed_route -output_drc $reports/eco_drc_$::env(ROUND_IN).rpt -verbose 1 -droute_end_iter 10
set markers 0
set report [open $reports/eco_drc_$::env(ROUND_IN).rpt]
foreach line [split [read $report] "\n"] {
  if {[string match "violation type:*" $line]} { incr markers }
}
close $report
puts "eco: routing of $::env(ROUND_IN): $markers detailed routing markers"
write_db $results/$::env(ROUND_IN)_routed.odb
