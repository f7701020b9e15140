source flow/load.tcl

# The ECO runs in its own folder, where build/flow is the ECO's flow folder. ECO_START is
# the routed database of release 1.1 and ECO_CHAINS the order of its scan chains.
set start $::env(ECO_START)
read_db $start
source flow/rc.tcl

suppress_message STA 1062
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_dont_use $dont_use
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set log [open $results/eco_patch.txt w]
# The database keeps the brackets of a register's name escaped.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc note {text} {
  global log
  puts "eco: $text"
  puts $log "eco: $text"
}

remove_fillers

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [list PIN [$bterm getName]]
  }
  return [lsort $pins]
}

set before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before [$net getName] [net_pins $net]
  }
}
set start_cells {}
set before_places {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [[$inst getMaster] getName]
  dict set before_places [$inst getName] [list [$inst getLocation]]
}
global_route -start_incremental

proc sinks_of {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [$iterm isClocked]} {
      incr count
    }
  }
  return $count
}
proc distance {inst x y} {
  lassign [$inst getLocation] ix iy
  return [expr {abs($ix - $x) + abs($iy - $y)}]
}

set max_fanout 8
set added {}
set flop_master [$db findMaster sg13g2_sdfrbpq_1]
set tie_master [$db findMaster sg13g2_tiehi]
set ties 0
proc add_tie {x y} {
  global block tie_master ties added
  incr ties
  set tie [odb::dbInst_create $block $tie_master eco2_tie_$ties]
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  set net [odb::dbNet_create $block eco2_tie_${ties}_net]
  [$tie findITerm L_HI] connect $net
  lappend added eco2_tie_$ties
  return $net
}

# scan chains of release 1.1
set chains {}
set file [open $::env(ECO_CHAINS)]
foreach line [split [string trim [read $file]] "\n"] {
  lassign $line chain position name
  lappend chains [list $chain $name]
}
close $file

# reset synchronizers
# Each synchronizer gains a flop without reset behind its second, so that its output asserts
# on a clock edge, and those of clk_core gain one more ahead of it. Every load of the second
# flop moves to the last new flop. The new flops follow the second in its scan chain and
# share its clock leaf where there is room.
set synchronizers {u_reset_core 1 u_reset_acq_core 1 u_reset_pix_core 1 u_reset_acq 0 u_reset_core_acq 0
  u_reset_pix 0 u_reset_core_pix 0}
set new_flops {}
set ahead_nets {}
proc new_flop {name sibling data} {
  global block flop_master added new_flops max_fanout
  set inst [odb::dbInst_create $block $flop_master $name]
  lassign [$sibling getLocation] x y
  $inst setLocation $x $y
  $inst setOrient [$sibling getOrient]
  $inst setPlacementStatus PLACED
  lappend added $name
  lappend new_flops $name
  [$inst findITerm D] connect $data
  [$inst findITerm SCD] connect $data
  [$inst findITerm SCE] connect [[$sibling findITerm SCE] getNet]
  [$inst findITerm RESET_B] connect [add_tie $x $y]

  # Another leaf must be of the same branch and level as the synchronizer's own, since an
  # upper level's net reaches its sinks earlier and widens the skew.
  set leaf [[$sibling findITerm CLK] getNet]
  if {[sinks_of $leaf] >= $max_fanout} {
    set level [regsub -all {[0-9]+} [$leaf getName] #]
    set leaf ""
    set best ""
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK" || [regsub -all {[0-9]+} [$net getName] #] ne $level} {
        continue
      }
      if {[sinks_of $net] >= $max_fanout} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set gap [distance [$iterm getInst] $x $y]
          if {$best eq "" || $gap < $best} {
            set best $gap
            set leaf $net
          }
        }
      }
    }
    if {$leaf eq ""} {
      error "eco: no leaf like $level has room for $name"
    }
  }
  [$inst findITerm CLK] connect $leaf
  note [format "%s joins clock leaf %s (%d sinks)" $name [$leaf getName] [sinks_of $leaf]]
  return $inst
}

foreach {sync ahead} $synchronizers {
  set release_name "$sync.release_q\$_DFF_PN0_"
  set release [$block findInst $release_name]
  if {$release eq "NULL"} {
    error "eco: the layout holds no $release_name"
  }
  set release_net [[$release findITerm Q] getNet]
  set loads {}
  foreach iterm [$release_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }

  set chain_names {}
  set data $release_net
  if {$ahead} {
    set name "$sync.rst_next_n\$_DFF_P_"
    set inst [new_flop $name $release $data]
    set data [odb::dbNet_create $block "$sync.rst_next_n"]
    [$inst findITerm Q] connect $data
    dict set ahead_nets $sync $data
    lappend chain_names $name
  }
  set name "$sync.g_sync_assert.assert_q\$_DFF_P_"
  set inst [new_flop $name $release $data]
  set output [odb::dbNet_create $block "$sync.g_sync_assert.assert_q"]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$inst findITerm Q] connect $output
  lappend chain_names $name
  note "$sync: [llength $loads] loads of $release_name moved to $name"

  # the chain runs through the new flops after the second flop
  set index [lsearch -index 1 -exact $chains $release_name]
  if {$index < 0} {
    error "eco: $release_name is in no scan chain"
  }
  set chain [lindex $chains $index 0]
  foreach chain_name [lreverse $chain_names] {
    set chains [linsert $chains [expr {$index + 1}] [list $chain [db_name $chain_name]]]
  }
}

# early clears
# Flops whose cleared value reaches logic outside their reset also load it through their
# data input at the edge where their reset asserts, from the clk_core synchronizers' flops
# ahead. The gate goes between the flop and its data net. Every flop of the kit resets to
# 0, a flop of reset value 1 holding the inverse, so the gate is an AND in each case.
set early_clears {
  u_output.out_room$_DFF_PN0_ u_reset_pix_core
  u_pyramid_writer.pyr_busy$_DFF_PN0_ u_reset_acq_core
  u_pyramid_writer.acq_running_core$_DFF_PN0_ u_reset_acq_core
  u_pyramid_writer.wr_fine_hi$_DFF_PN0_ u_reset_acq_core
  u_entry_fifo.empty_q$_DFF_PN1_ u_reset_acq_core
}
set master sg13g2_and3_1
set gates 0
foreach {flop_name other} $early_clears {
  set flop [$block findInst $flop_name]
  if {$flop eq "NULL"} {
    error "eco: the layout holds no $flop_name"
  }
  set data_pin [$flop findITerm D]
  set data [$data_pin getNet]
  incr gates
  set gate [odb::dbInst_create $block [$db findMaster $master] eco2_clear_$gates]
  lassign [$flop getLocation] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  lappend added eco2_clear_$gates
  set gated [odb::dbNet_create $block eco2_clear_${gates}_net]
  $data_pin disconnect
  [$gate findITerm A] connect $data
  [$gate findITerm B] connect [dict get $ahead_nets u_reset_core]
  [$gate findITerm C] connect [dict get $ahead_nets $other]
  foreach iterm [$gate getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $gated
    }
  }
  $data_pin connect $gated
  note "$flop_name loads its reset value from u_reset_core and $other ahead, through [$gate getName] ($master)"
}

set file [open $results/eco_chains.txt w]
set positions {}
foreach entry $chains {
  lassign $entry chain name
  dict incr positions $chain 0
  puts $file "$chain [dict get $positions $chain] $name"
  dict incr positions $chain
}
close $file

# FIFO storage
# The storage flops of both FIFOs leave their reset nets. The flops of one reset net share a
# tie cell, up to the fanout limit, placed among them.
set store_nets {}
foreach inst [$block getInsts] {
  if {[regexp {^(u_entry_fifo|u_output\.u_fifo)\.store_q} [$inst getName]]} {
    set iterm [$inst findITerm RESET_B]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "eco: [$inst getName] has no reset pin on a net"
    }
    dict lappend store_nets [[$iterm getNet] getName] $inst
  }
}
set store_count 0
set old_resets {}
dict for {net_name insts} $store_nets {
  lappend old_resets [$block findNet $net_name]
  set insts [lsort -command {apply {{a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    expr {$ay != $by ? $ay - $by : $ax - $bx}
  }}} $insts]
  for {set first 0} {$first < [llength $insts]} {incr first $max_fanout} {
    set group [lrange $insts $first [expr {$first + $max_fanout - 1}]]
    set sum_x 0
    set sum_y 0
    foreach inst $group {
      lassign [$inst getLocation] ix iy
      incr sum_x $ix
      incr sum_y $iy
    }
    set count [llength $group]
    set tie_net [add_tie [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    foreach inst $group {
      set iterm [$inst findITerm RESET_B]
      $iterm disconnect
      $iterm connect $tie_net
      incr store_count
    }
  }
}
note "[llength $new_flops] synchronizer flops, $gates clear gates and $ties tie cells added, $store_count storage flops taken off [llength $old_resets] reset nets"

# dead reset buffers
# A buffer or inverter of a reset tree whose output drives nothing is removed, and so, in
# turn, are the cells that fed only it.
set removed {}
set pending $old_resets
while {[llength $pending]} {
  set next {}
  foreach net $pending {
    if {[sinks_of $net] > 0 || [llength [$net getBTerms]] > 0} {
      continue
    }
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      }
    }
    foreach inst $drivers {
      set master [$inst getMaster]
      if {[$master isSequential] || [$master isBlock] || [$master getType] ne "CORE"} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend next [$iterm getNet]
        }
      }
      lappend removed [list [$inst getName] [$master getName]]
      odb::dbInst_destroy $inst
    }
  }
  set pending [lsort -unique $next]
}
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
note "[llength $removed] dead cells removed"

# placement of new cells
# Only new cells are legalized, and the cells of release 1.1 stay where they are.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# repair of the new nets
# Only new cells and the new nets may change.
estimate_parasitics -placement
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && [dict exists $before [$net getName]]} {
    $net setDoNotTouch 1
  }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_checks_before.rpt
note [format "before repair: %d slew, %d capacitance, %d fanout violators" [sta::max_slew_violation_count] \
  [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
repair_design -max_wire_length 700
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_checks_after.rpt
note [format "after repair: %d slew, %d capacitance, %d fanout violators" [sta::max_slew_violation_count] \
  [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]

set eco_pins [get_pins -of_objects [get_cells {*g_sync_assert* *rst_next_n* eco2_clear_*}]]
proc eco_slack {corner side} {
  global eco_pins
  set paths [find_timing_paths -through $eco_pins -path_delay $side -scenes $corner -sort_by_slack -group_path_count 1]
  return [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
}
foreach corner {slow fast} {
  note [format "%s: paths through the new flops, setup %.3f ns, hold %.3f ns" $corner [eco_slack $corner max] \
    [eco_slack $corner min]]
}
report_checks -path_delay min -through $eco_pins -format full_clock_expanded \
  -fields {slew capacitance input_pin fanout net} > $reports/eco_hold.rpt
report_checks -path_delay max -through $eco_pins -format full_clock_expanded \
  -fields {slew capacitance input_pin fanout net} > $reports/eco_setup.rpt

foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

# legalize the new cells again
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set moved 0
foreach inst $locked {
  if {[lindex [dict get $before_places [$inst getName]] 0] ne [$inst getLocation]} {
    incr moved
  }
}
set new_count 0
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    incr new_count
  }
}
note "$new_count new cells placed, $moved cells of release 1.1 moved"
write_db $results/eco_placed.odb

# routing of the changed nets
set rerouted {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [net_pins $net]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend rerouted $name
}
note "[llength $rerouted] nets new or changed"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

filler_placement $fill_cells
check_placement -verbose
global_connect
detailed_route -output_drc $reports/eco_drc.rpt -drc_report_iter_step 10 -verbose 1

# Diodes go beside the gates of the nets that break the ratio, and the cells of release 1.1
# stay where they are.
set round 0
while {[check_antennas] > 0 && $round < 3} {
  remove_fillers
  foreach inst $locked {
    $inst setPlacementStatus LOCKED
  }
  repair_antennas -iterations 1 -ratio_margin 10
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  filler_placement $fill_cells
  global_connect
  detailed_route -output_drc $reports/eco_drc.rpt -drc_report_iter_step 10 -verbose 1
  incr round
}
set antennas [check_antennas -report_file $reports/eco_antennas.rpt]

set markers 0
set report [open $reports/eco_drc.rpt]
foreach line [split [read $report] "\n"] {
  if {[string match "violation type:*" $line]} {
    incr markers
  }
}
close $report
note "$markers detailed routing markers, $antennas antenna nets, $round antenna rounds"

# lists for the sign-off configuration
set file [open $results/eco_cells.txt w]
foreach item $removed {
  puts $file "removed [lindex $item 0] [lindex $item 1]"
}
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]] && ![string match *FILLER* [$inst getName]]} {
    puts $file "added [$inst getName] [[$inst getMaster] getName]"
  }
}
foreach name $rerouted {
  puts $file "net $name"
}
close $file
close $log

if {$markers > 0 || $antennas > 0} {
  write_db $results/eco_failed.odb
  error "eco: $markers routing markers and $antennas antenna nets remain"
}
write_db $results/7_3_eco.odb
