source flow/load.tcl

# The ECO runs in its own folder, where build/flow is the ECO's flow folder. ECO_START is
# the routed database of the frozen layout and ECO_CONES the cones that scripts/eco_cones.py
# found in the patched netlist.
set start $::env(ECO_START)
set start_results [file dirname $start]
read_db $start
source flow/rc.tcl
source $::env(ECO_CONES)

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

# boundary of the cones
# A cone starts at a register's output or at an input port. An input port reaches the logic
# through its input buffer, so a cone joins the buffer's output.
proc boundary_net {reference} {
  global block new_nets
  switch [lindex $reference 0] {
    new {
      return [dict get $new_nets [lindex $reference 1]]
    }
    port {
      set net [[$block findBTerm [lindex $reference 1]] getNet]
      set loads [$net getITerms]
      if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set net [[[[lindex $loads 0] getInst] findITerm X] getNet]
      }
      return $net
    }
    cell {
      lassign $reference - name pin
      set inst [$block findInst [db_name $name]]
      if {$inst eq "NULL"} {
        error "eco: the cone reads $name, which the layout does not hold"
      }
      return [[$inst findITerm $pin] getNet]
    }
  }
}

# new registers
# Each new register is a scan flop like the rest, placed at its sibling in the register
# block. It takes the sibling's reset net and the nearest clock leaf of its clock with room
# under the fanout limit of 8.
set new_nets {}
set added {}
set max_fanout 8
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

set flop_master [$db findMaster sg13g2_sdfrbpq_1]
foreach flop $eco_flops {
  lassign $flop name - sibling_name
  set sibling [$block findInst [db_name $sibling_name]]
  set inst [odb::dbInst_create $block $flop_master [db_name $name]]
  lassign [$sibling getLocation] x y
  $inst setLocation $x $y
  $inst setOrient [$sibling getOrient]
  $inst setPlacementStatus PLACED
  lappend added [db_name $name]
  [$inst findITerm Q] connect [odb::dbNet_create $block [db_name [lindex [split $name $] 0]]]

  set reset [[$sibling findITerm RESET_B] getNet]
  if {[sinks_of $reset] >= $max_fanout} {
    set reset ""
    set best ""
    foreach other [$block getInsts] {
      if {![string match "[lindex [split $sibling_name .] 0].*" [$other getName]] || [$other findITerm RESET_B] eq "NULL"} {
        continue
      }
      set net [[$other findITerm RESET_B] getNet]
      if {$net eq "NULL" || [sinks_of $net] >= $max_fanout} {
        continue
      }
      set gap [distance $other $x $y]
      if {$best eq "" || $gap < $best} {
        set best $gap
        set reset $net
      }
    }
    if {$reset eq ""} {
      error "eco: no reset net of $sibling_name has room for $name"
    }
  }
  [$inst findITerm RESET_B] connect $reset

  set clock_root [lindex [regexp -inline {clk_[a-z]+} [[[$sibling findITerm CLK] getNet] getName]] 0]
  set leaf ""
  set best ""
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || ![string match clknet_leaf_*_${clock_root}_* [$net getName]]} {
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
    error "eco: no leaf of $clock_root has room for $name"
  }
  [$inst findITerm CLK] connect $leaf
  note [format "%s joins clock leaf %s (%d sinks) and reset net %s (%d sinks)" $name [$leaf getName] \
    [sinks_of $leaf] [$reset getName] [sinks_of $reset]]
}

# cones
set cell_count 0
foreach cell $eco_cells {
  foreach connection [lindex $cell 2] {
    set reference [lindex $connection 1]
    if {[lindex $reference 0] eq "new" && ![dict exists $new_nets [lindex $reference 1]]} {
      dict set new_nets [lindex $reference 1] [odb::dbNet_create $block [lindex $reference 1]]
    }
  }
}
foreach cell $eco_cells {
  lassign $cell name master connections
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  lappend added $name
  incr cell_count
  foreach connection $connections {
    lassign $connection pin reference
    if {[lindex $reference 0] ne "open"} {
      [$inst findITerm $pin] connect [boundary_net $reference]
    }
  }
}

# changed registers take the new cones
set old_drivers {}
foreach sink $eco_sinks {
  lassign $sink name pin reference
  set iterm [[$block findInst [db_name $name]] findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    lappend old_drivers [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect [boundary_net $reference]
}
note "[llength $eco_flops] registers and $cell_count cone cells added, [llength $eco_sinks] register inputs moved to new cones"

# dead cones
# A combinational cell whose outputs drive nothing is removed, and so, in turn, are the
# cells that fed only it.
set removed {}
set pending $old_drivers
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
      set live 0
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [sinks_of [$iterm getNet]] > 0} {
          set live 1
        }
      }
      if {$live} {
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

# scan
# The new registers join the scan chain behind the nearest chained register of their block.
# Its successor then shifts from the last new register.
set chains {}
set file [open $start_results/5_2_stitch_chains.txt]
foreach line [split [string trim [read $file]] "\n"] {
  lassign $line chain position name
  lappend chains [list $chain $position $name]
}
close $file
lassign [[$block findInst [lindex $added 0]] getLocation] x y
set best ""
set index 0
set after ""
foreach entry $chains {
  lassign $entry chain position name
  set next [lindex $chains [expr {$index + 1}]]
  incr index
  if {![string match u_regs.* $name] || $next eq "" || [lindex $next 0] != $chain} {
    continue
  }
  set inst [$block findInst [db_name $name]]
  set enable [[$inst findITerm SCE] getNet]
  if {[sinks_of $enable] + [llength $eco_flops] > $max_fanout} {
    continue
  }
  set gap [distance $inst $x $y]
  if {$best eq "" || $gap < $best} {
    set best $gap
    set after [expr {$index - 1}]
  }
}
if {$after eq ""} {
  error "eco: no chained register of the block has room on its scan enable"
}
lassign [lindex $chains $after] chain position name
set previous [$block findInst [db_name $name]]
set successor [$block findInst [db_name [lindex [lindex $chains [expr {$after + 1}]] 2]]]
set enable [[$previous findITerm SCE] getNet]
set shift [[$successor findITerm SCD] getNet]
[$successor findITerm SCD] disconnect
foreach flop $eco_flops {
  set inst [$block findInst [db_name [lindex $flop 0]]]
  [$inst findITerm SCE] connect $enable
  [$inst findITerm SCD] connect $shift
  set shift [[$inst findITerm Q] getNet]
}
[$successor findITerm SCD] connect $shift
note "the new registers join chain $chain after $name"

set file [open $results/eco_chains.txt w]
set positions {}
foreach entry $chains {
  lassign $entry entry_chain - entry_name
  dict incr positions $entry_chain 0
  set written [list [db_name $entry_name]]
  if {$entry_chain == $chain && $entry_name eq $name} {
    lappend written {*}[lmap flop $eco_flops {db_name [lindex $flop 0]}]
  }
  foreach flop_name $written {
    puts $file "$entry_chain [dict get $positions $entry_chain] $flop_name"
    dict incr positions $entry_chain
  }
}
close $file

# placement of new cells
# Each new cell starts at the mean of the placed pins that it joins, repeated so that cells
# joined only to new cells follow, and then only new cells are legalized.
set new_insts [lmap name $added {$block findInst $name}]
foreach round {1 2 3 4} {
  foreach inst $new_insts {
    if {[[$inst getMaster] isSequential]} {
      continue
    }
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst || [$other_inst getPlacementStatus] eq "NONE"} {
          continue
        }
        lassign [$other_inst getLocation] ox oy
        incr sum_x $ox
        incr sum_y $oy
        incr count
      }
    }
    if {$count} {
      $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
      $inst setPlacementStatus PLACED
    }
  }
}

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

# taps
# A net of the frozen layout that feeds new cells from far away, or past the fanout limit,
# drives them through one new buffer, so that the frozen net gains one branch. A far tap
# stands beside the driver and a near one among its loads.
estimate_parasitics -placement
set taps 0
foreach net [$block getNets] {
  if {[$net isSpecial] || ![dict exists $before [$net getName]] || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[string match eco_* [[$iterm getInst] getName]]} {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || [llength $loads] == 0} {
    continue
  }
  lassign [$driver getLocation] dx dy
  set far 0
  set sum_x 0
  set sum_y 0
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] lx ly
    incr sum_x $lx
    incr sum_y $ly
    if {abs($lx - $dx) + abs($ly - $dy) > 150 * $dbu} {
      set far 1
    }
  }
  if {$far} {
    set location [list [expr {$dx / double($dbu)}] [expr {$dy / double($dbu)}]]
  } elseif {[sinks_of $net] > $max_fanout} {
    set count [llength $loads]
    set location [list [expr {$sum_x / $count / double($dbu)}] [expr {$sum_y / $count / double($dbu)}]]
  } else {
    continue
  }
  incr taps
  set pins [lmap iterm $loads {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pins -location $location \
    -buffer_name eco_tap_$taps -net_name eco_tap_${taps}_net
  lappend added eco_tap_$taps
}
note "$taps taps on frozen nets that reach far"

# repair of the new nets
# Only new cells and the new nets may change. The changed registers stay free, so that
# the nets into them can be buffered.
set changed_registers [lmap sink $eco_sinks {db_name [lindex $sink 0]}]
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && [$inst getName] ni $changed_registers} {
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

set eco_pins [get_pins -of_objects [get_cells eco_*]]
proc eco_slack {corner side} {
  global eco_pins
  set paths [find_timing_paths -through $eco_pins -path_delay $side -scenes $corner -sort_by_slack -group_path_count 1]
  return [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
}
foreach corner {slow fast} {
  note [format "%s: ECO paths setup %.3f ns, hold %.3f ns" $corner [eco_slack $corner max] [eco_slack $corner min]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_checks_after.rpt
note [format "after repair: %d slew, %d capacitance, %d fanout violators" [sta::max_slew_violation_count] \
  [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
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
note "$new_count new cells placed, $moved cells of the frozen layout moved"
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

# Diodes go beside the gates of the nets that break the ratio, and the cells of the frozen
# layout stay where they are.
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
