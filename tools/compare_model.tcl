# ============================================================================
# compare_model.tcl: port timing of the block or its model
# ============================================================================

set design  bedstraw_pde
set step    $::env(COMPARE_STEP)
set corner  $::env(COMPARE_CORNER)
set sdc     $::env(COMPARE_SDC)
set figures $::env(COMPARE_FIGURES)

# ----------------------------------------------------------------------------
# Corner libraries
# ----------------------------------------------------------------------------

# The same lists as the views' own sessions, one corner alone
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist
set libraries(slow) [list $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib ${sram}_slow_1p08V_125C.lib]
set libraries(typ)  [list $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib  ${sram}_typ_1p20V_25C.lib]
set libraries(fast) [list $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib ${sram}_fast_1p32V_m55C.lib]

if {![info exists libraries($corner)]} {
  puts "ERROR compare_model: unknown corner $corner"
  exit 1
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

switch $step {
  flat {
    foreach library $libraries($corner) {
      read_liberty $library
    }
    read_db $::env(COMPARE_DATABASE)
    read_spef $::env(COMPARE_SPEF)
    set supplies {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} {
        lappend supplies [$bterm getName]
      }
    }
  }
  model {
    # OpenROAD links a netlist only against LEF masters, so the technology
    # and the views' abstract come first
    read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
    read_lef $::env(COMPARE_ABSTRACT)
    read_liberty $::env(COMPARE_MODEL)
    read_verilog $::env(COMPARE_WRAPPER)
    link_design ${design}_top
    set supplies $::env(COMPARE_SUPPLIES)
  }
  default {
    puts "ERROR compare_model: unknown step $step"
    exit 1
  }
}

read_sdc $sdc

# ----------------------------------------------------------------------------
# Port figures
# ----------------------------------------------------------------------------

set output [open $figures w]
puts $output "# $step $corner [file tail $sdc]"
foreach supply $supplies {
  puts $output "supply $supply"
}

set clock_ports {}
foreach clock [all_clocks] {
  puts $output "clock [get_name $clock]"
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

set ports {}
foreach port [get_ports *] {
  lappend ports [get_full_name $port]
}

# Worst slack of each check from an input, by capture clock, and the latest
# and earliest arrival at each output, by launch clock. Up to four ends per
# endpoint are kept, because a model pin carries one check for each clock.
proc clock_name {clock} {
  if {$clock eq "NULL"} {
    return unclocked
  }
  return [get_name $clock]
}

proc worst_ends {ends} {
  set worst [dict create]
  foreach end $ends {
    set clock [clock_name [get_property $end endpoint_clock]]
    set key   [list [$end min_max] $clock]
    set slack [expr {[$end slack] * 1e9}]
    if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
      dict set worst $key $slack
    }
  }
  return $worst
}

foreach port [lsort $ports] {
  if {$port in $supplies} continue
  set direction [get_property [get_ports $port] direction]
  puts $output "port $port $direction"
  if {$port in $clock_ports} continue

  if {$direction eq "input"} {
    set ends [find_timing_paths -from [get_ports $port] -path_delay min_max \
                -group_path_count 1000 -endpoint_path_count 4]
    dict for {key slack} [worst_ends $ends] {
      lassign $key min_max clock
      set check [expr {$min_max eq "max" ? "setup" : "hold"}]
      puts $output [format "input %s %s %s %.6f" $port $check $clock $slack]
    }
  } elseif {$direction eq "output"} {
    set ends [find_timing_paths -to [get_ports $port] -path_delay min_max \
                -group_path_count 1000 -endpoint_path_count 4]
    foreach end $ends {
      set clock [clock_name [get_property $end startpoint_clock]]
      set arrival [expr {[$end data_arrival_time] * 1e9}]
      puts $output [format "output %s %s %s %.6f" $port [$end min_max] $clock $arrival]
    }
  }
}

# ----------------------------------------------------------------------------
# Clock insertion
# ----------------------------------------------------------------------------

# The model carries the insertion as its clock tree path arcs, which the
# timer adds only when asked to include internal latency.
with_output_to_variable latency {
  report_clock_latency -include_internal_latency -digits 6
}
puts $output "latency begin"
puts -nonewline $output $latency
puts $output "latency end"

puts $output "end"
close $output
