# A test top for the abstract's antenna figures.
# The block's abstract is placed in an otherwise empty top, and two of its south-edge inputs
# get a straight Metal2 line of the top's own: 900 um on acq_channel[0], which with the pin's
# gate area of about 0.11 um2 must break the kit's cumulative ratio of 200, and 50 um on
# acq_channel[1], which must not. OpenROAD's antenna check sees the block's gates only
# through the abstract, so an abstract without antenna figures passes both lines.
# LEF names the abstract (default views/tipton_rdd.lef).
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set lef views/tipton_rdd.lef
if {[info exists ::env(LEF)]} {
  set lef $::env(LEF)
}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $lef

set db [ord::get_db]
set tech [$db getTech]
set chip [odb::dbChip_create $db $tech]
set block [odb::dbBlock_create $chip antenna_top]
set dbu [$block getDbUnitsPerMicron]
$block setDieArea [odb::new_Rect 0 0 [expr {4000 * $dbu}] [expr {3000 * $dbu}]]
set macro [odb::dbInst_create $block [$db findMaster tipton_rdd] u_rdd]
$macro setLocation [expr {500 * $dbu}] [expr {1200 * $dbu}]
$macro setPlacementStatus FIRM

proc line_into {block macro pin length_um} {
  set dbu [$block getDbUnitsPerMicron]
  set net [odb::dbNet_create $block line_$length_um]
  set iterm [$macro findITerm $pin]
  $iterm connect $net
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {[$box yMin] + 400}]
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  $encoder newPath [[ord::get_db_tech] findLayer Metal2] ROUTED
  $encoder addPoint $x $y
  $encoder addITerm $iterm
  $encoder addPoint $x [expr {$y - round($length_um * $dbu)}]
  $encoder end
  return [$net getName]
}

set long [line_into $block $macro {acq_channel[0]} 900]
set short [line_into $block $macro {acq_channel[1]} 50]
set long_count [check_antennas -net $long]
set short_count [check_antennas -net $short]

set misses {}
if {$long_count != 1} {
  lappend misses "the 900 um line into acq_channel\[0\] gave $long_count violating nets, not 1"
}
if {$short_count != 0} {
  lappend misses "the 50 um line into acq_channel\[1\] gave $short_count violating nets, not 0"
}
if {[llength $misses]} {
  puts "abstract_antenna: FAIL ([join $misses {; }]) with $lef"
  exit 1
}
puts "abstract_antenna: PASS, with $lef a 900 um Metal2 line into acq_channel\[0\] breaks the antenna\
  ratio and a 50 um line into acq_channel\[1\] does not"
