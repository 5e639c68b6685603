# ============================================================================
# clock_report.tcl: clock arrivals by unit, SRAM and port register
# ============================================================================

set database $::env(CLOCK_DATABASE)
set corner   [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : "slow"}]
set output   [expr {[info exists ::env(CLOCK_REPORT)] ? $::env(CLOCK_REPORT) : ""}]
set sdc      [expr {[info exists ::env(CLOCK_SDC)] ? $::env(CLOCK_SDC) : "[file rootname $database].sdc"}]

foreach required [list $database $sdc] {
  if {![file exists $required]} {
    puts "ERROR clock_report: $required not found"
    exit 1
  }
}

# ----------------------------------------------------------------------------
# Design at one corner
# ----------------------------------------------------------------------------

# One corner a session, so that early and late arrivals never mix corners
set libraries(slow) [list $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib]
set libraries(fast) [list $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib]
set libraries(typ)  [list $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib]
foreach library $libraries($corner) {
  read_liberty $library
}
read_db $database
set ::clock_tree_built 1
read_sdc $sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block [ord::get_db_block]
set lines {}
proc note {line} {
  lappend ::lines $line
  puts $line
}
proc ns {value} {
  return [format %.3f $value]
}

# Arrival midway between the early and the late path, as the port budgets use
proc arrival {pin} {
  set late  [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  return [expr {($late + $early) / 2.0}]
}

proc unit_of {name} {
  set top [lindex [split $name /] 0]
  if {[string match {broadcast*} $top] || [string match {gather*} $top]} {
    return transport
  }
  if {[string match {u_solver} $top] && [string match {u_solver/u_div/*} $name]} {
    return u_solver/u_div
  }
  if {[string first / $name] < 0} {
    return top
  }
  return $top
}

proc summary {values} {
  set count [llength $values]
  if {$count == 0} {
    return [list 0 0 0 0]
  }
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  return [list $count [tcl::mathfunc::min {*}$values] [expr {$total / $count}] [tcl::mathfunc::max {*}$values]]
}

note "clock report  $database  corner $corner"

# ----------------------------------------------------------------------------
# Register arrivals by clock and unit
# ----------------------------------------------------------------------------

# Clock gates and SRAMs are reported apart from the flops
set arrivals [dict create]
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  foreach pin [all_registers -clock $clock_name -clock_pins] {
    set inst [$pin instance]
    set cell [get_property $inst ref_name]
    if {$cell eq "sg13g2_slgcp_1" || [string match RM_IHPSG13* $cell]} {
      continue
    }
    dict set arrivals $clock_name [get_full_name $pin] [arrival $pin]
  }
}
if {[dict size $arrivals] == 0} {
  puts "ERROR clock_report: no register clock pins found"
  exit 1
}

set means [dict create]
note ""
note [format "%-10s %-16s %6s %8s %8s %8s" clock unit flops min mean max]
dict for {clock_name pins} $arrivals {
  lassign [summary [dict values $pins]] count least mean most
  dict set means $clock_name $mean
  note [format "%-10s %-16s %6d %8s %8s %8s" $clock_name all $count [ns $least] [ns $mean] [ns $most]]
  set by_unit [dict create]
  dict for {pin value} $pins {
    dict lappend by_unit [unit_of $pin] $value
  }
  foreach unit [lsort [dict keys $by_unit]] {
    lassign [summary [dict get $by_unit $unit]] count least mean most
    note [format "%-10s %-16s %6d %8s %8s %8s" "" $unit $count [ns $least] [ns $mean] [ns $most]]
  }
}

dict for {clock_name pins} $arrivals {
  set ordered [lsort -real -stride 2 -index 1 $pins]
  note "$clock_name earliest [lindex $ordered 0] [ns [lindex $ordered 1]], latest [lindex $ordered end-1] [ns [lindex $ordered end]]"
}

# ----------------------------------------------------------------------------
# SRAM clock pins against their capture and launch flops
# ----------------------------------------------------------------------------

note ""
note [format "%-32s %8s %8s %8s %8s %8s" sram clock capture "max off" launch "max off"]
foreach inst [lsort [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13*"]] {
  set name [get_full_name $inst]
  set clock_pin [get_pins $name/A_CLK]
  set sram_arrival [arrival $clock_pin]

  set capture {}
  foreach pin [get_fanout -from [get_pins $name/A_DOUT*] -endpoints_only -flat] {
    set register [get_full_name [$pin instance]]
    if {[llength [get_pins -quiet $register/CLK]] == 1} {
      lappend capture [expr {[arrival [get_pins $register/CLK]] - $sram_arrival}]
    }
  }
  set launch {}
  set inputs [get_pins -quiet [list $name/A_ADDR* $name/A_DIN* $name/A_MEN $name/A_WEN $name/A_REN $name/A_BM*]]
  foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
    if {[string match */CLK [get_full_name $pin]]} {
      lappend launch [expr {[arrival $pin] - $sram_arrival}]
    }
  }
  lassign [summary $capture] capture_count capture_least capture_mean capture_most
  lassign [summary $launch] launch_count launch_least launch_mean launch_most
  note [format "%-32s %8s %8s %8s %8s %8s" $name [ns $sram_arrival] \
    [ns $capture_mean] [ns [expr {max(abs($capture_least), abs($capture_most))}]] \
    [ns $launch_mean] [ns [expr {max(abs($launch_least), abs($launch_most))}]]]
}
note "capture and launch are flop arrival minus the SRAM clock arrival"

# ----------------------------------------------------------------------------
# Port registers against the mean arrival
# ----------------------------------------------------------------------------

# Clocks, resets and the static test controls carry no budget of their own
set skipped {clk_core clk_fmt rst_core_n rst_fmt_n scan_en test_mode}
set port_registers [dict create]
foreach port [all_inputs] {
  set port_name [get_name $port]
  if {$port_name in $skipped} {
    continue
  }
  set group [expr {[string match scan* $port_name] ? "scan" : "link"}]
  foreach pin [get_fanout -from $port -endpoints_only -flat] {
    set register [get_full_name [$pin instance]]
    if {[llength [get_pins -quiet $register/CLK]] == 1} {
      dict set port_registers $group $register/CLK $port_name
    }
  }
}
foreach port [all_outputs] {
  set port_name [get_name $port]
  set group [expr {[string match scan* $port_name] ? "scan" : "link"}]
  foreach pin [get_fanin -to $port -startpoints_only -flat] {
    if {[string match */CLK [get_full_name $pin]]} {
      dict set port_registers $group [get_full_name $pin] $port_name
    }
  }
}

note ""
note [format "%-10s %-5s %6s %8s %8s %8s %8s  %s" clock ports flops "min off" "max off" ">2%" ">300ps" "worst register"]
foreach group {link scan} {
  if {![dict exists $port_registers $group]} {
    continue
  }
  dict for {clock_name pins} $arrivals {
    set mean   [dict get $means $clock_name]
    set period [get_property [get_clocks $clock_name] period]
    set offsets {}
    set worst_pin ""
    set worst 0.0
    set over_fraction 0
    set over_fixed 0
    dict for {pin port_name} [dict get $port_registers $group] {
      if {![dict exists $pins $pin]} {
        continue
      }
      set offset [expr {[dict get $pins $pin] - $mean}]
      lappend offsets $offset
      if {abs($offset) > abs($worst)} {
        set worst $offset
        set worst_pin "$pin ($port_name)"
      }
      if {abs($offset) > 0.02 * $period} {
        incr over_fraction
      }
      if {abs($offset) > 0.3} {
        incr over_fixed
      }
    }
    if {[llength $offsets] == 0} {
      continue
    }
    lassign [summary $offsets] count least mean_offset most
    note [format "%-10s %-5s %6d %8s %8s %8d %8d  %s" $clock_name $group $count [ns $least] [ns $most] \
      $over_fraction $over_fixed $worst_pin]
  }
}

# ----------------------------------------------------------------------------
# Tree structure
# ----------------------------------------------------------------------------

# Levels count every cell from the clock port to a flop, clock gates included
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc levels_of {net} {
  if {[info exists ::levels([$net getName])]} {
    return $::levels([$net getName])
  }
  set depth 0
  set driver [driver_of $net]
  if {$driver ne ""} {
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input ne "NULL" && [$input getNet] ne "NULL"} {
      set depth [expr {[levels_of [$input getNet]] + 1}]
    }
  }
  set ::levels([$net getName]) $depth
  return $depth
}

set clock_buffers 0
set widest 0
set widest_net ""
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set sinks [expr {[llength [$net getITerms]] - ([driver_of $net] ne "" ? 1 : 0)}]
  if {$sinks > $widest} {
    set widest $sinks
    set widest_net [$net getName]
  }
  set driver [driver_of $net]
  if {$driver ne "" && [string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} {
    incr clock_buffers
  }
}

note ""
dict for {clock_name pins} $arrivals {
  set depths {}
  foreach pin [dict keys $pins] {
    set iterm [sta::sta_to_db_pin [get_pins $pin]]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend depths [levels_of [$iterm getNet]]
    }
  }
  note "$clock_name cell levels to a flop: [tcl::mathfunc::min {*}$depths] to [tcl::mathfunc::max {*}$depths]"
}

set hold_buffers 0
foreach inst [$block getInsts] {
  if {[regexp {(^|/)hold[0-9]+$} [$inst getName]]} {
    incr hold_buffers
  }
}

set slowest 0.0
set slowest_pin ""
set over_limit 0
dict for {clock_name pins} $arrivals {
  foreach pin [dict keys $pins] {
    set slew [get_property [get_pins $pin] slew_max]
    if {$slew > 0.15} {
      incr over_limit
    }
    if {$slew > $slowest} {
      set slowest $slew
      set slowest_pin $pin
    }
  }
}

note "clock buffers $clock_buffers, widest clock net $widest_net with $widest sinks"
note "hold buffers $hold_buffers"
note "largest flop clock slew [ns $slowest] ns at $slowest_pin, $over_limit flops above 0.150 ns"

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

# Each gate's enable slack at its GATE pin, its own clock arrival, and the
# spread of the flops below it against the clock's mean
set gated [dict create]
dict for {clock_name pins} $arrivals {
  dict for {pin value} $pins {
    set net [[sta::sta_to_db_pin [get_pins $pin]] getNet]
    while {$net ne "NULL"} {
      set driver [driver_of $net]
      if {$driver eq ""} {
        break
      }
      set inst [$driver getInst]
      if {[$inst findITerm GATE] ne "NULL"} {
        dict lappend gated [$inst getName] $value
        break
      }
      set input [$inst findITerm A]
      if {$input eq "NULL"} {
        break
      }
      set net [$input getNet]
    }
  }
}

note ""
note [format "%-40s %5s %8s %8s %8s %8s %8s" gate flops enable clock "min off" "max off" spread]
set gate_count 0
set worst_enable ""
foreach gate [lsort [dict keys $gated]] {
  set values [dict get $gated $gate]
  lassign [summary $values] count least mean most
  set clock_pin [get_pins $gate/CLK]
  set clock_name [get_name [lindex [get_property $clock_pin clocks] 0]]
  set offset_mean [dict get $means $clock_name]
  set enable [get_property [get_pins $gate/GATE] slack_max]
  if {$worst_enable eq "" || $enable < $worst_enable} {
    set worst_enable $enable
  }
  incr gate_count
  note [format "%-40s %5d %8s %8s %8s %8s %8s" $gate $count [ns $enable] [ns [arrival $clock_pin]] \
    [ns [expr {$least - $offset_mean}]] [ns [expr {$most - $offset_mean}]] [ns [expr {$most - $least}]]]
}
if {$gate_count == 0} {
  puts "ERROR clock_report: no clock gate drives a register"
  exit 1
}
note "$gate_count gates, worst enable slack [ns $worst_enable] ns; off is flop arrival minus the clock's mean"

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

note ""
note "setup WNS [ns [sta::worst_slack -max]] ns  TNS [ns [sta::total_negative_slack -max]] ns  hold WNS [ns [sta::worst_slack -min]] ns"

if {$output ne ""} {
  file mkdir [file dirname $output]
  set handle [open $output w]
  puts $handle [join $lines \n]
  close $handle
}
