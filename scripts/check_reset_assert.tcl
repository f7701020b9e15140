source flow/load.tcl
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc constraints/tipton_rdd_func.sdc
source flow/rc.tcl
set corner $::env(CORNER)
read_spef -corner $corner $::env(SPEF)
set_propagated_clock [all_clocks]

# Sign-off timing ends a reset's paths at the reset pins. Here the timer also follows the
# flops' clear arcs, so that each reset's assertion is timed from the last flop of its
# synchronizer through the flops it clears to every flop, gate and macro pin that they feed.
set sta_preset_clear_arcs_enabled 1

set failed 0
proc verdict {ok line} {
  puts "reset assertion: [expr {$ok ? "pass" : "FAIL"}] $::corner $line"
  if {!$ok} {
    incr ::failed
  }
}

foreach sync {u_reset_core u_reset_acq_core u_reset_pix_core u_reset_acq u_reset_core_acq u_reset_pix
    u_reset_core_pix u_reset_cfg} {
  set flop [get_cells -quiet "$sync.g_sync_assert.assert_q*"]
  if {[llength $flop] != 1} {
    verdict 0 "$sync: no flop that asserts its output on a clock edge"
    continue
  }
  foreach side {max min} {
    set paths [find_timing_paths -from $flop -path_delay $side -scenes $corner -group_path_count 50000 \
      -endpoint_path_count 1 -sort_by_slack]
    set through 0
    set worst ""
    set worst_end ""
    foreach path $paths {
      set end [get_full_name [get_property $path endpoint]]
      if {[string match */RESET_B $end]} {
        continue
      }
      incr through
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set worst_end $end
      }
    }
    set check [dict get {max setup min hold} $side]
    if {$through == 0} {
      verdict 0 "$sync $check: no path through a clear arc"
    } else {
      verdict [expr {$worst >= 0}] [format "%s %s: %d endpoints past the cleared flops, worst slack %.3f ns at %s" \
        $sync $check $through $worst $worst_end]
    }
  }
}
if {$failed} {
  error "reset assertion: $failed items failed"
}
