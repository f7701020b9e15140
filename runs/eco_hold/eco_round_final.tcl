# Not part of the build: a script of the attempts to hold the frozen wiring during the ECO,
# recorded in runs/eco_01.rst (Holding the frozen wiring), kept as it ran.
# Last session of the holding attempt: the held wiring goes back to routed wiring, the
# antenna rule is checked and the DEF is written for make eco-wires' comparison.
source flow/load.tcl
read_db $results/$::env(ROUND_IN).odb
source flow/rc.tcl
source flow/eco_rewire.tcl
source $results/eco_round.tcl
set block [ord::get_db_block]
foreach name $held_names {
  rewire [$block findNet $name] ROUTED
}
set antennas [check_antennas -report_file $reports/eco_round_antennas.rpt]
puts "eco: $antennas antenna nets"
write_def $results/eco_round_final.def
write_db $results/eco_round_final.odb
