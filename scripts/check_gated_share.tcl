read_db $::env(DATABASE)
set limit [expr {[info exists ::env(SHARE_LIMIT)] ? $::env(SHARE_LIMIT) : 85.0}]
set block [ord::get_db_block]

# The clock is followed through buffers, inverters and delay cells of the tree, and through
# the clock pin of each regional gate, to the flops that it reaches.
proc passes {master} {
  return [regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]]
}

set failed 0
foreach clock {clk_core clk_acq} {
  set counts {}
  set queue [list [list [[$block findBTerm $clock] getNet] ungated]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net region
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master getName] eq "sg13g2_slgcp_1"} {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          regexp {u_gate_([a-z]+)} [$inst getName] -> gate
          lappend queue [list [[$inst findITerm GCLK] getNet] $gate]
        }
      } elseif {[passes $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [list [$output getNet] $region]
          }
        }
      } elseif {[$master isSequential] && ![$master isBlock]} {
        dict incr counts $region
      }
    }
  }

  set total [tcl::mathop::+ {*}[dict values $counts]]
  set ungated [expr {[dict exists $counts ungated] ? [dict get $counts ungated] : 0}]
  dict for {region count} $counts {
    puts [format "gated share: %s %-8s %5d flops" $clock $region $count]
  }
  set share [expr {$total ? 100.0 * ($total - $ungated) / $total : 0.0}]
  set ok [expr {$share >= $limit}]
  puts [format "gated share: %s %s, %.1f%% of %d flops behind a regional gate (limit %.1f%%)" \
    [expr {$ok ? "pass" : "FAIL"}] $clock $share $total $limit]
  if {!$ok} {
    incr failed
  }
}

if {$failed} {
  exit 1
}
