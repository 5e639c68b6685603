# ============================================================================
# write_views.tcl: hand-off views of the final database
# ============================================================================

set design   bedstraw_pde
set step     $::env(VIEWS_STEP)
set database $::env(VIEWS_DATABASE)
set views    $::env(VIEWS_DIR)

if {![file exists $database]} {
  puts "ERROR write_views: $database not found"
  exit 1
}
file mkdir $views

# Every text view names its source by the path from the repository's root,
# so that a rebuild in another checkout writes the same bytes.
if {[file pathtype $::env(VIEWS_SOURCE)] ne "relative"} {
  puts "ERROR write_views: database $::env(VIEWS_SOURCE) lies outside the repository"
  exit 1
}
set header "Written by make views (tools/write_views.tcl) from $::env(VIEWS_SOURCE),\
  $::env(VIEWS_REVISION) revision"

proc read_lines {path} {
  set input [open $path]
  set lines [split [string trimright [read $input] "\n"] "\n"]
  close $input
  return $lines
}

proc write_lines {path lines} {
  set output [open $path w]
  puts $output [join $lines "\n"]
  close $output
}

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

# Each session loads one corner alone. With several loaded, a timing model
# of the fast corner takes the slow corner's clock-to-output.
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist
set libraries(slow) [list $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib ${sram}_slow_1p08V_125C.lib]
set libraries(typ)  [list $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib  ${sram}_typ_1p20V_25C.lib]
# The SRAM has no -40 C view, so its -55 C view stands in at the fast corner
set libraries(fast) [list $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib ${sram}_fast_1p32V_m55C.lib]

# The flow's extraction rules are nominal. Sign-off extracts with the same
# rules and cut resistances and scales capacitance alone, by 1.12 at the slow
# corner and 0.88 at the fast one (the C_UNIT of its SPEF files, read in
# run 18's sign-off folder), so the views scale it the same way.
set cap_factor(slow) 1.12
set cap_factor(typ)  1.00
set cap_factor(fast) 0.88

set supply(slow) 1.08
set supply(typ)  1.20
set supply(fast) 1.32

proc read_corner {corner} {
  if {![info exists ::libraries($corner)]} {
    puts "ERROR write_views: unknown corner $corner"
    exit 1
  }
  foreach library $::libraries($corner) {
    read_liberty $library
  }
}

# write_timing_model writes a pin's timing groups in an order that changed
# between two sessions on the same database (rst_core_n's setup checks to
# clk_core and clk_fmt), so a rebuilt model differed from the committed one
# in order alone. Each run of consecutive timing groups at one level is
# written sorted by related pin, timing type and text.
proc sort_timing_groups {lines} {
  set result {}
  set count  [llength $lines]
  set i 0
  while {$i < $count} {
    set line [lindex $lines $i]
    if {![regexp {^(\s*)timing\(\)\s*\{\s*$} $line -> indent]} {
      lappend result $line
      incr i
      continue
    }
    set groups {}
    while {$i < $count && [regexp {^(\s*)timing\(\)\s*\{\s*$} [lindex $lines $i] -> level]
           && $level eq $indent} {
      set group {}
      set related ""
      set type ""
      while {1} {
        if {$i >= $count} {
          puts "ERROR write_views: timing group without its end"
          exit 1
        }
        set member [lindex $lines $i]
        lappend group $member
        incr i
        regexp {^\s*related_pin\s*:\s*"([^"]*)"} $member -> related
        regexp {^\s*timing_type\s*:\s*(\S+?)\s*;} $member -> type
        if {[llength $group] > 1 && [regexp {^(\s*)\}\s*$} $member -> level] && $level eq $indent} {
          break
        }
      }
      lappend groups [list "$related $type [join $group \n]" $group]
    }
    foreach entry [lsort -index 0 $groups] {
      lappend result {*}[lindex $entry 1]
    }
  }
  return $result
}

read_db $database
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

switch $step {

  abstract {
    # ------------------------------------------------------------------------
    # LEF abstract
    # ------------------------------------------------------------------------

    set lef $views/$design.lef
    write_abstract_lef -bloat_occupied_layers $lef.full

    # The bloated abstract also covers TopMetal1 whole, over the supply pins
    # that the chip's TopMetal2 vias must land on. TopMetal1 is kept as an
    # obstruction only between and beyond the straps.
    set straps {}
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] ni {POWER GROUND}} continue
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[[$box getTechLayer] getName] ne "TopMetal1"} continue
          lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    set straps [lsort -integer -index 0 $straps]
    if {![llength $straps]} {
      puts "ERROR write_views: no supply pin on TopMetal1"
      exit 1
    }

    set lines [read_lines $lef.full]
    set output [open $lef w]
    puts $output "# $header"
    set in_obs  0
    set in_top  0
    set outline {}
    foreach line $lines {
      if {[regexp {^\s*OBS\s*$} $line]} {
        set in_obs 1
      } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
        set in_top [expr {$layer eq "TopMetal1"}]
      } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
        set in_obs 0
        set in_top 0
      }
      if {$in_top && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]} {
        lappend outline [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
                        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
        continue
      }
      if {!$in_top && [llength $outline]} {
        # Write the cut-out in place of the layer's original rectangles
        lassign $outline obs_left obs_bottom obs_right obs_top
        foreach {x0 y0 x1 y1} $outline {
          set obs_left   [expr {min($obs_left, $x0)}]
          set obs_bottom [expr {min($obs_bottom, $y0)}]
          set obs_right  [expr {max($obs_right, $x1)}]
          set obs_top    [expr {max($obs_top, $y1)}]
        }
        set left $obs_left
        foreach strap $straps {
          lassign $strap x0 y0 x1 y1
          if {$x0 < $left} {
            puts "ERROR write_views: supply straps overlap at x [um $x0], TopMetal1 cut-out not written"
            exit 1
          }
          if {$x0 > $left} {
            puts $output "     RECT  [um $left] [um $obs_bottom] [um $x0] [um $obs_top] ;"
          }
          if {$y0 > $obs_bottom} {
            puts $output "     RECT  [um $x0] [um $obs_bottom] [um $x1] [um $y0] ;"
          }
          if {$y1 < $obs_top} {
            puts $output "     RECT  [um $x0] [um $y1] [um $x1] [um $obs_top] ;"
          }
          set left $x1
        }
        if {$obs_right > $left} {
          puts $output "     RECT  [um $left] [um $obs_bottom] [um $obs_right] [um $obs_top] ;"
        }
        set outline {}
      }
      puts $output $line
    }
    close $output
    file delete $lef.full

    # ------------------------------------------------------------------------
    # Netlist
    # ------------------------------------------------------------------------

    # Fill cells are left out. Antenna diodes stay, because the SPEF connects
    # their pins and the chip's LVS needs them.
    set fill {}
    foreach library [[ord::get_db] getLibs] {
      foreach master [$library getMasters] {
        if {[$master getType] eq "CORE_SPACER"} {
          lappend fill [$master getName]
        }
      }
    }
    write_verilog -remove_cells $fill $views/$design.v

    # ------------------------------------------------------------------------
    # Pin orders
    # ------------------------------------------------------------------------

    set die [$block getDieArea]
    set pins {}
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} continue
      set bpins [$bterm getBPins]
      if {[llength $bpins] != 1 || [llength [[lindex $bpins 0] getBoxes]] != 1} {
        puts "ERROR write_views: [$bterm getName] has other than one pin shape"
        exit 1
      }
      set box [lindex [[lindex $bpins 0] getBoxes] 0]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[$box xMin] == [$die xMin]} {
        set edge west
        set position $y
      } elseif {[$box xMax] == [$die xMax]} {
        set edge east
        set position $y
      } elseif {[$box yMin] == [$die yMin]} {
        set edge south
        set position $x
      } elseif {[$box yMax] == [$die yMax]} {
        set edge north
        set position $x
      } else {
        puts "ERROR write_views: [$bterm getName] lies on no edge"
        exit 1
      }
      lappend pins [list $edge $position [$bterm getName] [string tolower [$bterm getIoType]] \
        [[$box getTechLayer] getName]]
    }

    set output [open $views/${design}_pins.txt w]
    puts $output "# $header"
    puts $output "# Pin orders of $design, south to north and west to east on each edge."
    puts $output "# Position is the pin centre along its edge, in um from the block origin."
    puts $output [format "%-5s  %5s  %-14s  %-9s  %-9s  %9s" edge order name direction layer position]
    foreach edge {west east south north} {
      set order 0
      foreach pin [lsort -integer -index 1 [lsearch -all -inline -index 0 $pins $edge]] {
        lassign $pin - position name direction layer
        puts $output [format "%-5s  %5d  %-14s  %-9s  %-9s  %9s" $edge $order $name $direction $layer [um $position]]
        incr order
      }
    }
    close $output
  }

  extract {
    # ------------------------------------------------------------------------
    # Parasitics of one corner
    # ------------------------------------------------------------------------

    set corner $::env(VIEWS_CORNER)
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $::env(VIEWS_RCX_RULES)
    adjust_rc -res_factor 1.0 -cc_factor $cap_factor($corner) -gndc_factor $cap_factor($corner)
    write_spef $views/${design}_$corner.spef
  }

  constraints {
    # ------------------------------------------------------------------------
    # Resolved constraints of one mode
    # ------------------------------------------------------------------------

    # Port budgets are set against the register nearest the mean clock
    # arrival, which the project's SDC finds on the extracted slow corner.
    set mode $::env(VIEWS_MODE)
    read_corner slow
    read_spef $views/${design}_slow.spef
    set ::clock_tree_built 1
    read_sdc constraints/${design}_$mode.sdc
    set sdc $views/${design}_$mode.sdc
    write_sdc -no_timestamp $sdc
    write_lines $sdc [linsert [read_lines $sdc] 0 "# $header"]
  }

  model {
    # ------------------------------------------------------------------------
    # Timing model of one mode and corner
    # ------------------------------------------------------------------------

    set mode   $::env(VIEWS_MODE)
    set corner $::env(VIEWS_CORNER)
    read_corner $corner
    read_spef $views/${design}_$corner.spef
    read_sdc $views/model_$mode.sdc
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    set lib $views/${design}_${mode}_$corner.lib
    write_timing_model -library_name $::env(VIEWS_LIBRARY)_${mode}_$corner $lib.raw

    # write_timing_model lists VDD and VSS as plain inputs. They are written
    # back as supply pins of the corner's voltage, and every other line is
    # kept.
    set lines [list "/* $header */"]
    set mapped  0
    set supplies {}
    set skip    0
    foreach line [read_lines $lib.raw] {
      if {$skip} {
        if {[regexp {^\s*\}\s*$} $line]} {
          set skip 0
        } elseif {![regexp {^\s*(direction|capacitance)\s*:} $line]} {
          puts "ERROR write_views: supply pin $name has '[string trim $line]'"
          exit 1
        }
        continue
      }
      if {[regexp {^(\s*)pin\("(VDD|VSS)"\)\s*\{\s*$} $line -> indent name]} {
        set type [expr {$name eq "VDD" ? "primary_power" : "primary_ground"}]
        lappend lines "${indent}pg_pin(\"$name\") \{" "${indent}  voltage_name : $name;" \
          "${indent}  pg_type : $type;" "${indent}\}"
        lappend supplies $name
        set skip 1
        continue
      }
      lappend lines $line
      if {[regexp {^\s*nom_voltage\s*:} $line]} {
        lappend lines "  voltage_map (VDD, $supply($corner));" "  voltage_map (VSS, 0.0);"
        incr mapped
      }
    }
    if {$mapped != 1 || [lsort $supplies] ne {VDD VSS}} {
      puts "ERROR write_views: $lib.raw has $mapped nom_voltage and supply pins '$supplies'"
      exit 1
    }
    write_lines $lib [sort_timing_groups $lines]
    file delete $lib.raw
  }

  default {
    puts "ERROR write_views: unknown step $step"
    exit 1
  }
}
