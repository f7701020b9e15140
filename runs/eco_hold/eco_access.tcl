# Not part of the build: a script of the attempts to hold the frozen wiring during the ECO,
# recorded in runs/eco_01.rst (Holding the frozen wiring), kept as it ran.
# Pin access of the new cells among the frozen wiring.
# The frozen layout's Metal2 wires run over the sites that the new cells take. Where such
# a wire covers every Metal2 track over a new pin, the pin can only be reached by moving the
# wire. Each new cell whose pins are not all reachable is moved to the nearest free sites
# where they are. Sourced by eco_patch.tcl after the last legalization, at its top level.

set access_dbu $dbu
proc um {value} {
  global access_dbu
  return [expr {round($value * $access_dbu)}]
}

# nets whose wires the ECO destroys, which therefore block nothing
set access_free {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]} {
    dict set access_free $name 1
  }
}

# the region: the new cells' box, widened by the search distance and a margin
set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] ne "NONE"} {
    lappend new_cells $inst
  }
}
set search_x [um 40]
set search_rows 4
set box_x0 ""
foreach inst $new_cells {
  set b [$inst getBBox]
  if {$box_x0 eq ""} {
    lassign [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]] box_x0 box_y0 box_x1 box_y1
  } else {
    set box_x0 [expr {min($box_x0, [$b xMin])}]
    set box_y0 [expr {min($box_y0, [$b yMin])}]
    set box_x1 [expr {max($box_x1, [$b xMax])}]
    set box_y1 [expr {max($box_y1, [$b yMax])}]
  }
}
set margin [expr {$search_x + [um 20]}]
set box_x0 [expr {$box_x0 - $margin}]
set box_y0 [expr {$box_y0 - $margin}]
set box_x1 [expr {$box_x1 + $margin}]
set box_y1 [expr {$box_y1 + $margin}]

set tech [$db getTech]
set metal2 [$tech findLayer Metal2]
set grid [$block findTrackGrid $metal2]
set track_x0 [lindex [$grid getGridX] 0]
set track_pitch [expr {[lindex [$grid getGridX] 1] - $track_x0}]
set m2_spacing [um 0.21]
set m2_half [expr {[$metal2 getWidth] / 2}]
# The access via's Metal2 pad, with the run of Metal2 that the layer's minimum area asks for
# around it; a via cut with its Metal1 enclosure.
set pad_x [um 0.1]
set pad_y [um 0.145]
set run_length [expr {round(double([$metal2 getArea]) * $access_dbu * $access_dbu / [$metal2 getWidth])}]
set cut_half [um 0.095]
set bucket [um 1]

set via_boxes {}
proc via_m2_boxes {via} {
  global via_boxes metal2
  set name [$via getName]
  if {![dict exists $via_boxes $name]} {
    set boxes {}
    foreach box [$via getBoxes] {
      if {[$box getTechLayer] eq $metal2} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    dict set via_boxes $name $boxes
  }
  return [dict get $via_boxes $name]
}
# Metal2 shapes of the frozen wiring, widened by the spacing, in buckets of x.
set closed {}
proc close_rect {x0 y0 x1 y1} {
  global closed m2_spacing bucket box_x0 box_y0 box_x1 box_y1
  if {$x1 < $box_x0 || $x0 > $box_x1 || $y1 < $box_y0 || $y0 > $box_y1} {
    return
  }
  set rect [list [expr {$x0 - $m2_spacing}] [expr {$y0 - $m2_spacing}] [expr {$x1 + $m2_spacing}] [expr {$y1 + $m2_spacing}]]
  for {set k [expr {[lindex $rect 0] / $bucket}]} {$k <= [lindex $rect 2] / $bucket} {incr k} {
    dict lappend closed $k $rect
  }
}
set decoder [odb::dbWireDecoder]
set wire_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $access_free [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  incr wire_nets
  $decoder begin $wire
  set layer ""
  set last ""
  set rects {}
  set n [$wire length]
  for {set i 0} {$i < $n} {incr i} {
    if {([$wire getOpcode $i] & 0x1f) == 14} {
      lappend rects [list [$wire getData $i] [$wire getData [expr {$i + 1}]] [$wire getData [expr {$i + 2}]] [$wire getData [expr {$i + 3}]]]
    }
  }
  set k 0
  while 1 {
    set op [$decoder next]
    if {$op == $::odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op == $::odb::dbWireDecoder_PATH} {
      set layer [$decoder getLayer]
      set last ""
    } elseif {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [expr {$op == $::odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
      if {$last ne "" && $layer eq $metal2} {
        lassign $last ax ay
        lassign $point bx by
        close_rect [expr {min($ax, $bx) - $m2_half}] [expr {min($ay, $by) - $m2_half}] \
          [expr {max($ax, $bx) + $m2_half}] [expr {max($ay, $by) + $m2_half}]
      }
      set last $point
    } elseif {$op == $::odb::dbWireDecoder_TECH_VIA || $op == $::odb::dbWireDecoder_VIA} {
      set via [expr {$op == $::odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
      lassign $last px py
      foreach box [via_m2_boxes $via] {
        lassign $box x0 y0 x1 y1
        close_rect [expr {$px + $x0}] [expr {$py + $y0}] [expr {$px + $x1}] [expr {$py + $y1}]
      }
      set bottom [$via getBottomLayer]
      set layer [expr {$layer eq $bottom ? [$via getTopLayer] : $bottom}]
    } elseif {$op == $::odb::dbWireDecoder_RECT} {
      lassign [lindex $rects $k] x0 y0 x1 y1
      incr k
      if {$layer eq $metal2 && $last ne ""} {
        lassign $last px py
        close_rect [expr {$px + $x0}] [expr {$py + $y0}] [expr {$px + $x1}] [expr {$py + $y1}]
      }
    }
  }
}
note "pin access: Metal2 of $wire_nets frozen nets read around the new cells"

# Each signal pin of a cell, as boxes in the master's frame.
set pin_boxes {}
proc master_pins {master} {
  global pin_boxes
  set name [$master getName]
  if {![dict exists $pin_boxes $name]} {
    set pins {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      set boxes {}
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[[$box getTechLayer] getName] eq "Metal1"} {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
      lappend pins [list [$mterm getName] $boxes]
    }
    dict set pin_boxes $name $pins
  }
  return [dict get $pin_boxes $name]
}
proc place_box {box x y orient width height} {
  lassign $box x0 y0 x1 y1
  switch $orient {
    R0 { return [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]] }
    MX { return [list [expr {$x + $x0}] [expr {$y + $height - $y1}] [expr {$x + $x1}] [expr {$y + $height - $y0}]] }
    MY { return [list [expr {$x + $width - $x1}] [expr {$y + $y0}] [expr {$x + $width - $x0}] [expr {$y + $y1}]] }
    R180 { return [list [expr {$x + $width - $x1}] [expr {$y + $height - $y1}] [expr {$x + $width - $x0}] [expr {$y + $height - $y0}]] }
  }
  error "eco: orientation $orient"
}
# A pin is reachable when a via can stand inside one of its shapes with a run of Metal2 free
# of the frozen wiring around its pad, as long as the layer's minimum area asks.
proc via_free {cx cy} {
  global closed bucket pad_x pad_y run_length
  set x0 [expr {$cx - $pad_x}]
  set x1 [expr {$cx + $pad_x}]
  set spans {}
  for {set k [expr {$x0 / $bucket}]} {$k <= $x1 / $bucket} {incr k} {
    if {![dict exists $closed $k]} {
      continue
    }
    foreach rect [dict get $closed $k] {
      lassign $rect r0 s0 r1 s1
      if {$r0 < $x1 && $r1 > $x0 && $s1 > $cy - $run_length && $s0 < $cy + $run_length} {
        lappend spans [list $s0 $s1]
      }
    }
  }
  # the longest free run through the pad
  set low [expr {$cy - $run_length}]
  set high [expr {$cy + $run_length}]
  foreach span $spans {
    lassign $span s0 s1
    if {$s0 < $cy + $pad_y && $s1 > $cy - $pad_y} {
      return 0
    }
    if {$s1 <= $cy} {
      set low [expr {max($low, $s1)}]
    } else {
      set high [expr {min($high, $s0)}]
    }
  }
  return [expr {$high - $low >= $run_length}]
}
# The router reaches a pin on Metal2 tracks, half tracks and the centre of the pin's shape.
proc access_columns {x0 x1} {
  global track_x0 track_pitch cut_half
  set columns {}
  set half [expr {$track_pitch / 2}]
  for {set k [expr {int(ceil(double($x0 + $cut_half - $track_x0) / $half))}]} \
      {$track_x0 + $k * $half <= $x1 - $cut_half} {incr k} {
    lappend columns [expr {$track_x0 + $k * $half}]
  }
  if {$x1 - $x0 >= 2 * $cut_half} {
    lappend columns [expr {($x0 + $x1) / 2}]
  }
  return $columns
}
proc pins_reachable {master x y orient} {
  global cut_half
  set width [$master getWidth]
  set height [$master getHeight]
  set step 50
  foreach pin [master_pins $master] {
    set ok 0
    foreach box [lindex $pin 1] {
      lassign [place_box $box $x $y $orient $width $height] x0 y0 x1 y1
      foreach cx [access_columns $x0 $x1] {
        for {set cy [expr {$y0 + $cut_half}]} {$cy <= $y1 - $cut_half && !$ok} {incr cy $step} {
          set ok [via_free $cx $cy]
        }
        if {$ok} {
          break
        }
      }
      if {$ok} {
        break
      }
    }
    if {!$ok} {
      return 0
    }
  }
  return 1
}

# rows and what occupies them
set rows {}
foreach row [$block getRows] {
  lassign [$row getOrigin] rx ry
  if {$ry < $box_y0 - [um 10] || $ry > $box_y1} {
    continue
  }
  set site [$row getSite]
  lappend rows [list $ry $rx [$site getWidth] [$row getSiteCount] [$row getOrient] [$site getHeight]]
}
set occupied {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE"} {
    continue
  }
  set b [$inst getBBox]
  if {[$b xMax] < $box_x0 || [$b xMin] > $box_x1 || [$b yMax] < $box_y0 || [$b yMin] > $box_y1} {
    continue
  }
  foreach entry $rows {
    lassign $entry ry - - - - rh
    if {[$b yMin] < $ry + $rh && [$b yMax] > $ry} {
      dict lappend occupied $ry [list [$b xMin] [$b xMax] [$inst getName]]
    }
  }
}
proc row_free {ry x0 x1 self} {
  global occupied
  if {![dict exists $occupied $ry]} {
    return 1
  }
  foreach item [dict get $occupied $ry] {
    lassign $item o0 o1 name
    if {$name ne $self && $o0 < $x1 && $o1 > $x0} {
      return 0
    }
  }
  return 1
}
proc row_take {ry x0 x1 self} {
  global occupied
  set kept {}
  foreach row [dict keys $occupied] {
    set list {}
    foreach item [dict get $occupied $row] {
      if {[lindex $item 2] ne $self} {
        lappend list $item
      }
    }
    dict set occupied $row $list
  }
  dict lappend occupied $ry [list $x0 $x1 $self]
}

# Moves a new cell to the nearest free sites where its pins are reachable, other than the
# spots already tried there; returns 1 if it found one.
set access_rejected {}
proc access_move {inst} {
  global rows search_rows search_x access_rejected
  set master [$inst getMaster]
  lassign [$inst getLocation] x y
  set width [$master getWidth]
  set rejected [expr {[dict exists $access_rejected [$inst getName]] ? [dict get $access_rejected [$inst getName]] : {}}]
  set candidates {}
  foreach entry $rows {
    lassign $entry ry rx sw count orient rh
    if {abs($ry - $y) > $search_rows * $rh} {
      continue
    }
    set s0 [expr {max(0, int(($x - $search_x - $rx) / $sw))}]
    set s1 [expr {min($count - $width / $sw, int(($x + $search_x - $rx) / $sw))}]
    for {set s $s0} {$s <= $s1} {incr s} {
      set cx [expr {$rx + $s * $sw}]
      lappend candidates [list [expr {abs($cx - $x) + abs($ry - $y)}] $cx $ry $orient]
    }
  }
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate - cx cy orient
    set near 0
    foreach spot $rejected {
      lassign $spot rx0 ry0
      if {($ry0 == $cy || [info exists ::env(ROUND_REJECT_COLUMN)]) && abs($rx0 - $cx) < [um 2]} {
        set near 1
      }
    }
    if {$near} {
      continue
    }
    if {![row_free $cy $cx [expr {$cx + $width}] [$inst getName]]} {
      continue
    }
    if {![pins_reachable $master $cx $cy $orient]} {
      continue
    }
    $inst setOrient $orient
    $inst setLocation $cx $cy
    row_take $cy $cx [expr {$cx + $width}] [$inst getName]
    return 1
  }
  return 0
}

set access_moved 0
set access_blocked 0
set access_unplaced {}
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  if {[pins_reachable [$inst getMaster] $x $y [$inst getOrient]]} {
    continue
  }
  incr access_blocked
  if {[access_move $inst]} {
    incr access_moved
  } else {
    lappend access_unplaced [$inst getName]
  }
}
note "pin access: $access_blocked new cells had a pin under frozen Metal2, $access_moved moved to reachable sites, [llength $access_unplaced] left: $access_unplaced"
check_placement -verbose

# New cells with a pin at a routing marker: the marker's box meets the cell and names one of
# the cell's nets.
proc marker_cells {report} {
  global block start_cells
  set cells {}
  if {![file exists $report]} {
    return {}
  }
  set file [open $report]
  set text [read $file]
  close $file
  foreach item [lrange [split [string map {"violation type:" \x01} $text] \x01] 1 end] {
    if {![regexp {srcs:([^\n]*)} $item - sources] || ![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $item - x0 y0 x1 y1]} {
      error "eco: unread routing marker: $item"
    }
    set x0 [um $x0]
    set y0 [um $y0]
    set x1 [um $x1]
    set y1 [um $y1]
    foreach source $sources {
      if {![string match net:* $source]} {
        continue
      }
      set net [$block findNet [string range $source 4 end]]
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[dict exists $start_cells [$inst getName]]} {
          continue
        }
        set b [$inst getBBox]
        if {[$b xMin] - [um 0.5] < $x1 && [$b xMax] + [um 0.5] > $x0 && [$b yMin] - [um 0.5] < $y1 && [$b yMax] + [um 0.5] > $y0} {
          lappend cells $inst
        }
      }
    }
  }
  return [lsort -unique $cells]
}
