# Not part of the build: a script of the attempts to hold the frozen wiring during the ECO,
# recorded in runs/eco_01.rst (Holding the frozen wiring), kept as it ran.
# Re-encodes a net's wire with a new wire type (FIXED or ROUTED), geometry unchanged.
set ::rewire_decoder [odb::dbWireDecoder]
set ::rewire_encoder [odb::dbWireEncoder]
proc wire_raw {wire} {
  set raw {}
  set n [$wire length]
  for {set i 0} {$i < $n} {incr i} {
    lappend raw [$wire getOpcode $i] [$wire getData $i]
  }
  return $raw
}
proc rewire {net type} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return 0 }
  set n [$wire length]
  set rects {}
  for {set i 0} {$i < $n} {incr i} {
    if {([$wire getOpcode $i] & 0x1f) == 14} {
      lappend rects [list [$wire getData $i] [$wire getData [expr {$i+1}]] [$wire getData [expr {$i+2}]] [$wire getData [expr {$i+3}]]]
    }
  }
  set d $::rewire_decoder
  $d begin $wire
  set ops {}
  set k 0
  while 1 {
    set op [$d next]
    if {$op == $::odb::dbWireDecoder_END_DECODE} break
    switch $op \
      $::odb::dbWireDecoder_PATH { lappend ops [list PATH [$d getLayer] [$d getWireType]] } \
      $::odb::dbWireDecoder_POINT { lappend ops [list PT {*}[$d getPoint]] } \
      $::odb::dbWireDecoder_POINT_EXT { lappend ops [list PTX {*}[$d getPoint_ext]] } \
      $::odb::dbWireDecoder_VIA { lappend ops [list VIA [$d getVia]] } \
      $::odb::dbWireDecoder_TECH_VIA { lappend ops [list TVIA [$d getTechVia]] } \
      $::odb::dbWireDecoder_RECT { lappend ops [list RECT {*}[lindex $rects $k]]; incr k } \
      default { error "rewire: [$net getName] has wire op $op" }
  }

  set e $::rewire_encoder
  $e begin $wire
  foreach o $ops {
    switch [lindex $o 0] {
      PATH { $e newPath [lindex $o 1] $type }
      PT { $e addPoint [lindex $o 1] [lindex $o 2] }
      PTX { $e addPoint [lindex $o 1] [lindex $o 2] [lindex $o 3] }
      VIA { $e addVia [lindex $o 1] }
      TVIA { $e addTechVia [lindex $o 1] }
      RECT { $e addRect {*}[lrange $o 1 4] }
    }
  }
  $e end

  return 1
}
