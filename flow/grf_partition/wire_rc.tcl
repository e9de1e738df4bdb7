# layer values
# Timing on run p17's extracted routes matched global routing only with the
# M2 to M6 capacitance 15% above the platform's values: the median of the
# 1,792 endpoints under 20 ps then came within 2 ps, against 33 ps optimistic
# with the platform's values, and repair before routing aimed short by that
# much. Placement and global routing estimate with the raise. The kit
# update's stage passes its own raised values, and the raise applies to those.
set layer_values $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(KIT_LAYER_VALUES)]} {
  set layer_values $::env(KIT_LAYER_VALUES)
}
source $layer_values
set file [open $layer_values]
set raised 0
foreach line [split [read $file] \n] {
  if {[regexp {^set_layer_rc\s+-layer\s+(M[2-6])\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> layer resistance capacitance]} {
    set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance * 1.15}]
    incr raised
  }
}
close $file
if {$raised != 5} {
  utl::error FLW 597 "$layer_values: $raised of the layers M2 to M6 found"
}

# signal wire estimate
# The platform's signal estimate, between M3 and M4, read 54 ps more slack
# than global routing on the median failing endpoint of run p13's tree
# database, and placement repair stopped short by that much. M2's values came
# within 10 ps of global routing on the same endpoints.
set_wire_rc -signal -layer M2
