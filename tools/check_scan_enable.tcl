# ============================================================================
# check_scan_enable.tcl: scan_en timing from shift to capture
# ============================================================================

set label "     "

proc fail {text} {
  puts "FAIL  scan_enable  $::label $text"
  exit 1
}

foreach name {SCAN_ENABLE_CORNER SCAN_ENABLE_NETLIST SCAN_ENABLE_SPEF SCAN_ENABLE_REPORT PLATFORM_DIR PDK_ROOT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name not set"
  }
}
set design  bedstraw_pde
set corner  $::env(SCAN_ENABLE_CORNER)
set netlist $::env(SCAN_ENABLE_NETLIST)
set spef    $::env(SCAN_ENABLE_SPEF)
set report  $::env(SCAN_ENABLE_REPORT)
set label   [format "%-5s" $corner]

proc ns {seconds} {
  return [format %.3f [sta::time_sta_ui $seconds]]
}

# ----------------------------------------------------------------------------
# Libraries of one corner
# ----------------------------------------------------------------------------

# One corner a session, because with several loaded the fast paths take the
# slow corner's delays. The SRAM has no -40 C view, so its -55 C view stands
# in at the fast corner, as in the flow and the views.
set platform $::env(PLATFORM_DIR)
set sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macro    RM_IHPSG13_1P_256x64_c2_bm_bist
set libraries(slow) [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $sram/lib/${macro}_slow_1p08V_125C.lib]
set libraries(fast) [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $sram/lib/${macro}_fast_1p32V_m55C.lib]
if {![info exists libraries($corner)]} {
  fail "unknown corner (slow or fast)"
}

set inputs [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef $sram/lef/$macro.lef \
  {*}$libraries($corner) $netlist $spef constraints/${design}_shift.sdc]
foreach file $inputs {
  if {![file readable $file]} {
    fail "$file not found"
  }
}

# ----------------------------------------------------------------------------
# Netlist and parasitics
# ----------------------------------------------------------------------------

set start [clock milliseconds]
if {[catch {
  foreach lef [lrange $inputs 0 2] {
    read_lef $lef
  }
  foreach library $libraries($corner) {
    read_liberty $library
  }
  read_verilog $netlist
  link_design $design
  read_spef $spef
} message]} {
  fail "views not read: $message"
}

# Every driver that has a net must be annotated. The tree builder's dummy
# loads drive no net and are the only drivers expected without parasitics.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  fail "annotation report not parsed"
}
set bare {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    fail "annotation report line '$name' names no pin"
  }
  if {[$pin net] ne "NULL"} {
    lappend bare $name
  }
}
if {[llength $bare]} {
  fail "[llength $bare] drivers without parasitics, first [lindex $bare 0]"
}

# ----------------------------------------------------------------------------
# Shift constraints with scan_en free
# ----------------------------------------------------------------------------

# The shift mode's own SDC. With the tree built, its clocks are propagated and
# its port budgets count from each clock's mean arrival at the registers of
# this layout and corner.
set ::clock_tree_built 1
if {[catch {read_sdc constraints/${design}_shift.sdc} message]} {
  fail "shift constraints not read: $message"
}
foreach name {core_port_delay fmt_port_delay core_clock fmt_clock} {
  if {![info exists ::$name]} {
    fail "shift constraints set no $name"
  }
}
foreach name {core_clock fmt_clock} {
  if {[llength [set ::$name]] != 4} {
    fail "no mean clock arrival for $name (propagated clock tree expected)"
  }
}
# scan_en free, test_mode still high
unset_case_analysis [get_ports scan_en]

# Launch budgets, or the one given for a test of the check
set scan_enable [get_ports scan_en]
set launch(clk_core) $::core_clock
set launch(clk_fmt)  $::fmt_clock
set budget(clk_core) $::core_port_delay
set budget(clk_fmt)  $::fmt_port_delay
if {[info exists ::env(SCAN_ENABLE_INPUT_DELAY)] && $::env(SCAN_ENABLE_INPUT_DELAY) ne ""} {
  set budget(clk_core) $::env(SCAN_ENABLE_INPUT_DELAY)
  set budget(clk_fmt)  $::env(SCAN_ENABLE_INPUT_DELAY)
}

# Launch from each clock's edge. The shift SDC launches scan_en from clk_core
# only, so the clk_fmt launch is added here with the same budget.
set_input_delay {*}$launch(clk_core) -max $budget(clk_core) $scan_enable
set_input_delay {*}$launch(clk_fmt)  -max $budget(clk_fmt)  -add_delay $scan_enable
set_input_delay {*}$launch(clk_fmt)  -min 0.0               -add_delay $scan_enable

# ----------------------------------------------------------------------------
# Endpoints
# ----------------------------------------------------------------------------

# Every scan flop and clock gate of the kit has its scan enable or test
# enable on SCE
set macros {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isBlock]} {
      lappend macros [$master getName]
    }
  }
}

set without {}
foreach register [all_registers -cells] {
  if {[get_name [$register cell]] in $macros} continue
  if {[$register find_pin SCE] eq "NULL"} {
    lappend without [get_full_name $register]
  }
}
foreach gate_clock [get_pins -hierarchical */GCLK] {
  if {[[$gate_clock instance] find_pin SCE] eq "NULL"} {
    lappend without [get_full_name [$gate_clock instance]]
  }
}
if {[llength $without]} {
  fail "[llength $without] registers or clock gates without a scan enable, first [lindex $without 0]"
}

set flops [dict create]
foreach register [all_registers -edge_triggered -cells] {
  dict set flops [get_full_name $register] 1
}

set clocks {clk_core clk_fmt}
foreach clock $clocks {
  set endpoints($clock) {}
  set count($clock,flop) 0
  set count($clock,gate) 0
}
foreach pin [get_pins -hierarchical */SCE] {
  set instance [$pin instance]
  set clock_pin [$instance find_pin CLK]
  set name [get_full_name $pin]
  if {$clock_pin eq "NULL"} {
    fail "$name has no CLK pin beside it"
  }
  set found [get_property $clock_pin clocks]
  if {[llength $found] != 1 || [get_name $found] ni $clocks} {
    fail "$name is clocked by '[get_name $found]' instead of one of $clocks"
  }
  set clock [get_name $found]
  lappend endpoints($clock) $pin
  set domain($name) $clock
  set kind [expr {[dict exists $flops [get_full_name $instance]] ? "flop" : "gate"}]
  incr count($clock,$kind)
}

puts "      scan_enable  $label netlist $netlist"
puts "      scan_enable  $label parasitics $spef"
foreach clock $clocks {
  puts "      scan_enable  $label [format %-9s $clock] launch [format %.3f $budget($clock)] ns\
    after [get_full_name [lindex $launch($clock) end]]"
}

set failures 0
foreach clock $clocks {
  set total [llength $endpoints($clock)]
  set text "[format %-9s $clock] $total endpoints ($count($clock,flop) scan enables,\
    $count($clock,gate) clock gate test enables)"
  if {$total == 0} {
    puts "FAIL  endpoints    $label $text"
    incr failures
  } else {
    puts "PASS  endpoints    $label $text"
  }
}

# A change of scan_en is timed only against the edges of the clock of the
# register that it reaches. Its launch from the other clock is cut at these
# endpoints, where the shift SDC would otherwise bound it as a crossing.
foreach {from to} {clk_core clk_fmt clk_fmt clk_core} {
  if {[llength $endpoints($to)]} {
    set_false_path -from [get_clocks $from] -to $endpoints($to)
  }
}

# ----------------------------------------------------------------------------
# Setup and hold
# ----------------------------------------------------------------------------

set all_endpoints [concat $endpoints(clk_core) $endpoints(clk_fmt)]
if {![llength $all_endpoints]} {
  fail "no scan enable found"
}

# Path ends are read to values at once, because the next search frees them
set reported {}
set items    [llength $clocks]
foreach check {setup hold} {
  set delay [expr {$check eq "setup" ? "max" : "min"}]
  set ends [find_timing_paths -from $scan_enable -to $all_endpoints -path_delay $delay \
    -endpoint_path_count 1 -group_path_count [llength $all_endpoints] -unique_paths_to_endpoint]

  set timed [dict create]
  foreach end $ends {
    set name [get_full_name [$end pin]]
    set clock [get_name [$end target_clk]]
    if {![info exists domain($name)] || $domain($name) ne $clock} {
      fail "$check path to $name captured by $clock"
    }
    dict set timed $name [list [$end slack] [$end data_arrival_time] [$end data_required_time]]
  }

  foreach clock $clocks {
    if {![llength $endpoints($clock)]} continue
    incr items
    set missing {}
    set worst ""
    foreach pin $endpoints($clock) {
      set name [get_full_name $pin]
      if {![dict exists $timed $name]} {
        lappend missing $name
        continue
      }
      set values [dict get $timed $name]
      if {$worst eq "" || [lindex $values 0] < [lindex $worst 0]} {
        set worst [list {*}$values $name $pin]
      }
    }
    set prefix "[format %-12s $check] $label [format %-9s $clock]"
    if {[llength $missing]} {
      puts "FAIL  $prefix [llength $missing] endpoints without a timed path from scan_en,\
        first [lindex $missing 0]"
      incr failures
      continue
    }
    lassign $worst slack arrival required name pin
    set text "$prefix slack [ns $slack] ns at $name (arrival [ns $arrival], required [ns $required])"
    if {$slack < 0} {
      puts "FAIL  $text"
      incr failures
    } else {
      puts "PASS  $text"
    }
    lappend reported [list $delay $pin]
  }
}

# Worst path of each check and clock
sta::redirect_file_begin $report
foreach entry $reported {
  lassign $entry delay pin
  report_checks -from $scan_enable -to $pin -path_delay $delay -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3
}
sta::redirect_file_end
puts "      scan_enable  $label worst paths in $report"

set seconds [expr {([clock milliseconds] - $start) / 1000}]
if {$failures > 0} {
  puts "FAIL  scan_enable  $label $failures of $items items failed ($seconds s)"
  exit 1
}
puts "PASS  scan_enable  $label $items of $items items ($seconds s)"
