set results build/flow/results
set path $results/final.odb
set netlists $results
set views build/flow/views
foreach {variable name} {DATABASE path NETLISTS netlists VIEWS views} {
  if {[info exists ::env($variable)]} {
    set $name $::env($variable)
  }
}
file mkdir $netlists $views
if {![file readable $path]} {
  puts "abstract: FAIL, no database at $path"
  exit 1
}
read_db $path
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# netlists
# The logical netlist leaves out every cell without a function (fill, decap, taps and antenna
# diodes). The physical one keeps them all, with their supply pins, for the chip's LVS.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set type [$master getType]
    if {$type in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP} || [string match ENDCAP* $type]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $netlists/final_logical.v
write_verilog -include_pwr_gnd $netlists/final_physical.v

# abstract
# The tool's abstract blocks every layer that holds a shape over the shapes' extent, TopMetal1
# too, where it would cover the supply pins. The block's own layers are blocked over the whole
# outline instead, and TopMetal1 keeps only the supply pins, so every TopMetal1 shape must lie
# on a pin of its net.
write_abstract_lef -bloat_occupied_layers $views/tipton_rdd.raw.lef
set file [open $views/tipton_rdd.raw.lef]
set raw [split [read $file] "\n"]
close $file
file delete $views/tipton_rdd.raw.lef

set misses {}
set occupied {}
set in_obs 0
foreach line $raw {
  if {$line eq "  OBS"} {
    set in_obs 1
  } elseif {$line eq "  END"} {
    set in_obs 0
  } elseif {$in_obs && [regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
    lappend occupied $layer
  }
}
foreach layer $occupied {
  if {$layer ni {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 Via1 Via2 Via3 Via4 TopVia1}} {
    lappend misses "the block draws on $layer"
  }
}

proc inside {shape boxes} {
  lassign $shape x0 y0 x1 y1
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x0 >= $bx0 && $y0 >= $by0 && $x1 <= $bx1 && $y1 <= $by1} {
      return 1
    }
  }
  return 0
}

foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    lappend misses "no net $name"
    continue
  }
  set pin_boxes {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq "TopMetal1"} {
          lappend pin_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  set shapes 0
  set outside 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set found {}
      if {![$box isVia]} {
        if {[[$box getTechLayer] getName] eq "TopMetal1"} {
          lappend found [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      } else {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lassign [$box getViaXY] x y
        foreach shape [$via getBoxes] {
          if {[[$shape getTechLayer] getName] eq "TopMetal1"} {
            lappend found [list [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}] \
              [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax]}]]
          }
        }
      }
      foreach shape $found {
        incr shapes
        if {![inside $shape $pin_boxes]} {
          incr outside
        }
      }
    }
  }
  if {![llength $pin_boxes] || $outside} {
    lappend misses "$name has [llength $pin_boxes] TopMetal1 pin boxes and $outside of $shapes TopMetal1 shapes off them"
  }
  puts [format "abstract: %s pin of %d TopMetal1 boxes, %d of the net's %d TopMetal1 shapes off it" $name \
    [llength $pin_boxes] $outside $shapes]
}

# antenna figures of the signal pins
# The chip's router and antenna check see only the abstract, so each signal pin carries what
# lies behind it inside the block, layer by layer as the chip's wafer is built: for each metal
# layer from the pin's own up, the part of the net that is joined to the pin once that layer
# is made (through it and the layers and vias below), and in that part the area on that layer
# (wires, via pads and the pin itself, overlaps counted twice), the area of the via cuts just
# below it, and the gate and diffusion areas of the cell pins it reaches. The cells' figures
# are read from their LEF files, which ANTENNA_LEFS may name instead.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set antenna_lefs [list $platform/lef/sg13g2_stdcell.lef]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set file $platform/lef/[$master getName].lef
    if {$file ni $antenna_lefs} {
      lappend antenna_lefs $file
    }
  }
}
if {[info exists ::env(ANTENNA_LEFS)]} {
  set antenna_lefs $::env(ANTENNA_LEFS)
}

# cell pin -> {gate area, diffusion area}, the largest figure that any layer gives
set cell_antenna {}
foreach file $antenna_lefs {
  set handle [open $file]
  set macro ""
  set cell_pin ""
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^MACRO (\S+)} $line -> macro]} {
      set cell_pin ""
    } elseif {[regexp {^\s*PIN (\S+)} $line -> name]} {
      set cell_pin $macro/$name
    } elseif {[regexp {^\s*END (\S+)} $line -> name] && "$macro/$name" eq $cell_pin} {
      set cell_pin ""
    } elseif {$cell_pin ne "" && [regexp {^\s*ANTENNA(GATE|DIFF)AREA\s+(\S+)} $line -> kind value]} {
      set figures {0 0}
      if {[dict exists $cell_antenna $cell_pin]} {
        set figures [dict get $cell_antenna $cell_pin]
      }
      set index [expr {$kind eq "GATE" ? 0 : 1}]
      if {$value > [lindex $figures $index]} {
        lset figures $index $value
      }
      dict set cell_antenna $cell_pin $figures
    }
  }
  close $handle
}

# The pieces of a net: each is a list of {layer x0 y0 x1 y1} rectangles, with the highest
# metal whose making it needs, its gate and diffusion areas, and whether it is the pin.
set metal_levels {Metal1 1 Metal2 2 Metal3 3 Metal4 4 Metal5 5}
set cut_levels {Cont 1 Via1 2 Via2 3 Via3 4 Via4 5}
proc rect_of {layer box} {
  return [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc pieces_touch {a b} {
  foreach ra [lindex $a 0] {
    lassign $ra layer ax0 ay0 ax1 ay1
    foreach rb [lindex $b 0] {
      lassign $rb layer_b bx0 by0 bx1 by1
      if {$layer eq $layer_b && $ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1} {
        return 1
      }
    }
  }
  return 0
}

set area_scale [expr {1.0 / ($dbu * $dbu)}]
set pin_antenna {}
set antenna_counts {INPUT 0 OUTPUT 0}
set largest_metal {0 "" ""}
set unread {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set direction [$bterm getIoType]
  set pieces {}
  set pin_layer ""
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set pin_layer [[$box getTechLayer] getName]
      lappend pieces [list [list [rect_of $pin_layer $box]] [dict get $metal_levels $pin_layer] 0 0 1]
    }
  }
  set gate 0.0
  set diff 0.0
  foreach iterm [$net getITerms] {
    set mterm [$iterm getMTerm]
    set cell_pin [[$mterm getMaster] getName]/[$mterm getName]
    if {![dict exists $cell_antenna $cell_pin]} {
      lappend misses "$name reaches $cell_pin, which has no antenna figures"
      continue
    }
    lassign [dict get $cell_antenna $cell_pin] cell_gate cell_diff
    set gate [expr {$gate + $cell_gate}]
    set diff [expr {$diff + $cell_diff}]
    set rects {}
    set level 1
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer box
      set layer [$layer getName]
      if {[dict exists $metal_levels $layer]} {
        lappend rects [rect_of $layer $box]
        set level [expr {max($level, [dict get $metal_levels $layer])}]
      }
    }
    lappend pieces [list $rects $level $cell_gate $cell_diff 0]
  }
  if {$direction eq "INPUT" && ![llength [$net getITerms]]} {
    lappend unread $name
  } elseif {$direction eq "INPUT" && $gate == 0} {
    lappend misses "input $name reaches no gate"
  }
  if {$direction eq "OUTPUT" && $diff == 0} {
    lappend misses "output $name has no driver's diffusion"
  }

  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set path_iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $path_iterator begin $wire
    while {[$path_iterator getNextPath $path]} {
      while {[$path_iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          lassign [$shape getViaXY] x y
          set rects {}
          set level 1
          foreach box [$via getBoxes] {
            set layer [[$box getTechLayer] getName]
            lappend rects [list $layer [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
              [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
            if {[dict exists $metal_levels $layer]} {
              set level [expr {max($level, [dict get $metal_levels $layer])}]
            }
          }
          lappend pieces [list $rects $level 0 0 0]
        } else {
          set layer [[$shape getTechLayer] getName]
          lappend pieces [list [list [rect_of $layer $shape]] [dict get $metal_levels $layer] 0 0 0]
        }
      }
    }
  } elseif {[llength [$net getITerms]]} {
    lappend misses "$name has no routed wire"
  }
  foreach piece $pieces {
    foreach rect [lindex $piece 0] {
      set layer [lindex $rect 0]
      if {![dict exists $metal_levels $layer] && ![dict exists $cut_levels $layer]} {
        lappend misses "$name has wiring on $layer"
      }
    }
  }

  # which pieces touch
  set count [llength $pieces]
  set neighbours [lrepeat $count {}]
  for {set i 0} {$i < $count} {incr i} {
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      if {[pieces_touch [lindex $pieces $i] [lindex $pieces $j]]} {
        lset neighbours $i [concat [lindex $neighbours $i] $j]
        lset neighbours $j [concat [lindex $neighbours $j] $i]
      }
    }
  }

  # the part joined to the pin once each layer is made
  set text {}
  set gate_text {}
  set pin_level [dict get $metal_levels $pin_layer]
  for {set level $pin_level} {$level <= 5} {incr level} {
    set seen {}
    set queue {}
    for {set i 0} {$i < $count} {incr i} {
      if {[lindex $pieces $i 4]} {
        lappend queue $i
        dict set seen $i 1
      }
    }
    set metal 0.0
    set cut 0.0
    set part_gate 0.0
    set part_diff 0.0
    while {[llength $queue]} {
      set queue [lassign $queue i]
      lassign [lindex $pieces $i] rects piece_level piece_gate piece_diff
      set part_gate [expr {$part_gate + $piece_gate}]
      set part_diff [expr {$part_diff + $piece_diff}]
      foreach rect $rects {
        lassign $rect layer x0 y0 x1 y1
        set area [expr {($x1 - $x0) * ($y1 - $y0) * $area_scale}]
        if {[dict exists $metal_levels $layer] && [dict get $metal_levels $layer] == $level} {
          set metal [expr {$metal + $area}]
        } elseif {[dict exists $cut_levels $layer] && [dict get $cut_levels $layer] == $level} {
          set cut [expr {$cut + $area}]
        }
      }
      foreach j [lindex $neighbours $i] {
        if {![dict exists $seen $j] && [lindex $pieces $j 1] <= $level} {
          dict set seen $j 1
          lappend queue $j
        }
      }
    }
    set layer Metal$level
    if {$metal > 0} {
      lappend text [format "    ANTENNAPARTIALMETALAREA %.4f LAYER %s ;" $metal $layer]
      if {$metal > [lindex $largest_metal 0]} {
        set largest_metal [list $metal $name $layer]
      }
    }
    if {$cut > 0} {
      lappend text [format "    ANTENNAPARTIALCUTAREA %.4f LAYER Via%d ;" $cut [expr {$level - 1}]]
    }
    if {$part_diff > 0} {
      lappend text [format "    ANTENNADIFFAREA %.4f LAYER %s ;" $part_diff $layer]
    }
    if {$part_gate > 0} {
      lappend gate_text [format "      ANTENNAGATEAREA %.4f LAYER %s ;" $part_gate $layer]
    }
  }
  if {[llength $gate_text]} {
    lappend text "    ANTENNAMODEL OXIDE1 ;" {*}$gate_text
  }
  if {abs($part_gate - $gate) > 1e-6 || abs($part_diff - $diff) > 1e-6} {
    lappend misses [format "%s joins %.4f of %.4f um2 of gate and %.4f of %.4f um2 of diffusion by Metal5" \
      $name $part_gate $gate $part_diff $diff]
  }
  dict set pin_antenna $name $text
  dict incr antenna_counts $direction
}
puts [format "abstract: antenna figures on %d input and %d output pins, partial metal area up to %.3f um2\
  (%s on %s)" [dict get $antenna_counts INPUT] [dict get $antenna_counts OUTPUT] {*}$largest_metal]
puts "abstract: inputs that the block does not read, with the pin's own metal alone: [join $unread {, }]"

set width [format %.3f [expr {double([$die dx]) / $dbu}]]
set height [format %.3f [expr {double([$die dy]) / $dbu}]]
set blockage [list "  OBS"]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  lappend blockage "    LAYER $layer ;" "     RECT 0 0 $width $height ;"
}
lappend blockage "  END"

set lines {}
set skip ""
set antenna_text {}
foreach line $raw {
  if {$skip ne ""} {
    if {$line eq $skip} {
      set skip ""
    }
    continue
  }
  if {[regexp {^  PIN (\S+)$} $line -> pin_name]} {
    set antenna_text {}
    if {[dict exists $pin_antenna $pin_name]} {
      set antenna_text [dict get $pin_antenna $pin_name]
    }
  }
  if {$line eq "    PORT" && [llength $antenna_text]} {
    lappend lines {*}$antenna_text
    set antenna_text {}
  }
  if {$line eq "  OBS"} {
    set skip "  END"
  } elseif {$line eq "END tipton_rdd"} {
    lappend lines {*}$blockage $line
  } else {
    lappend lines $line
  }
}
set lef [join $lines "\n"]

# check of the written abstract
# Pin positions are written in die coordinates, so the die must start at the origin.
if {[$die xMin] != 0 || [$die yMin] != 0} {
  lappend misses "the die starts at [$die xMin] [$die yMin]"
}
if {![regexp {SIZE (\S+) BY (\S+) ;} $lef -> size_x size_y] || $size_x != $width || $size_y != $height} {
  lappend misses "the size is not the die's $width x $height um"
}
if {[string match "*TopMetal2*" $lef] || [string match "*TopVia2*" $lef]} {
  lappend misses "the abstract names TopMetal2"
}
set pins {}
set pin ""
set layers {}
set sides {}
set obs_layers {}
set in_obs 0
foreach line $lines {
  if {[regexp {^  PIN (\S+)$} $line -> pin]} {
    dict set pins $pin {}
  } elseif {[regexp {^  END (\S+)$} $line -> name] && $name eq $pin} {
    set pin ""
  } elseif {$line eq "  OBS"} {
    set in_obs 1
  } elseif {$line eq "  END"} {
    set in_obs 0
  } elseif {[regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
    if {$in_obs} {
      lappend obs_layers $layer
    }
  } elseif {$pin ne "" && [regexp {RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+) ;} $line -> x0 y0 x1 y1]} {
    set side inside
    if {$x0 == 0} {
      set side west
    } elseif {$y0 == 0} {
      set side south
    } elseif {$x1 == $width} {
      set side east
    } elseif {$y1 == $height} {
      set side north
    }
    dict lappend pins $pin [list $layer $side]
  }
}
if {$obs_layers ne {Metal1 Metal2 Metal3 Metal4 Metal5}} {
  lappend misses "obstructions on $obs_layers"
}
set counts {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![dict exists $pins $name] || ![llength [dict get $pins $name]]} {
    lappend misses "port $name has no pin"
    continue
  }
  if {$name in {VDD VSS}} {
    foreach shape [dict get $pins $name] {
      if {[lindex $shape 0] ne "TopMetal1"} {
        lappend misses "$name has a shape on [lindex $shape 0]"
      }
    }
    continue
  }
  if {[llength [dict get $pins $name]] != 1} {
    lappend misses "$name has [llength [dict get $pins $name]] shapes"
    continue
  }
  lassign [lindex [dict get $pins $name] 0] layer side
  if {$side eq "inside" || $layer ni {Metal2 Metal3 Metal4 Metal5}} {
    lappend misses "$name is $side on $layer"
  }
  dict incr counts "$side $layer"
}

set verdict PASS
if {[llength $misses] > 10} {
  set misses [concat [lrange $misses 0 9] [list "[expr {[llength $misses] - 10}] more"]]
}
if {[llength $misses]} {
  set verdict "FAIL ([join $misses {; }])"
}
puts [format "abstract: %s, outline %s x %s um, signal pins %s, supply pins on TopMetal1, obstructions on %s" \
  $verdict $width $height [join [lmap {key count} $counts {format "%d %s" $count $key}] ", "] \
  [join $obs_layers ", "]]
if {[llength $misses]} {
  exit 1
}
set file [open $views/tipton_rdd.lef w]
puts $file $lef
close $file
