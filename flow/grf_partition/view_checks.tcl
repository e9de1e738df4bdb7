# Input check arcs of a timing view, with on-chip variation
#
# write_timing_model times each input's setup and hold check without the
# SDC's timing derates: in run p25's slow view, wb_data[105] held 248.8 ps,
# which is the partition's clock latency and data delay taken at 1.00, where
# 5% OCV gives 272.1 ps. The top, which times the partition by its view,
# then met hold by 8.8 ps on paths that flat timing missed by 14.3 ps.
#
# This session loads the same database, parasitics and libraries as the
# view's own session, times every input to the registers it reaches with an
# input delay of 0 on the clock edge, no uncertainty and no source latency,
# and takes for each input, transition and check the worst margin over its
# endpoints, as write_timing_model does:
#   hold  = capture clock latency + hold time - data delay  = -(worst hold slack)
#   setup = data delay + setup time - capture clock latency = period - (worst setup slack)
# It first does so without derates and stops unless every check arc of the
# view is matched within 0.5 ps, which shows that the margins are the view's
# own; it then applies the SDC's derates and writes the view again with the
# derated margins. The delay arcs (clock to output, input to output) are cell
# delays, which the top derates itself, and are left as they are.

set corner $::env(VIEW_CORNER)
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
set stage place
if {[info exists ::env(VIEW_STAGE)]} {
  set stage $::env(VIEW_STAGE)
}
set view [file join $::env(RESULTS_DIR) grf_partition_$corner.lib]
set period 1000.0
set constraints [file join $::env(PROJECT_ROOT) constraints grf_partition.sdc]

proc view_clock {} {
  global period
  create_clock -name clk -period $period [get_ports clk]
}
if {$stage eq "final"} {
  read_db [file join $::env(RESULTS_DIR) 6_final.odb]
  view_clock
  set_propagated_clock [all_clocks]
  read_spef [file join $::env(RESULTS_DIR) 6_final.spef]
} elseif {$stage eq "cts"} {
  read_db [file join $::env(RESULTS_DIR) 4_cts.odb]
  view_clock
  set_propagated_clock [all_clocks]
  source $::env(LAYER_PARASITICS_FILE)
  estimate_parasitics -placement
} else {
  read_db [file join $::env(RESULTS_DIR) 3_place.odb]
  view_clock
  source $::env(LAYER_PARASITICS_FILE)
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]
set_load 5 [all_outputs]
set inputs [lsearch -all -inline -not -exact [get_ports -filter "direction == input"] [get_ports clk]]
# A trial may time some inputs alone (VIEW_CHECK_PORTS, a pattern); it
# compares their arcs and rewrites nothing.
set trial [expr {[info exists ::env(VIEW_CHECK_PORTS)] && $::env(VIEW_CHECK_PORTS) ne ""}]
if {$trial} {
  set inputs [get_ports $::env(VIEW_CHECK_PORTS)]
}
set input_names [lmap port $inputs {get_full_name $port}]
set_input_delay 0 -clock clk $inputs

# the SDC's derate lines, read as written; its loads are the 5 fF above
set derates {}
set file [open $constraints]
foreach line [split [read $file] \n] {
  if {[regexp {^\s*set_timing_derate\s} $line]} {
    lappend derates [string trim $line]
  }
}
close $file
if {[llength $derates] < 2} {
  utl::error FLW 961 "$constraints: [llength $derates] set_timing_derate lines, expected the global pair and the banks'"
}

# worst margin of each input, transition and check, in ps
proc input_margins {} {
  global inputs period
  set margins {}
  foreach port $inputs {
    set name [get_full_name $port]
    foreach rf {rise fall} {
      foreach end [find_timing_paths -${rf}_from $port -path_delay min_max \
                     -group_path_count 100000 -endpoint_path_count 1] {
        if {[$end is_output_delay] || [$end is_unconstrained]} {
          continue
        }
        set slack [sta::time_sta_ui [$end slack]]
        if {[$end min_max] eq "min"} {
          set check hold
          set margin [expr {-$slack}]
        } else {
          set check setup
          set margin [expr {$period - $slack}]
        }
        if {![dict exists $margins $name $check $rf] || $margin > [dict get $margins $name $check $rf]} {
          dict set margins $name $check $rf $margin
        }
      }
    }
  }
  return $margins
}

# the view's check arcs: pin, check, transition, value
proc view_arcs {text} {
  set arcs {}
  set pin ""
  set check ""
  foreach line [split $text \n] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set check ""
    } elseif {[regexp {timing_type : (hold|setup)_rising;} $line -> check]} {
    } elseif {$check ne "" && [regexp {^\s*(rise|fall)_constraint} $line -> rf]} {
      set current $rf
    } elseif {$check ne "" && [regexp {^\s*values\("([-0-9.eE+]+)"\);} $line -> value]} {
      if {$pin in $::input_names} {
        dict set arcs $pin $check $current $value
      }
    }
  }
  return $arcs
}

set file [open $view]
set text [read $file]
close $file
set arcs [view_arcs $text]
set arc_count 0
dict for {pin checks} $arcs {
  dict for {check rfs} $checks {
    incr arc_count [dict size $rfs]
  }
}
if {!$arc_count} {
  utl::error FLW 962 "$view: no setup or hold arc read"
}

# without derates, the margins must be the view's
unset_timing_derate
set plain [input_margins]
set matched 0
set missed {}
dict for {pin checks} $arcs {
  dict for {check rfs} $checks {
    dict for {rf value} $rfs {
      if {![dict exists $plain $pin $check $rf]} {
        lappend missed "$pin $check $rf: no path"
        continue
      }
      set mine [dict get $plain $pin $check $rf]
      if {abs($mine - $value) > 0.5} {
        lappend missed [format "%s %s %s: %.2f ps here, %.2f in the view" $pin $check $rf $mine $value]
      } else {
        incr matched
      }
    }
  }
}
if {[llength $missed]} {
  utl::error FLW 963 "[llength $missed] of $arc_count check arcs not matched without derates, such as [lrange $missed 0 2]"
}
utl::info FLW 964 "$matched of $arc_count check arcs matched without derates"
if {$trial} {
  utl::info FLW 966 "trial on [llength $inputs] inputs: the view is left as it is"
  return
}

# with the SDC's derates
foreach line $derates {
  eval $line
}
set derated [input_margins]
set changes {}
set out {}
set pin ""
set check ""
foreach line [split $text \n] {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set check ""
  } elseif {[regexp {timing_type : (hold|setup)_rising;} $line -> check]} {
  } elseif {$check ne "" && [regexp {^\s*(rise|fall)_constraint} $line -> rf]} {
    set current $rf
  } elseif {$check ne "" && [regexp {^(\s*values\(")([-0-9.eE+]+)("\);.*)$} $line -> head value tail]} {
    set new [dict get $derated $pin $check $current]
    lappend changes [expr {$new - $value}]
    set line [format "%s%.5f%s" $head $new $tail]
  }
  lappend out $line
}
set file [open $view w]
puts -nonewline $file [join $out \n]
close $file
set changes [lsort -real $changes]
utl::info FLW 965 [format "%d check arcs written with derates, change %.1f to %.1f ps, median %.1f ps" \
  [llength $changes] [lindex $changes 0] [lindex $changes end] [lindex $changes [expr {[llength $changes] / 2}]]]
