# ============================================================================
# flow_timing.tcl: slack summary and worst paths of a flow database
# ============================================================================

set database $::env(TIMING_DATABASE)
set sdc      [file rootname $database].sdc
set reports  $::env(TIMING_REPORTS)
file mkdir $reports

# ----------------------------------------------------------------------------
# Design and corners
# ----------------------------------------------------------------------------

# The flow's variable dump has lines that are not valid Tcl, so it is read
# line by line.
set handle [open $::env(TIMING_SETTINGS)]
while {[gets $handle line] >= 0} {
  catch {eval $line}
}
close $handle

define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $database
read_sdc $sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# Before the tree the clocks stay ideal
if {[regexp {^[4-6]_} [file tail $database]]} {
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

proc nanoseconds {value} {
  return [format %.3f $value]
}

set summary [open $reports/summary.txt w]
proc note {line} {
  upvar #0 summary summary
  puts $line
  puts $summary $line
}

foreach corner $::env(CORNERS) {
  note [format "%-6s setup WNS %8s ns  TNS %10s ns  hold WNS %8s ns" $corner \
    [nanoseconds [sta::worst_slack -max -corner $corner]] \
    [nanoseconds [sta::total_negative_slack -max -corner $corner]] \
    [nanoseconds [sta::worst_slack -min -corner $corner]]]
}

# The divider's digit loop cannot be pipelined later, so it is judged alone
set divider_registers {}
foreach register [all_registers -cells] {
  if {[string match u_solver/u_div/* [get_full_name $register]]} {
    lappend divider_registers $register
  }
}
set loop_paths [find_timing_paths -path_delay max -scenes slow \
  -from $divider_registers -to $divider_registers -group_path_count 1]
if {[llength $loop_paths] == 0} {
  note "divider: no register-to-register path found"
} else {
  note "divider: worst setup slack [nanoseconds [get_property [lindex $loop_paths 0] slack]] ns (slow)"
}

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------

# Levels count the cells whose outputs the path passes, so a register's
# clock-to-output and each buffer are one level each.
proc path_levels {path_end} {
  set levels 0
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output" && ![sta::Pin_is_top_level_port $pin]} {
      incr levels
    }
  }
  return $levels
}

proc unit_of {pin_name} {
  set parts [lrange [split $pin_name /] 0 end-1]
  if {[llength $parts] < 2} {
    return top
  }
  if {[lindex $parts 0] eq "u_solver" && [lindex $parts 1] eq "u_div"} {
    return u_solver/u_div
  }
  return [lindex $parts 0]
}

# Violations by unit pair, each with its worst path and deepest logic
set violations [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 \
  -endpoint_path_count 1 -slack_max 0.0]
set pairs [dict create]
foreach path_end $violations {
  set start [get_full_name [get_property $path_end startpoint]]
  set end   [get_full_name [get_property $path_end endpoint]]
  set slack [get_property $path_end slack]
  set levels [path_levels $path_end]
  set pair "[unit_of $start] -> [unit_of $end]"
  if {![dict exists $pairs $pair]} {
    dict set pairs $pair [list $slack 0 $levels $start $end]
  }
  lassign [dict get $pairs $pair] worst count deepest first last
  if {$slack < $worst} {
    set worst $slack
    set first $start
    set last  $end
  }
  dict set pairs $pair [list $worst [expr {$count + 1}] [expr {max($deepest, $levels)}] $first $last]
}

note ""
note "[llength $violations] endpoints with negative setup slack (slow)"
note [format "%-8s %-9s %-6s %-34s %s" worst endpoints levels units "worst path"]
set rows {}
dict for {pair record} $pairs {
  lappend rows [concat [list $pair] $record]
}
foreach row [lsort -real -index 1 $rows] {
  lassign $row pair worst count deepest first last
  note [format "%-8s %-9d %-6d %-34s %s to %s" [nanoseconds $worst] $count $deepest $pair $first $last]
}
close $summary

report_checks -path_delay max -corner slow -group_path_count 10 -fields {fanout cap slew} \
  -digits 3 > $reports/setup_slow.rpt
report_checks -path_delay max -corner slow -from $divider_registers -to $divider_registers \
  -fields {fanout cap slew} -digits 3 > $reports/divider_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 3 > $reports/hold_fast.rpt
