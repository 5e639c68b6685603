# ============================================================================
# clock_trunk.tcl: clock trunks, spines and column taps
# ============================================================================

# The flow sources this file inside a procedure, so shared names are global
set ::block      [ord::get_db_block]
set ::units      [$::block getDbUnitsPerMicron]
set ::trunk_cell [[ord::get_db] findMaster sg13g2_buf_16]
set block        $::block

# ----------------------------------------------------------------------------
# Channel and macro columns
# ----------------------------------------------------------------------------

set die          [$block getDieArea]
set die_middle   [expr {([$die yMin] + [$die yMax]) / 2}]
set south_top    [$die yMin]
set north_bottom [$die yMax]
set columns      {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] < $die_middle} {
    set south_top [expr {max($south_top, [$box yMax])}]
    lappend columns [expr {([$box xMin] + [$box xMax]) / 2}]
  } else {
    set north_bottom [expr {min($north_bottom, [$box yMin])}]
  }
}
set ::columns     [lsort -integer $columns]
set ::centre_line [expr {($south_top + $north_bottom) / 2}]

# Trunk buffers stand at most 700 um apart. The clk_fmt trunk runs 30 um
# north of the clk_core one so that the two never compete for sites.
set ::spacing [expr {700 * $::units}]
set ::trunk_y(clk_core) $::centre_line
set ::trunk_y(clk_fmt)  [expr {$::centre_line + 30 * $::units}]

# ----------------------------------------------------------------------------
# Trunk, spines and taps
# ----------------------------------------------------------------------------

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  return $net
}

proc new_buffer {name x y input output} {
  set inst [odb::dbInst_create $::block $::trunk_cell $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  return $inst
}

proc sink_kind {iterm} {
  set inst [$iterm getInst]
  if {[$inst getName] in $::early_gates} {
    return early
  }
  if {[$inst findITerm GATE] ne "NULL"} {
    return gated
  }
  return free
}

proc nearest_column {x} {
  set nearest 0
  for {set column 1} {$column < [llength $::columns]} {incr column} {
    if {abs($x - [lindex $::columns $column]) < abs($x - [lindex $::columns $nearest])} {
      set nearest $column
    }
  }
  return $nearest
}

# The trunk runs from the pin along the centre line to the hub, the middle
# column that holds sinks, and spines run from the hub to the other columns,
# one buffer a column. A column nearer the hub gets pad buffers ahead of its
# taps, so that every tap is the same number of buffers from the pin. Each
# column then has two taps. The free tap drives the free-running flops and
# the SRAM clock pins, the gated tap only the clock gates, so that each
# gated subtree can be balanced on its own once the tree is built.
proc build_trunk {clock_name} {
  set port  [$::block findBTerm $clock_name]
  set root  [$port getNet]
  set pin_x [[$port getBBox] xMin]
  set east  [expr {$pin_x > [[$::block getDieArea] xMax] / 2}]
  set step  [expr {$east ? -1 : 1}]
  set y     $::trunk_y($clock_name)

  set sinks [dict create]
  foreach iterm [$root getITerms] {
    lassign [$iterm getAvgXY] found x
    if {!$found} {
      set x [lindex [[$iterm getInst] getLocation] 0]
    }
    dict lappend sinks [list [nearest_column $x] [sink_kind $iterm]] $iterm
  }
  set used {}
  foreach key [dict keys $sinks] {
    lappend used [lindex $key 0]
  }
  set used [lsort -integer -unique $used]
  set hub  [lindex $used [expr {[llength $used] / 2}]]

  # Trunk from the pin to the hub
  set hub_x  [lindex $::columns $hub]
  set start  [expr {$pin_x + $step * 20 * $::units}]
  set pieces [expr {max(1, int(ceil(double(abs($hub_x - $start)) / $::spacing)))}]
  set input  $root
  for {set piece 0} {$piece <= $pieces} {incr piece} {
    set x [expr {$start + ($hub_x - $start) * $piece / $pieces}]
    set output [new_net clknet_trunk_${clock_name}_$piece]
    new_buffer clkbuf_trunk_${clock_name}_$piece $x $y $input $output
    set input $output
  }
  set node_net($hub) $output

  # Spines, one buffer a column
  foreach direction {-1 1} {
    set previous $hub
    for {set column [expr {$hub + $direction}]} {$column >= [lindex $used 0] && $column <= [lindex $used end]} {incr column $direction} {
      set output [new_net clknet_spine_${clock_name}_$column]
      new_buffer clkbuf_spine_${clock_name}_$column [lindex $::columns $column] $y $node_net($previous) $output
      set node_net($column) $output
      set previous $column
    }
  }
  set depth 0
  foreach column $used {
    set depth [expr {max($depth, abs($column - $hub))}]
  }

  set tap_nets {}
  foreach column $used {
    set x [lindex $::columns $column]
    set input $node_net($column)
    for {set pad [expr {abs($column - $hub)}]} {$pad < $depth} {incr pad} {
      set output [new_net clknet_pad_${clock_name}_${column}_$pad]
      new_buffer clkbuf_pad_${clock_name}_${column}_$pad $x [expr {$y - (12 + 6 * $pad) * $::units}] $input $output
      set input $output
    }
    if {[dict exists $sinks [list $column early]]} {
      foreach iterm [dict get $sinks [list $column early]] {
        $iterm disconnect
        $iterm connect $input
      }
    }
    foreach kind {free gated} {
      if {![dict exists $sinks [list $column $kind]]} {
        continue
      }
      set members [dict get $sinks [list $column $kind]]
      set tap_y   [expr {$y + ($kind eq "free" ? 6 : 12) * $::units}]
      set tap_net [new_net clknet_tap_${clock_name}_${column}_$kind]
      new_buffer clkbuf_tap_${clock_name}_${column}_$kind $x $tap_y $input $tap_net
      foreach iterm $members {
        $iterm disconnect
        $iterm connect $tap_net
      }
      lappend tap_nets [$tap_net getName]
      utl::info FLW 950 "Tap $clock_name column $column $kind at x [format %.1f [expr {double($x) / $::units}]]: [llength $members] sinks."
    }
  }
  return $tap_nets
}

# ----------------------------------------------------------------------------
# Wide gated groups
# ----------------------------------------------------------------------------

# A gate whose registers spread over more than 1,000 um moves to the middle
# of their columns and takes its clock from that column's last pad buffer,
# ahead of the taps. It gets a spine of its own, one buffer a column, and a
# split buffer in each column that drives that column's registers. Left to
# the tree builder, such a net (the transport's gather and broadcast) is
# buffered every 100 um along the channel and arrives over 1 ns after the
# other gated groups, with up to 0.5 ns of spread of its own.
set ::split_nets  {}
set ::early_gates {}
set spined_nets {}
set wide_limit [expr {1000 * $::units}]
set gate_index 0
foreach inst [$block getInsts] {
  if {[$inst findITerm GATE] eq "NULL"} {
    continue
  }
  set gated_net [[$inst findITerm GCLK] getNet]
  set members [dict create]
  set xs {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set x [lindex [[$iterm getInst] getLocation] 0]
    lappend xs $x
    dict lappend members [nearest_column $x] $iterm
  }
  if {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] <= $wide_limit} {
    continue
  }
  incr gate_index
  lappend spined_nets [$gated_net getName]
  set used [lsort -integer [dict keys $members]]
  set home [expr {([lindex $used 0] + [lindex $used end] + 1) / 2}]
  set gate_x [lindex $::columns $home]
  set gate_y [expr {$::centre_line - 24 * $::units}]
  $inst setLocation $gate_x $gate_y
  lappend ::early_gates [$inst getName]
  set y [expr {$::centre_line - 18 * $::units}]

  set output [new_net clknet_gated_spine_${gate_index}_$home]
  new_buffer clkbuf_gated_spine_${gate_index}_$home $gate_x $gate_y $gated_net $output
  set node_net($home) $output
  foreach direction {-1 1} {
    set previous $home
    for {set column [expr {$home + $direction}]} {$column >= [lindex $used 0] && $column <= [lindex $used end]} {incr column $direction} {
      set output [new_net clknet_gated_spine_${gate_index}_$column]
      new_buffer clkbuf_gated_spine_${gate_index}_$column [lindex $::columns $column] $y $node_net($previous) $output
      set node_net($column) $output
      set previous $column
    }
  }
  dict for {column iterms} $members {
    set split_net [new_net clknet_split_${gate_index}_$column]
    new_buffer clkbuf_split_${gate_index}_$column [lindex $::columns $column] [expr {$y - 6 * $::units}] \
      $node_net($column) $split_net
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $split_net
    }
    lappend ::split_nets [$split_net getName]
  }
  utl::info FLW 951 "Gate [$inst getName]: registers over columns [lindex $used 0] to [lindex $used end], split into [dict size $members]."
  array unset node_net
}

# ----------------------------------------------------------------------------
# Trunks
# ----------------------------------------------------------------------------

set clock_nets [build_trunk clk_core]
lappend clock_nets {*}[build_trunk clk_fmt]
global_connect

# ----------------------------------------------------------------------------
# Tree builder below the taps
# ----------------------------------------------------------------------------

# A net behind a clock gate gets a tree only if it is listed
lappend clock_nets {*}$::split_nets
foreach inst [$block getInsts] {
  if {[$inst findITerm GATE] ne "NULL"} {
    set name [[[$inst findITerm GCLK] getNet] getName]
    if {$name ni $spined_nets} {
      lappend clock_nets $name
    }
  }
}

# CTS_ARGS replaces the stock cluster size and buffer distance, so both are
# passed on here. The tree builder splits the net list at spaces, so the
# names are joined rather than passed as a Tcl list.
#
# Left to itself the tree builder takes sg13g2_buf_16 for every buffer, and a
# leaf of eight flops then costs 14.5 uW on the workload. Leaves and branches
# are sg13g2_buf_8, and each listed net's root stays sg13g2_buf_16. At the
# clock-tree stage this cut the tree's power by 29 % at full activity, with the
# same insertion delay and skew, and 10 clock pins over 0.12 ns of slew, which
# get buffers of their own below.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -buf_list $::env(CTS_BUF_LIST) -root_buf sg13g2_buf_16 -sink_clustering_buffer $::env(CTS_SINK_BUFFER) \
  -clk_nets [join $clock_nets " "]]
utl::info FLW 952 "Tree builder gets [llength $clock_nets] clock nets."
