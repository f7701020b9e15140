set path build/flow/results/5_1_global.odb
if {[info exists ::env(GLOBAL)]} {
  set path $::env(GLOBAL)
}
if {![file readable $path]} {
  puts "check_outline: FAIL, no database at $path"
  exit 1
}
read_db $path
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# rows and sites
set rows [$block getRows]
if {![llength $rows]} {
  puts "check_outline: FAIL, $path has no rows"
  exit 1
}
set site [[lindex $rows 0] getSite]
set row_height [microns [$site getHeight]]
set site_width [microns [$site getWidth]]

# placed area
# Fill and decap cells are left out, so that the figure is the same before and after they
# are inserted.
set cell_area 0.0
set macro_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER" || [string match sg13g2_decap* [$master getName]]} {
    continue
  }
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    incr unplaced
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# outline
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set core_offset [expr {$core_width - 2.0 * $core_height}]
set die_offset [expr {$die_width - 2.0 * $die_height}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]

# The core height is a whole number of rows and its width a whole number of sites, so the
# nearest 2:1 core can miss 52% by half a row step in height (which also moves the width by
# twice as much) plus half a site in width.
set tolerance [expr {52.0 * ($row_height / $core_height + $site_width / (2.0 * $core_width))}]

set misses {}
if {$unplaced} {
  lappend misses "$unplaced instances unplaced"
}
if {abs($core_offset) > $row_height} {
  lappend misses "core not 2:1"
}
if {abs($die_offset) > $row_height} {
  lappend misses "die not 2:1"
}
if {abs($utilization - 52.0) > $tolerance} {
  lappend misses "utilization off 52%"
}

set verdict PASS
if {[llength $misses]} {
  set verdict "FAIL ([join $misses {, }])"
}
puts [format "check_outline: %s, core %.2f x %.2f um (width - 2 height %+.2f um), die %.2f x %.2f um (%+.2f um), limit %.2f um; utilization %.2f%% (cells %.0f um2, macros %.0f um2), 52%% within %.2f" \
  $verdict $core_width $core_height $core_offset $die_width $die_height $die_offset $row_height \
  $utilization $cell_area $macro_area $tolerance]
if {[llength $misses]} {
  exit 1
}
