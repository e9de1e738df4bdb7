# clock wire estimate
# The platform estimates clock wires at 51 ohm/um, about M2 and M3. The tree is
# routed from M4 up, so M5's resistance gives the builder a truer latency.
set_wire_rc -clock -layer M5

# banks off the tree
# The builder puts the eight macros on a tree of their own near the root, which
# clocked them about 50 ps ahead of the registers at the slow corner and left
# their write data 232 ps short of hold at global route (run p9). Their clock
# pins are taken off here and joined to the register tree after it is built.
set block [ord::get_db_block]
set detached 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_64x256"} {
    continue
  }
  set iterm [$inst findITerm clk]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
    incr detached
  }
}
utl::info FLW 531 "$detached bank clock pins taken off the tree"
