# ============================================================================
# power_breakdown.tcl: workload power by instance, clock network and register
# ============================================================================

set database $::env(POWER_DATABASE)
set spef     $::env(POWER_SPEF)
set activity $::env(POWER_ACTIVITY)
set sdc      $::env(POWER_SDC)
set reports  $::env(POWER_REPORTS)

foreach required [list $database $spef $activity $sdc] {
  if {![file exists $required]} {
    puts "ERROR power_breakdown: $required not found"
    exit 1
  }
}
file mkdir $reports

# ----------------------------------------------------------------------------
# Design at the typical corner
# ----------------------------------------------------------------------------

read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib
read_db $database

sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

# Port driver and load of the specification's port rows. The clocks are
# read only after the instances are powered, so that clock pins keep the
# workload's activity instead of the one that the timer derives from a clock.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# The sign-off's activity file fills an array in the namespace ::so
namespace eval ::so {}
source $activity

# Names without the escapes that the database and the timer put in
proc plain {object} {
  return [string map {\\ {}} [get_full_name $object]]
}

proc db_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc pin_of {name port} {
  return [[dict get $::leaves $name] find_pin $port]
}

proc density {pin} {
  return [lindex [get_property $pin activity] 0]
}

proc duty {pin} {
  return [lindex [get_property $pin activity] 1]
}

# ----------------------------------------------------------------------------
# Instance power on the workload's activity
# ----------------------------------------------------------------------------

report_power -digits 6 > $reports/groups_workload.rpt

set pins 0
set unannotated 0
set leaves [dict create]
set power [dict create]
set left [open $reports/unannotated.txt w]
foreach inst [sta::network_leaf_instances] {
  set name [plain $inst]
  dict set leaves $name $inst
  if {[$inst liberty_cell] eq "NULL"} {
    continue
  }
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
      continue
    }
    incr pins
    lassign [get_property $pin activity] pin_density pin_duty origin
    if {$origin ne "user"} {
      incr unannotated
      puts $left "[plain $pin]\t$origin\t$pin_density\t$pin_duty"
    }
  }
  dict set power $name [sta::instance_power $inst [sta::cmd_scene]]
}
close $left

# ----------------------------------------------------------------------------
# Register clock paths and enables
# ----------------------------------------------------------------------------

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_buffer {master} {
  return [regexp {^sg13g2_(buf|dlygate)} $master]
}

# Walks from a clock pin's net to the port, through buffers, inverters and
# clock gates. Returns the port, the gates passed (nearest first) and every
# clock cell passed.
proc clock_path {net} {
  set gates {}
  set cells {}
  while {1} {
    if {[llength [$net getBTerms]] > 0} {
      return [list [[lindex [$net getBTerms] 0] getName] $gates $cells]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return [list "undriven" $gates $cells]
    }
    set inst [$driver getInst]
    lappend cells [db_name $inst]
    set gate_clock [$inst findITerm CLK]
    if {[$inst findITerm GATE] ne "NULL" && $gate_clock ne "NULL"} {
      lappend gates [db_name $inst]
      set net [$gate_clock getNet]
      continue
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return [list "[db_name $inst] ([[$inst getMaster] getName])" $gates $cells]
    }
    set net [$input getNet]
  }
}

# The nets that carry a register's Q through buffers
proc q_nets {net} {
  set found [list $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [is_buffer [[$inst getMaster] getName]]} {
      set output [$inst findITerm X]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend found [$output getNet]
      }
    }
  }
  return $found
}

# The register or gate behind a select net, through buffers and inverters,
# whether an odd number of inverters lies between, and the instance
proc select_source {net} {
  set inverted 0
  while {1} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return [list [string map {\\ {}} [$net getName]] $inverted NULL]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[is_buffer $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match sg13g2_inv_* $master]} {
      set inverted [expr {!$inverted}]
      set net [[$inst findITerm A] getNet]
    } else {
      return [list [db_name $inst] $inverted $inst]
    }
  }
}

# A load enable that synthesis kept as a multiplexer from Q back to D.
# Returns the multiplexer, the select level that loads and the select's
# source, or nothing.
proc mux_enable {d_net q_nets} {
  set driver [driver_of $d_net]
  while {$driver ne "" && [is_buffer [[[$driver getInst] getMaster] getName]]} {
    set driver [driver_of [[[$driver getInst] findITerm A] getNet]]
  }
  if {$driver eq ""} {
    return {}
  }
  set inst [$driver getInst]
  if {![string match sg13g2_mux2_* [[$inst getMaster] getName]]} {
    return {}
  }
  foreach {hold level} {A0 1 A1 0} {
    if {[[$inst findITerm $hold] getNet] in $q_nets} {
      lassign [select_source [[$inst findITerm S] getNet]] source inverted
      return [list [db_name $inst] $level [expr {$inverted ? "~$source" : $source}]]
    }
  }
  return {}
}

# A load enable that synthesis merged into other logic: the register that
# drives the other input of the cell holding Q, found within three logic
# levels of D. Buffers and inverters do not count as levels, other bits of
# the same register (a counter's) are no enable, and the enable's polarity
# is not traced.
proc register_base {name} {
  return [regsub {(\[\d+\])?\$_[A-Z0-9_]+_$} $name ""]
}

proc logic_enable {d_net q_nets own} {
  set found {}
  set seen [dict create]
  set frontier [list $d_net]
  for {set depth 0} {$depth < 3} {incr depth} {
    set next {}
    foreach net $frontier {
      while {$net ne "NULL" && $net ni $q_nets} {
        set driver [driver_of $net]
        if {$driver eq ""} {
          break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![is_buffer $master] && ![string match sg13g2_inv_* $master]} {
          break
        }
        set net [[$inst findITerm A] getNet]
      }
      if {$net eq "NULL" || $net in $q_nets || [dict exists $seen $net]} {
        continue
      }
      dict set seen $net 1
      set driver [driver_of $net]
      if {$driver eq "" || [[[$driver getInst] getMaster] isSequential]} {
        continue
      }
      set inputs {}
      foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend inputs [$iterm getNet]
        }
      }
      set holding 0
      foreach input $inputs {
        if {$input in $q_nets} {
          set holding 1
        }
      }
      foreach input $inputs {
        if {$holding && $input ni $q_nets} {
          lassign [select_source $input] source inverted source_inst
          if {$source_inst ne "NULL" && [[$source_inst getMaster] isSequential]
              && [register_base $source] ne $own} {
            lappend found $source
          }
        }
        lappend next $input
      }
    }
    set frontier $next
  }
  set found [lsort -unique $found]
  if {[llength $found] == 1} {
    return [lindex $found 0]
  }
  return ""
}

set root_density [dict create]
foreach port {clk_core clk_fmt} {
  dict set root_density $port [density [get_ports $port]]
}

set registers [dict create]
foreach inst [all_registers -cells -edge_triggered] {
  dict set registers [plain $inst] 1
}

# Clock paths and multiplexer enables
set sinks [open $reports/clock_sinks.tsv w]
puts $sinks [join {sink root clock_cells} \t]
set flops [dict create]
dict for {name unused} $registers {
  set inst [sta::sta_to_db_inst [dict get $leaves $name]]
  set sram [string match RM_IHPSG13* [[$inst getMaster] getName]]
  lassign [clock_path [[$inst findITerm [expr {$sram ? "A_CLK" : "CLK"}]] getNet]] root gates cells
  if {![dict exists $root_density $root]} {
    puts "ERROR power_breakdown: $name clock pin traces to $root"
    exit 1
  }
  puts $sinks [join [list $name $root [join $cells ,]] \t]
  if {$sram} {
    continue
  }
  set enable [mux_enable [[$inst findITerm D] getNet] [q_nets [[$inst findITerm Q] getNet]]]
  dict set flops $name [list $inst $root $gates $enable]
}
close $sinks

# Enables merged into logic, then one row per flop
set handle [open $reports/registers.tsv w]
puts $handle [join {instance cell root gates clock_toggles gate_toggles enable_mux enable_level \
  enable_source enable_duty q_toggles d_toggles} \t]
dict for {name record} $flops {
  lassign $record inst root gates enable
  set clock_toggles [dict get $root_density $root]
  set gate_toggles $clock_toggles
  if {[llength $gates] > 0} {
    set gate_toggles [density [pin_of [lindex $gates 0] GCLK]]
  }

  set q_nets [q_nets [[$inst findITerm Q] getNet]]
  if {[llength $enable]} {
    set enable_duty [duty [pin_of [lindex $enable 0] S]]
  } elseif {[regexp {\$_S?DFF[A-Z]*E_} $name]
            && [set source [logic_enable [[$inst findITerm D] getNet] $q_nets [register_base $name]]] ne ""} {
    set enable [list logic 1 $source]
    set enable_duty [duty [pin_of $source Q]]
  } else {
    set enable [list - - -]
    set enable_duty "-"
  }
  puts $handle [join [list $name [[$inst getMaster] getName] $root \
    [expr {[llength $gates] ? [join $gates ,] : "-"}] $clock_toggles $gate_toggles \
    {*}$enable $enable_duty [density [pin_of $name Q]] [density [pin_of $name D]]] \t]
}
close $handle

# ----------------------------------------------------------------------------
# Clock network from the ports
# ----------------------------------------------------------------------------

# Every input pin on a clock net is a register or SRAM clock pin, a clock
# gate's clock pin or a buffer or inverter input. Anything else stops the
# run, since its power could not be given a level. Antenna diodes that
# routing put on clock nets are passed over, as their load is counted in the
# driver's switching power.
proc clock_loads {net} {
  set flops 0
  set srams 0
  set cells {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    set cell   [$master getName]
    set port   [[$iterm getMTerm] getName]
    if {[string match sg13g2_antenna* $cell]} {
      continue
    } elseif {[$master isBlock] && $port eq "A_CLK"} {
      incr srams
    } elseif {$port eq "CLK" && [$inst findITerm GATE] ne "NULL"} {
      lappend cells [list $inst gate]
    } elseif {$port eq "CLK" && [$master isSequential]} {
      incr flops
    } elseif {$port eq "A" && [is_buffer $cell]} {
      lappend cells [list $inst buffer]
    } elseif {$port eq "A" && [string match sg13g2_inv_* $cell]} {
      lappend cells [list $inst inverter]
    } else {
      puts "ERROR power_breakdown: clock net [$net getName] reaches [db_name $inst]/$port ($cell)"
      exit 1
    }
  }
  return [list $flops $srams $cells]
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

set block [ord::get_db_block]
set handle [open $reports/clock_cells.tsv w]
puts $handle [join {instance cell kind parent flops srams loads output_toggles} \t]
foreach port {clk_core clk_fmt} {
  set pending {}
  foreach entry [lindex [clock_loads [[$block findBTerm $port] getNet]] 2] {
    lappend pending [list {*}$entry $port]
  }

  while {[llength $pending] > 0} {
    set pending [lassign $pending entry]
    lassign $entry inst kind parent
    set name [db_name $inst]
    set output [output_of $inst]
    if {$output eq "" || [$output getNet] eq "NULL"} {
      puts $handle [join [list $name [[$inst getMaster] getName] load $parent 0 0 0 -] \t]
      continue
    }
    lassign [clock_loads [$output getNet]] flops srams cells
    foreach child $cells {
      lappend pending [list {*}$child $name]
    }
    set toggles [density [pin_of $name [[$output getMTerm] getName]]]
    puts $handle [join [list $name [[$inst getMaster] getName] $kind $parent $flops $srams \
      [llength $cells] $toggles] \t]
  }
}
close $handle

# ----------------------------------------------------------------------------
# Groups with the functional mode's clocks
# ----------------------------------------------------------------------------

# The clock network is every cell whose outputs all carry a clock, as
# report_power counts it
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
report_power -digits 6 > $reports/groups_clocked.rpt

set handle [open $reports/instances.tsv w]
puts $handle [join {instance cell group internal_w switching_w leakage_w total_w} \t]
dict for {name values} $power {
  set inst [dict get $leaves $name]
  set outputs [get_pins -quiet -of_objects $inst -filter "direction == output"]
  set clocked 0
  foreach pin $outputs {
    if {[llength [get_property $pin clocks]]} {
      incr clocked
    }
  }
  if {[string match RM_IHPSG13* [get_property $inst ref_name]]} {
    set group sram
  } elseif {[llength $outputs] > 0 && $clocked == [llength $outputs]} {
    set group clock
  } elseif {[dict exists $registers $name]} {
    set group sequential
  } else {
    set group combinational
  }
  puts $handle [join [list $name [get_property $inst ref_name] $group {*}$values] \t]
}
close $handle

set handle [open $reports/summary.txt w]
puts $handle "database $database"
puts $handle "parasitics $spef"
puts $handle "activity $activity"
puts $handle "sdc $sdc"
puts $handle "pins $pins"
puts $handle "unannotated $unannotated"
puts $handle "registers [dict size $registers]"
dict for {port value} $root_density {
  puts $handle "clock $port $value"
}
close $handle
puts "power_breakdown: $pins pins, $unannotated without workload activity"
