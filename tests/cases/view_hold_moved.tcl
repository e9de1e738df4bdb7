# Moves one input's falling hold arc in a timing view by a number of ps:
#   tclsh view_hold_moved.tcl VIEW PIN PS
lassign $argv view pin shift
set file [open $view]
set lines [split [read $file] \n]
close $file
set inside 0
set hold 0
set fall 0
set moved 0
set out {}
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
    set inside [expr {$name eq $pin}]
    set hold 0
  } elseif {$inside && [regexp {timing_type : (\w+);} $line -> type]} {
    set hold [expr {$type eq "hold_rising"}]
  } elseif {$inside && $hold && [regexp {^\s*fall_constraint} $line]} {
    set fall 1
  } elseif {$fall && [regexp {^(\s*values\(")([-0-9.eE+]+)("\);.*)$} $line -> head value tail]} {
    set line [format "%s%.5f%s" $head [expr {$value + $shift}] $tail]
    puts "moved $pin hold fall from $value to [expr {$value + $shift}] ps"
    set fall 0
    incr moved
  }
  lappend out $line
}
if {$moved != 1} {
  puts stderr "$view: $moved hold fall arcs of $pin found, expected 1"
  exit 1
}
set file [open $view w]
puts -nonewline $file [join $out \n]
close $file
