set db [ord::get_db]
set block [ord::get_db_block]
set stage_start [clock seconds]

proc step_done {step} {
  utl::info FLW 560 "$step done after [expr {[clock seconds] - $::stage_start}] s"
}

source [file join $::env(PROJECT_ROOT) flow route_procs.tcl]

proc report_corner_slack {stage} {
  foreach corner $::env(CORNERS) {
    utl::info FLW 561 "$stage, $corner: setup WNS [format %.1f [sta::worst_slack -max -corner $corner]] ps,\
 TNS [format %.1f [sta::total_negative_slack -max -corner $corner]] ps,\
 hold WNS [format %.1f [sta::worst_slack -min -corner $corner]] ps"
  }
  report_repair_state $stage
}

if {![string match *_raised.rules $::env(RCX_RULES)] || ![env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
  utl::error FLW 571 "the stage needs the raised extraction rules and layer values, which eco/eco.mk passes"
}

# banned cells
set banned [dict create]
set file [open $::env(KIT_BANNED_LIST)]
foreach line [split [read $file] \n] {
  if {[string trim $line] ne "" && ![string match #* $line]} {
    dict set banned [lindex $line 0] [lindex $line 1]
  }
}
close $file
set_dont_use [dict keys $banned]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

# frozen design on the raised capacitance
# The layer values and the extraction rules are the raised ones
# (LAYER_PARASITICS_FILE and RCX_RULES on the flow's command line), so the
# placement estimate and both extractions below see the correlation release.
# A trial that stops after the swap (KIT_ECO_LAST_STEP=swap) may start from a
# placed database, which has no routes to extract.
set trial [env_var_equals KIT_ECO_LAST_STEP swap]
if {!$trial} {
  estimate_parasitics -placement
  extract_routed $::env(RESULTS_DIR)/$::env(KIT_FROZEN_DB) $::env(OBJECTS_DIR)/6_kit_frozen.spef
  report_corner_slack "frozen"
  step_done "frozen timing"
}

# state of the frozen design
set before [net_signatures $block]
set masters [placed_masters $block]

# allowed cells by family
set drives [dict create]
foreach library [$db getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^([A-Z]+\d*)x(\d*)(?:p(\d+))?_ASAP7_75t_(L|R|SL)$} [$master getName] -> family whole fraction flavour]
        && ![dict exists $banned [$master getName]]} {
      set drive [expr "[expr {$whole eq "" ? 0 : $whole}].[expr {$fraction eq "" ? 0 : $fraction}]"]
      dict lappend drives "$family $flavour" [list $drive [$master getName]]
    }
  }
}

proc smallest_drive {family flavour} {
  if {![dict exists $::drives "$family $flavour"]} {
    return ""
  }
  foreach entry [lsort -real -index 0 [dict get $::drives "$family $flavour"]] {
    lassign $entry drive name
    if {$drive >= 1.0} {
      return $name
    }
  }
  return ""
}

proc input_pins {cell} {
  set names {}
  foreach pin [get_lib_pins $cell/*] {
    if {[get_property $pin direction] eq "input"} {
      lappend names [get_property $pin name]
    }
  }
  return [lsort -unique $names]
}

# Checks that the twin's Y is the complement of the banned cell's Y, with
# inputs paired in name order, over every input value.
proc complement_of {banned_cell twin_cell} {
  set pins [input_pins $banned_cell]
  set twin_pins [input_pins $twin_cell]
  if {[llength $pins] != [llength $twin_pins]} {
    return 0
  }
  set banned_function [regsub -all {[A-Z][A-Z0-9]*} [[lindex [get_lib_pins $banned_cell/Y] 0] function] {$value(&)}]
  set twin_function [[lindex [get_lib_pins $twin_cell/Y] 0] function]
  foreach pin $pins twin_pin $twin_pins {
    set twin_function [regsub -all "\\m$twin_pin\\M" $twin_function "\$value($pin)"]
  }
  set banned_function [string map {* && + ||} $banned_function]
  set twin_function [string map {* && + ||} $twin_function]
  for {set index 0} {$index < (1 << [llength $pins])} {incr index} {
    set bit 0
    foreach pin $pins {
      set value($pin) [expr {($index >> $bit) & 1}]
      incr bit
    }
    if {[expr $banned_function] == [expr $twin_function]} {
      return 0
    }
  }
  return 1
}

# replacements
# An AOI or OAI cell takes the smallest drive of x1 or more in its own family
# and flavour. Most families end below x1, so those take the AO or OA cell of
# the same shape, proved the complement over all inputs, with an inverter on
# its output. A scan flop takes its LVT twin.
set replacements [dict create]
foreach name [lsort -unique [dict values $masters]] {
  if {![dict exists $banned $name]} {
    continue
  }
  regexp {^([A-Z]+\d*)x.*_ASAP7_75t_(L|R|SL)$} $name -> family flavour
  if {[dict get $banned $name] eq "scan"} {
    set twin [regsub {_SL$} $name _L]
    if {[$db findMaster $twin] eq "NULL"} {
      utl::error FLW 562 "$name has no LVT twin"
    }
    dict set replacements $name [list $twin ""]
    continue
  }
  set twin [smallest_drive $family $flavour]
  if {$twin ne ""} {
    dict set replacements $name [list $twin ""]
    continue
  }
  set twin [smallest_drive [regsub {^(AO|OA)I} $family {\1}] $flavour]
  set inverter [smallest_drive INV $flavour]
  if {$twin eq "" || $inverter eq "" || ![complement_of $name $twin]} {
    utl::error FLW 563 "$name has no allowed cell of the same function"
  }
  dict set replacements $name [list $twin $inverter]
}
dict for {name replacement} $replacements {
  lassign $replacement twin inverter
  if {$inverter eq ""} {
    utl::info FLW 564 "$name is replaced by $twin"
  } else {
    utl::info FLW 564 "$name is replaced by $twin and $inverter"
  }
}

# incremental global route
# It starts ahead of the swap, so that the swapped cells' nets are routed
# again too. The kept wires count as used tracks, so the platform's reserve
# is taken off, as in the frozen design's own repair.
remove_fillers
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0
global_route -start_incremental

# swap
# A twin with the same pins takes the instance's place. Any other
# replacement is a new instance of the same name, wired by pin name order,
# whose output drives a new inverter onto the old net.
set swapped [dict create]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![dict exists $replacements $name]} {
    continue
  }
  lassign [dict get $replacements $name] twin inverter
  dict incr swapped "$name -> [string trim "$twin $inverter"]"
  if {$inverter eq ""} {
    if {![$inst swapMaster [$db findMaster $twin]]} {
      utl::error FLW 565 "[$inst getName] could not take $twin"
    }
    continue
  }

  set inst_name [$inst getName]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set connections {}
  foreach pin [input_pins $name] {
    lappend connections [[$inst findITerm $pin] getNet]
  }
  set output [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst

  set replacement [odb::dbInst_create $block [$db findMaster $twin] $inst_name]
  foreach pin [input_pins $twin] net $connections {
    if {$net ne "NULL"} {
      [$replacement findITerm $pin] connect $net
    }
  }
  set inner [odb::dbNet_create $block ${inst_name}_kit]
  [$replacement findITerm Y] connect $inner
  set inverter_inst [odb::dbInst_create $block [$db findMaster $inverter] ${inst_name}_kit_inverter]
  [$inverter_inst findITerm A] connect $inner
  [$inverter_inst findITerm Y] connect $output
  foreach placed [list $replacement $inverter_inst] {
    $placed setOrient $orient
    $placed setLocation {*}$location
    $placed setPlacementStatus PLACED
  }
}
set total 0
dict for {pair count} $swapped {
  utl::info FLW 566 "swapped $pair: $count"
  incr total $count
}
utl::info FLW 567 "$total instances swapped"
write_db $::env(OBJECTS_DIR)/6_kit_1_swapped.odb
step_done "swap"
if {$trial} {
  utl::info FLW 572 "the trial stops after the swap"
  exit
}

# parasitics again
# The odb edits since the estimate leave nets without parasitics, and the
# resizer then stops (EST-0104), so the estimate is made again and the frozen
# routes' SPEF read over it. Only the nets of replaced cells keep the estimate.
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(OBJECTS_DIR)/6_kit_frozen.spef
}

# repair on the raised capacitance, with the frozen design's margins
# Slew and capacitance take the routed repair's 10% rather than placement's
# 20%. With 20% on the partition of run p10, 494 buffers were added, a new
# net of one was routed 620 um round the macro field, and setup fell from
# -90.9 to -731.6 ps.
set swapped_masters {}
foreach inst [$block getInsts] {
  dict set swapped_masters [$inst getName] [[$inst getMaster] getName]
}
repair_design -slew_margin 10 -cap_margin 10 -verbose
repair_timing_on_routes -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose
repair_timing_on_routes -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $swapped_masters $name]} {
    incr added
  } elseif {[dict get $swapped_masters $name] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
set removed 0
foreach name [dict keys $swapped_masters] {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
utl::info FLW 568 "repair: $added cells added, $resized resized, $removed removed"

# legalize changed cells only
legalize_changed $block $masters
write_db $::env(OBJECTS_DIR)/6_kit_2_repaired.odb
step_done "repair and legalization"

# reroute touched nets
set rerouted [destroy_changed_wires $block $before]
incr rerouted [release_scan_enable_nets $block]
utl::info FLW 569 "$rerouted nets lose their wires and are routed again"
global_route -end_incremental -allow_congestion -resistance_aware -verbose
step_done "global route"

set drc_report $::env(REPORTS_DIR)/6_kit_drc.rpt
if {[route_eco $drc_report $::env(RESULTS_DIR)/6_1_fill.odb 5]} {
  utl::error FLW 570 "detailed routing left violations, listed in $drc_report"
}
step_done "detailed route"

# timing on the new routes
extract_routed $::env(RESULTS_DIR)/6_1_fill.odb $::env(OBJECTS_DIR)/6_kit_repaired.spef
report_corner_slack "kit"
step_done "extraction"
