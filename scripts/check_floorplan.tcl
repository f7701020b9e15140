set failures 0

proc result {item ok detail} {
  global failures
  if {$ok} {
    puts "check_floorplan: $item: ok, $detail"
  } else {
    puts "check_floorplan: $item: FAIL, $detail"
    incr failures
  }
}

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc area_of {box} {
  return [expr {[microns [expr {[$box xMax] - [$box xMin]}]] * [microns [expr {[$box yMax] - [$box yMin]}]]}]
}

proc overlaps {a b} {
  return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}

# utilization at global placement
# The core is sized in whole rows of 3.78 um, which moves the figure by up to 0.2 points,
# and the tie and port buffers are estimated before they exist. 0.5 points covers both.
set global [odb::dbDatabase_create]
odb::read_db $global $::env(GLOBAL)
set dbu [[$global getTech] getDbUnitsPerMicron]
set block [[$global getChip] getBlock]
set placed 0.0
foreach inst [$block getInsts] {
  set placed [expr {$placed + [area_of [$inst getBBox]]}]
}
set utilization [expr {100.0 * $placed / [area_of [$block getCoreArea]]}]
result utilization [expr {abs($utilization - 52.0) <= 0.5}] \
  [format "%.2f%% of the core at global placement, target 52%% within 0.5" $utilization]

read_db $::env(PLACED)
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

# outline
set die_ratio [expr {double([$die dx]) / [$die dy]}]
set core_ratio [expr {double([$core dx]) / [$core dy]}]
result outline [expr {abs($die_ratio - 2.0) < 0.004 && abs($core_ratio - 2.0) < 0.004}] \
  [format "die %.2f x %.2f um (%.4f), core %.2f x %.2f um (%.4f), long side south" \
    [microns [$die dx]] [microns [$die dy]] $die_ratio \
    [microns [$core dx]] [microns [$core dy]] $core_ratio]

# macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
result "macro count" [expr {[llength $macros] == 8}] "[llength $macros] macros"
set grid [[[ord::get_db] getTech] getManufacturingGrid]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  result "macro $name orientation" [expr {$orient in {R0 MX}}] "$orient, R0 or MX allowed"
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] \
    && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
  set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
  result "macro $name place" [expr {$inside && $on_grid && $fixed}] \
    [format "at %.3f %.3f, inside the core %d, on the grid %d, %s" [microns [$box xMin]] \
      [microns [$box yMin]] $inside $on_grid [$inst getPlacementStatus]]
  foreach other $macros {
    if {$other ne $inst && [overlaps $box [$other getBBox]]} {
      result "macro $name overlap" 0 "overlaps [$other getName]"
    }
  }
}

# keep-outs
# Every macro edge that faces the core carries a hard blockage at least 5 um deep.
set halo [expr {round(5.0 * $dbu)}]
set hard {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend hard [$blockage getBBox]
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {max([$core xMin], [$box xMin] - $halo)}]
  set y0 [expr {max([$core yMin], [$box yMin] - $halo)}]
  set x1 [expr {min([$core xMax], [$box xMax] + $halo)}]
  set y1 [expr {min([$core yMax], [$box yMax] + $halo)}]
  set covered 0
  foreach blockage $hard {
    if {[$blockage xMin] <= $x0 && [$blockage yMin] <= $y0 && [$blockage xMax] >= $x1 && [$blockage yMax] >= $y1} {
      set covered 1
    }
  }
  result "keep-out [$inst getName]" $covered "5 um halo inside a hard blockage"
}
set inside 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} {
    continue
  }
  foreach blockage $hard {
    if {[overlaps [$inst getBBox] $blockage]} {
      incr inside
      break
    }
  }
}
result "keep-out cells" [expr {$inside == 0}] "$inside cells inside hard blockages"

# pins
proc ports_of {patterns} {
  set names {}
  foreach pattern $patterns {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name]} {
        set index 0
        regexp {\[(\d+)\]$} $name -> index
        lappend bits [list $index $name]
      }
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lappend names [lindex $bit 1]
    }
  }
  return $names
}

set south [ports_of {
  clk_acq acq_valid acq_channel* acq_data*
  rd_req_valid rd_req_ready rd_req_addr* rd_req_tag*
  clk_core rd_rsp_valid rd_rsp_ready rd_rsp_tag* rd_rsp_data*
  col_valid col_ready col_data* clk_pix
}]
set west [ports_of {
  clk_cfg cfg_awvalid cfg_awready cfg_awaddr* cfg_wvalid cfg_wready cfg_wdata* cfg_wstrb*
  cfg_bvalid cfg_bready cfg_bresp* cfg_arvalid cfg_arready cfg_araddr* cfg_rvalid cfg_rready
  cfg_rdata* cfg_rresp* cfg_irq rst_core_n rst_cfg_n rst_acq_n rst_pix_n scan_en test_mode
  scan_in* scan_out*
}]
result "pin count" [expr {[llength $south] == 345}] "[llength $south] on the south edge, 345 expected"

set placed_south {}
set placed_west {}
set stray {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  if {[$box yMin] == [$die yMin] && $layer eq "Metal2"} {
    lappend placed_south [list [$box xMin] [$bterm getName]]
  } elseif {[$box xMin] == [$die xMin] && $layer eq "Metal3"} {
    lappend placed_west [list [expr {-[$box yMin]}] [$bterm getName]]
  } else {
    lappend stray [$bterm getName]
  }
}
set placed_south [lmap pin [lsort -integer -index 0 $placed_south] {lindex $pin 1}]
set placed_west [lmap pin [lsort -integer -index 0 $placed_west] {lindex $pin 1}]
result "pins elsewhere" [expr {![llength $stray]}] "[llength $stray] ports off the south and west edges [lrange $stray 0 4]"
result "south order" [expr {$placed_south eq $south}] \
  "[llength $placed_south] pins on Metal2 west to east, LSB west"
result "west order" [expr {$placed_west eq $west}] \
  "[llength $placed_west] pins on Metal3 north to south"

# routing layers
# Signals stay on Metal2 to Metal5, the supply pins are TopMetal1 straps, and nothing at
# all is drawn on TopMetal2.
set top [[[[ord::get_db] getTech] findRoutingLayer [$block getMaxRoutingLayer]] getName]
result "routing layers" [expr {$top eq "Metal5"}] "signals up to $top"
set supply_layers {}
set high 0
set top_metal2 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "TopMetal2"} {
        incr top_metal2
      }
    }
  }
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    foreach shape [[$net getWire] getShapes] {
      if {[$shape isVia]} continue
      if {[[$shape getTechLayer] getRoutingLevel] > 5} {
        incr high
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$bterm getSigType] in {POWER GROUND}} {
        dict incr supply_layers $layer
      } elseif {[[$box getTechLayer] getRoutingLevel] > 5} {
        incr high
      }
      if {$layer eq "TopMetal2"} {
        incr top_metal2
      }
    }
  }
}
result "signal layers" [expr {$high == 0}] "$high signal shapes above Metal5"
result "supply pins" [expr {[dict keys $supply_layers] eq "TopMetal1"}] "supply pins on [dict keys $supply_layers]"
result "TopMetal2" [expr {$top_metal2 == 0}] "$top_metal2 shapes on TopMetal2"

# scan
set plain 0
set scan 0
set open 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} {
    continue
  }
  switch -glob [$master getName] {
    sg13g2_sdf* {
      incr scan
      foreach pin {SCD SCE} {
        if {[[$inst findITerm $pin] getNet] eq "NULL"} {
          incr open
        }
      }
    }
    sg13g2_*gcp* {}
    default {
      incr plain
    }
  }
}
result "scan flops" [expr {$scan > 0 && $plain == 0}] "$scan scan flops, $plain other registers"
if {$open == 2 * $scan} {
  puts "check_floorplan: scan chains: not stitched yet"
} else {
  result "scan chains" [expr {$open == 0}] "$open scan pins left open"
}

puts "check_floorplan: $failures failed"
if {$failures} {
  exit 1
}
