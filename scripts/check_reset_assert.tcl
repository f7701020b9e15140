source flow/load.tcl
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc constraints/tipton_rdd_func.sdc
source flow/rc.tcl
set corner $::env(CORNER)
if {$::env(SPEF) ne ""} {
  read_spef -corner $corner $::env(SPEF)
} else {
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

# Sign-off timing ends a reset's paths at the reset pins. Here the timer also follows the
# flops' clear arcs, so that each reset's assertion is timed from the last flop of its
# synchronizer through the flops it clears to every flop, gate, macro pin and port that they
# feed. A flop that the same synchronizer clears is held in reset at the next edge, so a
# path that ends at it is left out.
set sta_preset_clear_arcs_enabled 1

set failed 0
proc verdict {ok line} {
  puts "reset assertion: [expr {$ok ? "pass" : "FAIL"}] $::corner $line"
  if {!$ok} {
    incr ::failed
  }
}

# the flops behind a synchronizer's output, through buffers, inverters and the FIFO ANDs
proc cleared_by {inst} {
  set cleared {}
  set seen {}
  set pending [list [[$inst findITerm Q] getNet]]
  while {[llength $pending]} {
    set next {}
    foreach net $pending {
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        set master [$load getMaster]
        if {[$master isSequential]} {
          if {[[$iterm getMTerm] getName] eq "RESET_B"} {
            dict set cleared [string map {\\ ""} [$load getName]] 1
          }
        } elseif {![$master isBlock]} {
          foreach output [$load getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set pending $next
  }
  return $cleared
}

# the cleared flop through whose clear arc a path runs
proc cleared_start {path} {
  set previous ""
  foreach point [get_property $path points] {
    set name [get_full_name [get_property $point pin]]
    if {[string match */RESET_B $previous] && ![string match */RESET_B $name]} {
      return [string range $previous 0 [expr {[string last / $previous] - 1}]]
    }
    set previous $name
  }
  return "no clear arc"
}

# Storage whose contents the reset's port discards: a FIFO's words when the port clears both
# of its sides, and the reorder and pyramid macros under rst_core_n, which ends every
# readout and clears the published counts. A disturbed write there is never read.
set discarded {
  u_reset_core {u_entry_fifo.store_q* u_output.u_fifo.store_q* u_reorder_buffer.* u_pyramid_bank.*}
  u_reset_acq_core {u_entry_fifo.store_q*}
  u_reset_pix_core {u_output.u_fifo.store_q*}
  u_reset_acq {u_entry_fifo.store_q*}
  u_reset_core_acq {u_entry_fifo.store_q*}
  u_reset_pix {u_output.u_fifo.store_q*}
  u_reset_core_pix {u_output.u_fifo.store_q*}
  u_reset_cfg {}
}
proc discarded_by {sync owner} {
  foreach pattern [dict get $::discarded $sync] {
    if {[string match $pattern $owner] && ([string match *store_q* $owner] || [string match *u_sram* $owner])} {
      return 1
    }
  }
  return 0
}

set block [ord::get_db_block]
set synchronizers {u_reset_core u_reset_acq_core u_reset_pix_core u_reset_acq u_reset_core_acq u_reset_pix
  u_reset_core_pix u_reset_cfg}
set clears {}
foreach sync $synchronizers {
  set inst [$block findInst "$sync.g_sync_assert.assert_q\$_DFF_P_"]
  if {$inst ne "NULL"} {
    dict set clears $sync [cleared_by $inst]
  }
}

# early clears
# A flop whose data input is gated by the flop ahead of the output of every synchronizer
# that clears it loads its reset value at the edge where the reset asserts, so the reset
# net that reaches it later changes nothing and its clear arc is left out.
set early {}
foreach sync $synchronizers {
  set ahead [$block findInst "$sync.rst_next_n\$_DFF_P_"]
  if {$ahead eq "NULL"} {
    continue
  }
  set pending [list [[$ahead findITerm Q] getNet]]
  set seen {}
  while {[llength $pending]} {
    set next {}
    foreach net $pending {
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        if {[[$load getMaster] isSequential]} {
          if {[[$iterm getMTerm] getName] eq "D" && [$load getName] ne "$sync.g_sync_assert.assert_q\$_DFF_P_"} {
            dict lappend early [string map {\\ ""} [$load getName]] $sync
          }
          continue
        }
        foreach output [$load getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set pending $next
  }
}
dict for {flop gating} $early {
  set owners {}
  dict for {sync cleared} $clears {
    if {[dict exists $cleared $flop]} {
      lappend owners $sync
    }
  }
  set missing [lmap sync $owners {expr {$sync in $gating ? [continue] : $sync}}]
  if {[llength $missing]} {
    verdict 0 "$flop: cleared early by [lsort -unique $gating] but also by $missing"
    continue
  }
  set_disable_timing -from RESET_B -to Q [get_cells [string map {[ \\[ ] \\]} $flop]]
  puts "reset assertion: $::corner $flop loads its reset value through its data input ([join [lsort -unique $gating] {, }])"
}

foreach sync $synchronizers {
  if {![dict exists $clears $sync]} {
    verdict 0 "$sync: no flop that asserts its output on a clock edge"
    continue
  }
  set inst [$block findInst "$sync.g_sync_assert.assert_q\$_DFF_P_"]
  set cleared [dict get $clears $sync]
  set flop [get_cells [$inst getName]]
  foreach side {max min} {
    set paths [find_timing_paths -from $flop -path_delay $side -scenes $corner -group_path_count 50000 \
      -endpoint_path_count 1 -sort_by_slack]
    set through 0
    set held 0
    set dropped 0
    set missed 0
    set missed_from {}
    set worst ""
    set worst_end ""
    foreach path $paths {
      set pin [get_property $path endpoint]
      set end [get_full_name $pin]
      if {[string match */RESET_B $end]} {
        continue
      }
      set owner [string map {\\ ""} [string range $end 0 [expr {[string last / $end] - 1}]]]
      if {[dict exists $cleared $owner]} {
        incr held
        continue
      }
      if {[discarded_by $sync $owner]} {
        incr dropped
        continue
      }
      incr through
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set worst_end $end
      }
      if {$slack < 0} {
        incr missed
        dict incr missed_from [cleared_start $path]
      }
    }
    set check [dict get {max setup min hold} $side]
    if {$through == 0} {
      verdict 0 "$sync $check: [dict size $cleared] flops cleared, no path through a clear arc to a pin they do not hold"
    } else {
      verdict [expr {$worst >= 0}] [format "%s %s: %d flops cleared, %d endpoints past them (%d held in reset, %d in discarded storage), %d missed, worst slack %.3f ns at %s" \
        $sync $check [dict size $cleared] $through $held $dropped $missed $worst $worst_end]
      dict for {start count} $missed_from {
        puts "reset assertion: $::corner $sync $check: $count missed endpoints reached first through $start"
      }
    }
  }
}
if {$failed} {
  error "reset assertion: $failed items failed"
}
