# ============================================================================
# check_clock_network.tcl: clock wiring and arrivals, base against change
# ============================================================================

set design       bedstraw_pde
set clock_ports  {clk_core clk_fmt}
set late_driver  clkbuf_late_change
set gate_cells   {sg13g2_slgcp_*}
set sink_pins    {CLK A_CLK}
set step         $::env(CLOCK_NETWORK_STEP)

proc fail {name text} {
  puts [format "FAIL  %-13s %s" $name $text]
  exit 1
}

proc required {name path} {
  if {![file readable $path]} {
    fail $name "$path not found"
  }
  return $path
}

proc kit_lefs {name} {
  set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
  set lefs [list $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
    $sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef]
  foreach lef $lefs {
    required $name $lef
  }
  return $lefs
}

# Up to five members of a list, and how many more
proc some {items} {
  set text [join [lrange $items 0 4] " "]
  if {[llength $items] > 5} {
    append text " and [expr {[llength $items] - 5}] more"
  }
  return $text
}

switch $step {

  wires {
    # ------------------------------------------------------------------------
    # Layouts
    # ------------------------------------------------------------------------

    # Each DEF is read into a database of its own with the kit's LEF, which
    # gives the pin directions for the trace. The wires are compared as the
    # DEF writes them, path by path.
    set lefs [kit_lefs clock-wires]

    proc open_layout {path} {
      required clock-wires $path
      set db [odb::dbDatabase_create]
      foreach lef $::lefs {
        odb::read_lef $db $lef
      }
      set chip [odb::read_def [$db getTech] $path]
      if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
        fail clock-wires "$path holds no design"
      }
      return [$chip getBlock]
    }

    # ------------------------------------------------------------------------
    # Clock network by trace
    # ------------------------------------------------------------------------

    # The output that a clock passes to from an input pin, or none. A clock
    # passes a gate from CLK to GCLK, and any cell with one input and one
    # output (buffer, inverter, delay cell).
    proc pass_through {master pin} {
      foreach pattern $::gate_cells {
        if {[string match $pattern [$master getName]]} {
          return [expr {$pin eq "CLK" ? "GCLK" : ""}]
        }
      }
      set inputs {}
      set outputs {}
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
          continue
        }
        switch [$mterm getIoType] {
          INPUT   { lappend inputs [$mterm getName] }
          OUTPUT  { lappend outputs [$mterm getName] }
          default { return "" }
        }
      }
      if {[llength $inputs] == 1 && [llength $outputs] == 1 && $pin eq [lindex $inputs 0]} {
        return [lindex $outputs 0]
      }
      return ""
    }

    # Every net from the clock ports through buffers, inverters and gates.
    # Returns the nets, the register and SRAM clock pins, and any other pin
    # that the clock reaches.
    proc trace_network {block} {
      set queue {}
      foreach port $::clock_ports {
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
          fail clock-wires "clock port $port not found"
        }
        lappend queue [$bterm getNet]
      }
      set nets  [dict create]
      set sinks [dict create]
      set stray {}
      for {set index 0} {$index < [llength $queue]} {incr index} {
        set net [lindex $queue $index]
        if {[dict exists $nets [$net getName]]} {
          continue
        }
        dict set nets [$net getName] $net
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            continue
          }
          set inst   [$iterm getInst]
          set master [$inst getMaster]
          set pin    [[$iterm getMTerm] getName]
          set output [pass_through $master $pin]
          if {$output ne ""} {
            set next [[$inst findITerm $output] getNet]
            if {$next ne "NULL"} {
              lappend queue $next
            }
          } elseif {[$master getType] eq "CORE_ANTENNACELL"} {
            continue
          } elseif {$pin in $::sink_pins} {
            dict set sinks "[$inst getName]/$pin" [$net getName]
          } else {
            lappend stray "[$inst getName]/$pin"
          }
        }
      }
      return [list $nets $sinks $stray]
    }

    # Pins of a net, as inst/pin and PIN port
    proc net_pins {net} {
      set pins {}
      foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
      foreach bterm [$net getBTerms] {
        lappend pins "PIN [$bterm getName]"
      }
      return [lsort $pins]
    }

    # The non-default rule by name, with its width and spacing per layer
    proc net_rule {net} {
      set rule [$net getNonDefaultRule]
      if {$rule eq "NULL"} {
        return "default"
      }
      set text [$rule getName]
      foreach layer [[[$net getBlock] getTech] getLayers] {
        set layer_rule [$rule getLayerRule $layer]
        if {$layer_rule ne "NULL"} {
          append text " [$layer getName] [$layer_rule getWidth] [$layer_rule getSpacing]"
        }
      }
      return $text
    }

    # ------------------------------------------------------------------------
    # Wires from the DEF
    # ------------------------------------------------------------------------

    # Routing statements of the named nets, as token lists from their first
    # routing keyword to the closing semicolon
    proc def_routes {path names} {
      set routes [dict create]
      set input [open $path]
      set section ""
      set name ""
      while {[gets $input line] >= 0} {
        if {$section eq ""} {
          if {[string match "NETS *" $line]} {
            set section nets
          }
          continue
        }
        if {[string match "END NETS*" $line]} {
          break
        }
        set trimmed [string trim $line]
        if {$name eq "" && [regexp {^- (\S+)} $trimmed -> net_name]} {
          if {[dict exists $names $net_name]} {
            set name $net_name
            set text ""
          } elseif {![string match "*;" $trimmed]} {
            set name "-"
          }
        }
        if {$name ne "" && $name ne "-"} {
          append text " " $trimmed
        }
        if {[string match "*;" $trimmed]} {
          if {$name ne "" && $name ne "-"} {
            set start [regexp -inline -indices {\+ (ROUTED|FIXED|COVER|NOSHIELD) } $text]
            if {$start eq ""} {
              dict set routes $name {}
            } else {
              dict set routes $name [regexp -all -inline {\S+} [string range $text [lindex $start 0 0] end]]
            }
          }
          set name ""
        }
      }
      close $input
      if {$section eq ""} {
        fail clock-wires "$path has no NETS section"
      }
      return $routes
    }

    # Layer on the other side of a via from the given layer
    proc via_layer {block via_name layer} {
      set via [[$block getTech] findVia $via_name]
      if {$via eq "NULL"} {
        set via [$block findVia $via_name]
      }
      if {$via eq "NULL"} {
        return ""
      }
      set bottom [[$via getBottomLayer] getName]
      set top    [[$via getTopLayer] getName]
      return [expr {$layer eq $bottom ? $top : $bottom}]
    }

    # One line per segment, via and patch: layer and end points of a segment
    # in sorted order, via name and place, patch box. The order of paths and
    # the direction in which a path is written do not matter.
    proc wire_elements {block net_name tokens} {
      set elements {}
      set count [llength $tokens]
      set layer ""
      set point {}
      set mask ""
      set style ""
      set i 0
      while {$i < $count} {
        set token [lindex $tokens $i]
        switch -- $token {
          + {
            if {[lindex $tokens [expr {$i + 1}]] ni {ROUTED FIXED COVER NOSHIELD}} {
              fail clock-wires "$net_name: unexpected '+ [lindex $tokens [expr {$i + 1}]]' in its routing"
            }
            set layer [lindex $tokens [expr {$i + 2}]]
            set point {}
            set style ""
            incr i 3
          }
          NEW {
            set layer [lindex $tokens [expr {$i + 1}]]
            set point {}
            set style ""
            incr i 2
          }
          TAPER {
            set style " taper"
            incr i
          }
          TAPERRULE - STYLE {
            set style " [string tolower $token] [lindex $tokens [expr {$i + 1}]]"
            incr i 2
          }
          MASK {
            set mask " mask [lindex $tokens [expr {$i + 1}]]"
            incr i 2
          }
          ( - VIRTUAL {
            set virtual [expr {$token eq "VIRTUAL"}]
            if {$virtual} {
              incr i
            }
            set end [lsearch -start $i -exact $tokens )]
            set values [lrange $tokens [expr {$i + 1}] [expr {$end - 1}]]
            if {[lindex $tokens $i] ne "(" || $end < 0 || [llength $values] < 2 || [llength $values] > 3} {
              fail clock-wires "$net_name: point '[lrange $tokens $i [expr {$i + 4}]]' not understood"
            }
            lassign $values x y extension
            if {$x eq "*"} {
              set x [lindex $point 0]
            }
            if {$y eq "*"} {
              set y [lindex $point 1]
            }
            if {![string is integer -strict $x] || ![string is integer -strict $y]} {
              fail clock-wires "$net_name: point '$values' not understood"
            }
            set next [list $x $y]
            if {$extension ne ""} {
              lappend next $extension
            }
            if {[llength $point] > 0 && !$virtual} {
              set ends [lsort [list $point $next]]
              lappend elements "$layer [join $ends { }]$style$mask"
            }
            set point $next
            set mask ""
            set i [expr {$end + 1}]
          }
          RECT {
            set values [lrange $tokens [expr {$i + 2}] [expr {$i + 5}]]
            if {[lindex $tokens [expr {$i + 1}]] ne "(" || [lindex $tokens [expr {$i + 6}]] ne ")"
                || [llength $point] == 0} {
              fail clock-wires "$net_name: patch '[lrange $tokens $i [expr {$i + 6}]]' not understood"
            }
            lassign $point x y
            lassign $values x0 y0 x1 y1
            lappend elements "$layer rect [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]$mask"
            set mask ""
            incr i 7
          }
          ; {
            incr i
          }
          default {
            set other [via_layer $block $token $layer]
            if {$other eq "" || [llength $point] == 0} {
              fail clock-wires "$net_name: via '$token' not understood"
            }
            lappend elements "via $token [lrange $point 0 1]$mask"
            set layer $other
            set mask ""
            incr i
          }
        }
      }
      return $elements
    }

    # Lines in one list and not in the other, counted with repeats
    proc difference {first second} {
      set counts [dict create]
      foreach line $first {
        dict incr counts $line
      }
      foreach line $second {
        dict incr counts $line -1
      }
      set only_first {}
      set only_second {}
      dict for {line count} $counts {
        for {set k 0} {$k < abs($count)} {incr k} {
          if {$count > 0} {
            lappend only_first $line
          } else {
            lappend only_second $line
          }
        }
      }
      return [list $only_first $only_second]
    }

    # ------------------------------------------------------------------------
    # Both revisions
    # ------------------------------------------------------------------------

    set paths(base)    $::env(CLOCK_NETWORK_BASE)
    set paths(changed) $::env(CLOCK_NETWORK_CHANGED)
    foreach revision {base changed} {
      set block($revision) [open_layout $paths($revision)]
      lassign [trace_network $block($revision)] nets($revision) sinks($revision) stray
      if {[llength $stray] > 0} {
        fail clock-wires "$revision: the clock reaches [llength $stray] pins that are no register,\
          SRAM, buffer or gate clock pin: [some $stray]"
      }
      if {[dict size $sinks($revision)] == 0} {
        fail clock-wires "$revision: no register clock pin found from $clock_ports"
      }
      set routes($revision) [def_routes $paths($revision) $nets($revision)]
      set unrouted {}
      dict for {name net} $nets($revision) {
        if {![dict exists $routes($revision) $name]} {
          fail clock-wires "$revision: net $name not found in $paths($revision)"
        }
        if {[llength [dict get $routes($revision) $name]] == 0} {
          lappend unrouted $name
        }
      }
      if {[llength $unrouted] > 0} {
        fail clock-wires "$revision: [llength $unrouted] clock nets have no wires: [some $unrouted]"
      }
      puts [format "      %-8s %5d clock nets, %5d register and SRAM clock pins, %s" $revision \
        [dict size $nets($revision)] [dict size $sinks($revision)] $paths($revision)]
    }

    set late_inst [$block(base) findInst $late_driver]
    if {$late_inst eq "NULL" || [[$late_inst findITerm X] getNet] eq "NULL"} {
      fail clock-wires "late leaf driver $late_driver not found in the base"
    }
    set late_leaf [[[$late_inst findITerm X] getNet] getName]
    if {![dict exists $nets(base) $late_leaf]} {
      fail clock-wires "late leaf $late_leaf is not on the clock network"
    }

    # ------------------------------------------------------------------------
    # Comparison
    # ------------------------------------------------------------------------

    set missing [lsort [lmap name [dict keys $nets(base)] {
      expr {[dict exists $nets(changed) $name] ? [continue] : $name}
    }]]
    set added [lsort [lmap name [dict keys $nets(changed)] {
      expr {[dict exists $nets(base) $name] ? [continue] : $name}
    }]]
    set changed_pins  {}
    set changed_rules {}
    set changed_wires {}
    set compared 0
    set others 0
    set wire_count 0
    foreach name [lsort [dict keys $nets(base)]] {
      if {![dict exists $nets(changed) $name]} {
        continue
      }
      incr compared
      set base_net    [dict get $nets(base) $name]
      set changed_net [dict get $nets(changed) $name]
      set base_elements    [wire_elements $block(base) $name [dict get $routes(base) $name]]
      set changed_elements [wire_elements $block(changed) $name [dict get $routes(changed) $name]]
      lassign [difference [net_pins $base_net] [net_pins $changed_net]] pins_lost pins_gained
      lassign [difference $base_elements $changed_elements] wires_lost wires_gained
      set rule_base    [net_rule $base_net]
      set rule_changed [net_rule $changed_net]

      if {$name eq $late_leaf} {
        set late_report [list $pins_lost $pins_gained $wires_lost $wires_gained [llength $base_elements] \
          $rule_base $rule_changed]
        continue
      }
      incr others
      incr wire_count [llength $base_elements]
      if {[llength $pins_lost] + [llength $pins_gained] > 0} {
        lappend changed_pins "$name (lost [some $pins_lost]; gained [some $pins_gained])"
      }
      if {$rule_base ne $rule_changed} {
        lappend changed_rules "$name ([lindex $rule_base 0] -> [lindex $rule_changed 0])"
      }
      if {[llength $wires_lost] + [llength $wires_gained] > 0} {
        lappend changed_wires [list $name [llength $base_elements] $wires_lost $wires_gained]
      }
    }

    set failures 0
    if {[llength $missing] + [llength $added] > 0} {
      puts [format "FAIL  %-13s %d clock nets of the base are missing (%s), %d are new (%s)" clock-nets \
        [llength $missing] [some $missing] [llength $added] [some $added]]
      incr failures
    } else {
      puts [format "PASS  %-13s %d clock nets in both, none missing or new" clock-nets $compared]
    }

    if {[llength $changed_pins] > 0} {
      puts [format "FAIL  %-13s %d clock nets changed pins" clock-pins [llength $changed_pins]]
      foreach line [lrange $changed_pins 0 9] {
        puts "      $line"
      }
      incr failures
    } else {
      puts [format "PASS  %-13s %d clock nets keep their pins" clock-pins $others]
    }

    if {[llength $changed_rules] > 0} {
      puts [format "FAIL  %-13s %d clock nets changed their non-default rule: %s" clock-rules \
        [llength $changed_rules] [some $changed_rules]]
      incr failures
    } else {
      puts [format "PASS  %-13s %d clock nets keep their non-default rule" clock-rules $others]
    }

    if {[llength $changed_wires] > 0} {
      puts [format "FAIL  %-13s %d of %d clock nets changed wires" clock-wires [llength $changed_wires] \
        $others]
      foreach entry [lrange $changed_wires 0 39] {
        lassign $entry name total lost gained
        puts [format "      %-52s %4d of %4d base segments and vias lost, %4d new" $name [llength $lost] \
          $total [llength $gained]]
      }
      lassign [lindex $changed_wires 0] name total lost gained
      foreach line [lrange $lost 0 2] {
        puts "      only in base:    $name $line"
      }
      foreach line [lrange $gained 0 2] {
        puts "      only in change:  $name $line"
      }
      incr failures
    } else {
      puts [format "PASS  %-13s %d clock nets keep all %d segments, vias and patches" clock-wires \
        $others $wire_count]
    }

    # The late leaf may gain sinks and wires and lose neither
    if {![info exists late_report]} {
      puts [format "FAIL  %-13s %s is missing from the change" late-leaf $late_leaf]
      incr failures
    } else {
      lassign $late_report pins_lost pins_gained wires_lost wires_gained total rule_base rule_changed
      set problems {}
      if {[llength $pins_lost] > 0} {
        lappend problems "lost pins [some $pins_lost]"
      }
      if {[llength $wires_lost] > 0} {
        lappend problems "lost [llength $wires_lost] of $total base segments and vias"
      }
      if {$rule_base ne $rule_changed} {
        lappend problems "changed rule [lindex $rule_base 0] -> [lindex $rule_changed 0]"
      }
      set gains "gained [llength $pins_gained] pins and [llength $wires_gained] segments and vias"
      if {[llength $pins_gained] > 0} {
        set gains "gained [llength $pins_gained] pins ([some $pins_gained]) and [llength $wires_gained] segments and vias"
      }
      if {[llength $problems] > 0} {
        puts [format "FAIL  %-13s %s %s; %s" late-leaf $late_leaf [join $problems ", "] $gains]
        foreach line [lrange $wires_lost 0 2] {
          puts "      only in base:    $late_leaf $line"
        }
        incr failures
      } else {
        puts [format "PASS  %-13s %s keeps its %d base segments and vias, %s" late-leaf $late_leaf $total $gains]
      }
    }

    if {$failures > 0} {
      puts [format "FAIL  %-13s %d of 5 items failed" clock-network $failures]
      exit 1
    }
    puts [format "PASS  %-13s 5 of 5 items, %d clock nets compared" clock-network $compared]
  }

  arrivals {
    # ------------------------------------------------------------------------
    # Clock arrivals of one revision at the slow corner
    # ------------------------------------------------------------------------

    set netlist  [required clock-arrival $::env(CLOCK_NETWORK_NETLIST)]
    set spef     [required clock-arrival $::env(CLOCK_NETWORK_SPEF)]
    set output   $::env(CLOCK_NETWORK_ARRIVALS)
    set sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist
    set libraries [list $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib ${sram}_slow_1p08V_125C.lib]
    file delete $output

    foreach lef [kit_lefs clock-arrival] {
      read_lef $lef
    }
    foreach library $libraries {
      read_liberty [required clock-arrival $library]
    }
    read_verilog $netlist
    link_design $design

    # Every name in the SPEF must match the netlist
    sta::redirect_string_begin
    read_spef $spef
    set report [sta::redirect_string_end]
    set messages [lsearch -all -inline -not -exact [split $report "\n"] ""]
    if {[llength $messages] > 0} {
      fail clock-arrival "$spef does not match $netlist, [llength $messages] messages, first: [lindex $messages 0]"
    }

    # A driver without parasitics is allowed only where it drives nothing,
    # as the tree's dummy loads do
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set report [sta::redirect_string_end]
    set bare {}
    set headers 0
    foreach line [split $report "\n"] {
      if {[regexp {^Found \d+ (partially )?unannotated drivers\.$} $line]} {
        incr headers
      } elseif {[regexp {^\s+(\S+)$} $line -> pin_name]} {
        set pin [get_pins -quiet $pin_name]
        if {$pin eq ""} {
          set pin [get_ports -quiet $pin_name]
        }
        if {$pin eq ""} {
          fail clock-arrival "unannotated driver $pin_name not found"
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne "" && $net ne "NULL"
            && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
          lappend bare $pin_name
        }
      } elseif {[string trim $line] ne ""} {
        fail clock-arrival "parasitic annotation line '$line' not understood"
      }
    }
    if {$headers != 2} {
      fail clock-arrival "parasitic annotation report not understood"
    }
    if {[llength $bare] > 0} {
      fail clock-arrival "[llength $bare] drivers with loads have no parasitics in $spef: [some $bare]"
    }

    set ::clock_tree_built 1
    read_sdc constraints/${design}_func.sdc
    set_propagated_clock [all_clocks]

    set late_pin [get_pins -quiet $late_driver/X]
    if {$late_pin eq ""} {
      fail clock-arrival "late leaf driver $late_driver not found"
    }
    set late_sinks [dict create]
    foreach pin [get_pins -of_objects [get_nets -of_objects $late_pin] -filter "direction == input"] {
      dict set late_sinks [get_full_name $pin] 1
    }

    # Register and SRAM clock pins; clock gates are left out
    set lines {}
    foreach pin [all_registers -clock_pins] {
      set cell [get_property [$pin instance] ref_name]
      if {[llength [lmap pattern $gate_cells {expr {[string match $pattern $cell] ? 1 : [continue]}}]] > 0} {
        continue
      }
      set name [get_full_name $pin]
      set arrival [get_property $pin arrival_max_rise]
      if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        fail clock-arrival "no clock arrives at $name"
      }
      lappend lines [format "arrival %-60s %12.4f %s" $name [expr {$arrival * 1000.0}] \
        [expr {[dict exists $late_sinks $name] ? "late" : "-"}]]
    }
    if {[llength $lines] == 0} {
      fail clock-arrival "no register clock pin found"
    }

    # Load of every net that a clock drives, to show where arrivals moved
    set scene [sta::cmd_scene]
    set loads {}
    foreach net [get_nets *] {
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        if {[sta::is_clock $driver]} {
          set load [expr {[$net capacitance $scene max] * 1e15}]
          lappend loads [format "load    %-60s %12.4f" [get_full_name $net] $load]
          break
        }
      }
    }

    set file [open $output w]
    puts $file "# Latest rising clock arrival in ps at each register and SRAM clock pin, and load in fF of"
    puts $file "# each net driven by a clock, slow corner, func mode, $netlist with $spef"
    puts $file [join [lsort $lines] "\n"]
    puts $file [join [lsort $loads] "\n"]
    close $file
    puts [format "PASS  %-13s %d register and SRAM clock pins, %d on the late leaf, %d clock nets, written to %s" \
      arrivals [llength $lines] [dict size $late_sinks] [llength $loads] $output]
  }

  compare {
    # ------------------------------------------------------------------------
    # Arrivals of the shared registers
    # ------------------------------------------------------------------------

    # The late leaf's sinks have a bound of their own, since the leaf carries
    # the three new clock pins and their branch
    set bound(other) [expr {double($::env(CLOCK_ARRIVAL_BOUND))}]
    set bound(late)  [expr {double($::env(CLOCK_LATE_LEAF_BOUND))}]

    # Arrivals by pin and loads by net
    proc read_arrivals {path} {
      required clock-arrival $path
      set arrivals [dict create]
      set loads    [dict create]
      set input [open $path]
      while {[gets $input line] >= 0} {
        if {[string match "#*" $line]} {
          continue
        }
        if {[regexp {^arrival\s+(\S+)\s+(-?[0-9]+\.[0-9]+)\s+(late|-)$} $line -> pin value group]} {
          dict set arrivals $pin [list $value $group]
        } elseif {[regexp {^load\s+(\S+)\s+([0-9]+\.[0-9]+)$} $line -> net value]} {
          dict set loads $net $value
        } else {
          fail clock-arrival "line '$line' of $path not understood"
        }
      }
      close $input
      if {[dict size $arrivals] == 0 || [dict size $loads] == 0} {
        fail clock-arrival "$path holds no arrival or no clock net"
      }
      return [list $arrivals $loads]
    }

    lassign [read_arrivals $::env(CLOCK_NETWORK_BASE_ARRIVALS)] base base_loads
    lassign [read_arrivals $::env(CLOCK_NETWORK_CHANGED_ARRIVALS)] changed changed_loads

    # Differences of the shared pins, late leaf sinks apart
    set groups [dict create late {} other {}]
    set only_base {}
    dict for {pin values} $base {
      if {![dict exists $changed $pin]} {
        lappend only_base $pin
        continue
      }
      lassign $values base_arrival base_group
      lassign [dict get $changed $pin] changed_arrival changed_group
      set group [expr {"late" in [list $base_group $changed_group] ? "late" : "other"}]
      dict lappend groups $group [list [expr {$changed_arrival - $base_arrival}] $pin]
    }
    set only_changed [lsort [lmap pin [dict keys $changed] {expr {[dict exists $base $pin] ? [continue] : $pin}}]]
    set shared [concat [dict get $groups late] [dict get $groups other]]
    if {[llength $shared] == 0} {
      fail clock-arrival "no register clock pin in both revisions"
    }

    puts [format "      %d shared register and SRAM clock pins, %d only in the base, %d only in the change" \
      [llength $shared] [llength $only_base] [llength $only_changed]]
    foreach pin [lrange [concat $only_base $only_changed] 0 9] {
      puts "      not shared:  $pin"
    }
    foreach {label entries} [list "late leaf" [dict get $groups late] "other pins" [dict get $groups other] \
        "all shared" $shared] {
      if {[llength $entries] == 0} {
        puts [format "      %-11s none" $label]
        continue
      }
      set sorted [lsort -real -index 0 $entries]
      set worst  [lindex [lsort -real -decreasing -index 0 [lmap entry $entries {
        list [expr {abs([lindex $entry 0])}] {*}$entry}]] 0]
      puts [format "      %-11s %5d pins, from %+7.1f to %+7.1f ps, largest %+7.1f ps at %s" $label \
        [llength $entries] [lindex $sorted 0 0] [lindex $sorted end 0] [lindex $worst 1] [lindex $worst 2]]
    }

    # Clock nets whose load changed by more than 1 fF, largest first
    set moved_loads {}
    dict for {net load} $base_loads {
      if {[dict exists $changed_loads $net]} {
        set delta [expr {[dict get $changed_loads $net] - $load}]
        if {abs($delta) > 1.0} {
          lappend moved_loads [list [expr {abs($delta)}] $net $load [dict get $changed_loads $net]]
        }
      }
    }
    puts [format "      %d of %d clock nets changed load by more than 1 fF" [llength $moved_loads] [dict size $base_loads]]
    foreach entry [lrange [lsort -real -decreasing -index 0 $moved_loads] 0 9] {
      lassign $entry - net before after
      puts [format "      %-52s %8.1f -> %8.1f fF" $net $before $after]
    }

    set failures 0
    foreach {group label} {late "late leaf sinks" other "other shared clock pins"} {
      set entries [dict get $groups $group]
      set over [lmap entry $entries {expr {abs([lindex $entry 0]) > $bound($group) ? $entry : [continue]}}]
      if {[llength $over] > 0} {
        foreach entry [lrange [lsort -real -decreasing -index 0 $over] 0 4] {
          puts [format "      %+7.1f ps  %s" {*}$entry]
        }
        puts [format "FAIL  %-13s %d of %d %s moved by more than %.1f ps" clock-arrival [llength $over] \
          [llength $entries] $label $bound($group)]
        incr failures
      } else {
        puts [format "PASS  %-13s %d %s within %.1f ps" clock-arrival [llength $entries] $label $bound($group)]
      }
    }
    if {[dict get $groups late] eq ""} {
      puts [format "FAIL  %-13s no sink of the late leaf in both revisions" clock-arrival]
      incr failures
    }
    if {$failures > 0} {
      exit 1
    }
  }

  default {
    fail clock-network "unknown step $step"
  }
}
