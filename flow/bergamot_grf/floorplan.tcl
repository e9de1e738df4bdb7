set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# partitions
# The spine and the gap inside each column are at most 12 um wide. The west
# column stands against the north edge and the east column under the 30 um
# keep-out, which leaves the strip under EU1. Heights are rounded to 0.192 um,
# a common multiple of the M4 and M6 pitches, so that the partitions' edge pins
# stay on the top's tracks, and every partition stays inside the core.
set channel 12.0
set keepout 30.0
set pin_grid 0.192
set core [$block getCoreArea]
set core_low [expr {[$core yMin] / double($dbu)}]
set core_high [expr {[$core yMax] / double($dbu)}]
set partition_master [[ord::get_db] findMaster grf_partition]
set partition_width [expr {[$partition_master getWidth] / double($dbu)}]
set partition_height [expr {[$partition_master getHeight] / double($dbu)}]

set west_x [expr {$die_width / 2 - $channel / 2 - $partition_width}]
set east_x [expr {$die_width / 2 + $channel / 2}]
set eu0_y [expr {floor(($core_high - $partition_height) / $pin_grid) * $pin_grid}]
set eu1_y [expr {ceil(($eu0_y - $channel - $partition_height) / $pin_grid) * $pin_grid}]
set eu3_y [expr {floor(($die_height - $keepout - $partition_height) / $pin_grid) * $pin_grid}]
set eu2_y [expr {ceil($core_low / $pin_grid) * $pin_grid}]
if {$west_x < 4.0 || $eu1_y < 28.0 || $eu3_y - $eu2_y - $partition_height > $channel} {
  utl::error FLW 901 "grf_partition ($partition_width x $partition_height um) does not fit the floorplan"
}

# east copies are mirrored so that their EU pins face the east edge
place_macro -macro_name u_partition0 -location [list $west_x $eu0_y] -orientation R0 -exact
place_macro -macro_name u_partition1 -location [list $west_x $eu1_y] -orientation R0 -exact
place_macro -macro_name u_partition2 -location [list $east_x $eu2_y] -orientation MY -exact
place_macro -macro_name u_partition3 -location [list $east_x $eu3_y] -orientation MY -exact

# staging macros
# The four 64-bit slices stand in the strip under EU1, each mirrored so that
# its pins face east, at the west end of a quarter of the strip, with its own
# write and read registers east of it. Each macro blocks M1 to M4 over the
# strip's whole height, so only M6 carries signals across it. With the pins
# facing west at the east end of each quarter (runs t28 and t29), every
# slice's read data crossed its own macro on the way to the return register
# and the spine: 415 nets crossed slice 2 and 337 slice 3, against about 300
# tracks that global routing gives M6 over a macro, and 2,729 units of
# horizontal overflow lay over those two macros (t29). Facing east, a slice's
# read data crosses only the macros east of it, and the strip's east end,
# next to the spine, holds no macro. Heights are rounded to the M4 pitch for
# pin access.
set staging {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    lappend staging [$inst getName]
  }
}
set staging [lsort -dictionary $staging]
if {[llength $staging] != 4} {
  utl::error FLW 902 "expected four fakeregfile_64x64 instances, found [llength $staging]"
}
set staging_master [[ord::get_db] findMaster fakeregfile_64x64]
set staging_width [expr {[$staging_master getWidth] / double($dbu)}]
set staging_height [expr {[$staging_master getHeight] / double($dbu)}]
set staging_y [expr {round(($eu1_y - $staging_height) / 2 / 0.048) * 0.048}]
set quarter [expr {$partition_width / 4}]
set slice 0
foreach name $staging {
  set x [expr {$west_x + $slice * $quarter + 2.0}]
  set x [expr {round($x / 0.054) * 0.054}]
  place_macro -macro_name $name -location [list $x $staging_y] -orientation MY -exact
  incr slice
}

# partition margins
# A partition's abstract obstructs M1 to M6 over its core only, which leaves
# a band of 2.16 um along its pinless north and south edges open to the top's
# router. A leaf of the register tree ran there and shorted on M6 with the
# partition's own shapes (run t18), so those bands are obstructed here too.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "grf_partition"} {
    continue
  }
  set box [$inst getBBox]
  set margin [expr {round(2.16 * $dbu)}]
  set x1 [expr {[$box xMin] + $margin}]
  set x2 [expr {[$box xMax] - $margin}]
  foreach {y1 y2} [list [$box yMin] [expr {[$box yMin] + $margin}] [expr {[$box yMax] - $margin}] [$box yMax]] {
    foreach layer {M1 M2 M3 M4 M5 M6} {
      odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $x1 $y1 $x2 $y2
    }
  }
}

# northeast keep-out
# It holds the core's process monitor and thermal sensor, so nothing is
# placed, routed or strapped there on any layer.
set keepout_box [list [expr {$die_width - $keepout}] [expr {$die_height - $keepout}] $die_width $die_height]
create_blockage -region $keepout_box
lassign [lmap value $keepout_box {expr {round($value * $dbu)}}] x1 y1 x2 y2
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2
  }
}

# rows above EU3
# Rows above EU3 end at its west edge, so that nothing is placed between EU3
# and the north edge, the keep-out included. The keep-out closes that area off
# from the east strip, and a reset synchronizer placed there had to reach its
# ready gates round EU3, where the router left shorts (run t22). A placement
# blockage alone left tap cells in those rows, and detailed placement failed
# its check on them (run t23).
set eu3_top [expr {round(($eu3_y + $partition_height) * $dbu)}]
set row_end [expr {round($east_x * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $eu3_top || [$box xMax] <= $row_end} {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  set sites [expr {($row_end - [lindex $origin 0]) / $spacing}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites $spacing
}

source [file join $::env(TOP_FLOW) pins.tcl]
