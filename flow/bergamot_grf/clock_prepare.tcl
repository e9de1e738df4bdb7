# clock wire estimate
# The platform estimates clock wires at 51 ohm/um, about M2 and M3. The tree is
# routed from M4 up, so M5's resistance gives the builder a truer latency.
set_wire_rc -clock -layer M5

# staging macros off the tree
# The builder puts macros on a tree of their own, which clocks them well before
# the registers around them. Their clock pins are taken off here and joined to
# the register tree after it is built.
set block [ord::get_db_block]
set detached 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} {
    continue
  }
  foreach pin {wclk rclk} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
      incr detached
    }
  }
}
utl::info FLW 931 "$detached staging macro clock pins taken off the tree"

# partitions off the tree
# The builder's latency balancing delays a partition's clock pin by the
# insertion delay in its view, where the pin must lead the top's registers by
# that much. The pins are joined to a branch of their own after the tree.
set detached 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "grf_partition"} {
    continue
  }
  set iterm [$inst findITerm clk]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
    incr detached
  }
}
utl::info FLW 935 "$detached partition clock pins taken off the tree"

# register tree by region
# Built as one tree, the top's registers had their root and first four levels
# over partition 1, which the placer moved into the west channel at y = 203 um,
# about 200 um from the clock port at the foot of the spine (run t31). The
# port reached that root through 200 ps of wire buffers, and level-4 nets ran
# across partition 1 on M7 to the band under it, up to 175 um with no room
# for a buffer: 333.8 ps of slew at SS after the kit update. The registers lie
# in two free regions: the band along the south edge, under the west
# partitions, and the spine with the channels' ends. Each region gets a root
# buffer of its own beside the clock port, and the builder builds a tree
# below each and balances the two.
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set clock_port [$block findBTerm clk]
set port_box [$clock_port getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
# The band ends where the lowest partition above it begins: the west column,
# whose lower copy stands above the strip. The east column's lower copy stands
# on the core's bottom edge and bounds no band.
set band_top ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "grf_partition"} {
    set bottom [[$inst getBBox] yMin]
    if {$bottom >= 10 * $dbu && ($band_top eq "" || $bottom < $band_top)} {
      set band_top $bottom
    }
  }
}
if {$band_top eq ""} {
  utl::error FLW 941 "no band under the partitions for the register tree"
}
set clock_net [$clock_port getNet]
set region_master [$db findMaster BUFx12_ASAP7_75t_L]
set regions {}
foreach {region x y} [list band [expr {$port_x - 4 * $dbu}] [expr {$port_y + 2 * $dbu}] \
                           spine [expr {$port_x + 2 * $dbu}] [expr {$port_y + 6 * $dbu}]] {
  set buffer [odb::dbInst_create $block $region_master clk_${region}_root]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clk_$region]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  dict set regions $region [list $buffer $net 0]
}
set sinks [$clock_net getITerms]
foreach iterm $sinks {
  if {[$iterm isOutputSignal]} {
    continue
  }
  set region [expr {[lindex [[$iterm getInst] getLocation] 1] < $band_top ? "band" : "spine"}]
  lassign [dict get $regions $region] buffer net count
  $iterm disconnect
  $iterm connect $net
  dict set regions $region [list $buffer $net [incr count]]
}
dict for {region entry} $regions {
  lassign $entry buffer net count
  [$buffer findITerm A] connect $clock_net
  utl::info FLW 942 "register tree, $region: $count clock pins behind [$buffer getName]"
}
