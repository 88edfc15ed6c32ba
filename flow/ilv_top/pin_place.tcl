# ----------------------------------------------------------------------------
# pin_place.tcl : ilv_top ports by edge, dm over each lane
# ----------------------------------------------------------------------------

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set die     [$block getDieArea]
set die_x0  [expr {[$die xMin] / double($dbu)}]
set die_y0  [expr {[$die yMin] / double($dbu)}]
set die_x1  [expr {[$die xMax] / double($dbu)}]
set die_y1  [expr {[$die yMax] / double($dbu)}]

# ============================================================================
# Pin layers and grids
# ============================================================================
set vertical_layer    M5
set horizontal_layer  M4
set vertical_pitch    0.048
set vertical_offset   0.012
set horizontal_pitch  0.048
set horizontal_offset 0.012
set pin_depth         0.4
set pin_width         0.024

proc track {value pitch offset} {
  return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

proc place_on_edge {side names from to} {
  upvar 1 die_x0 die_x0 die_y0 die_y0 die_x1 die_x1 die_y1 die_y1
  upvar 1 vertical_layer vertical_layer horizontal_layer horizontal_layer
  upvar 1 vertical_pitch vertical_pitch vertical_offset vertical_offset
  upvar 1 horizontal_pitch horizontal_pitch horizontal_offset horizontal_offset
  upvar 1 pin_depth pin_depth pin_width pin_width
  set count [llength $names]
  set step  [expr {($to - $from) / double($count)}]
  set position [expr {$from + $step / 2.0}]
  foreach name $names {
    switch $side {
      north -
      south {
        set x [track $position $vertical_pitch $vertical_offset]
        set y [expr {$side == "north" ? $die_y1 : $die_y0}]
        place_pin -pin_name $name -layer $vertical_layer -location [list $x $y] \
          -pin_size [list $pin_width $pin_depth] -force_to_die_boundary
      }
      east -
      west {
        set y [track $position $horizontal_pitch $horizontal_offset]
        set x [expr {$side == "east" ? $die_x1 : $die_x0}]
        place_pin -pin_name $name -layer $horizontal_layer -location [list $x $y] \
          -pin_size [list $pin_depth $pin_width] -force_to_die_boundary
      }
    }
    set position [expr {$position + $step}]
  }
}

proc port_bits {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return $names
}

proc bit_order {names} {
  return [lsort -command compare_bits $names]
}

proc compare_bits {a b} {
  regexp {^(.*?)(?:\[(\d+)\])?$} $a -> base_a index_a
  regexp {^(.*?)(?:\[(\d+)\])?$} $b -> base_b index_b
  if {$base_a ne $base_b} {
    return [string compare $base_a $base_b]
  }
  return [expr {($index_a eq "" ? 0 : $index_a) - ($index_b eq "" ? 0 : $index_b)}]
}

# ============================================================================
# North: demapper buses straight above their lane pins
# ============================================================================
set lanes [get_cells -hierarchical -filter "ref_name == ilv_lane"]
foreach lane $lanes {
  set inst [odb::dbBlock_findInst $block [get_full_name $lane]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || ![string match dm* [[$iterm getMTerm] getName]]} {
      continue
    }
    foreach bterm [$net getBTerms] {
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      place_pin -pin_name [$bterm getName] -layer $vertical_layer -location [list $x $die_y1] \
        -pin_size [list $pin_width $pin_depth] -force_to_die_boundary
    }
  }
}

# Lane clocks and resets in the middle lane channel
set lane_boxes {}
foreach lane $lanes {
  set box [[odb::dbBlock_findInst $block [get_full_name $lane]] getBBox]
  lappend lane_boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
}
set lane_boxes [lsort -real -index 0 $lane_boxes]
set middle_x0 [lindex $lane_boxes 1 1]
set middle_x1 [lindex $lane_boxes 2 0]
place_on_edge north [concat clk_hb clk_lb [bit_order [port_bits lane_rst_n*]]] $middle_x0 $middle_x1

# ============================================================================
# South: decoder output in bit order, flags in the middle
# ============================================================================
set fec_data  [bit_order [port_bits fec_data*]]
set half      [expr {[llength $fec_data] / 2}]
set fec_order [concat [lrange $fec_data 0 [expr {$half - 1}]] fec_valid fec_first fec_last \
                 [lrange $fec_data $half end]]
place_on_edge south $fec_order [expr {$die_x0 + 1.5}] [expr {$die_x1 - 1.5}]

# ============================================================================
# East: AXI4-Lite, configuration clock and the core clock
# ============================================================================
# The SRAM row spans the middle of the east edge, beside the register file.
set srams [get_cells -hierarchical -filter "ref_name == fakeram_256x128"]
set sram_y0 $die_y1
set sram_y1 $die_y0
foreach sram $srams {
  set box [[odb::dbBlock_findInst $block [get_full_name $sram]] getBBox]
  set sram_y0 [expr {min($sram_y0, [$box yMin] / double($dbu))}]
  set sram_y1 [expr {max($sram_y1, [$box yMax] / double($dbu))}]
}

set east_order [concat \
  [bit_order [port_bits s_axi_aw*]] [bit_order [port_bits s_axi_w*]] [bit_order [port_bits s_axi_b*]] \
  cfg_rst_n core_rst_n clk_core cfg_clk_o cfg_irq \
  [bit_order [port_bits s_axi_ar*]] [bit_order [port_bits s_axi_r*]]]
place_on_edge east $east_order [expr {$sram_y0 + 4.0}] [expr {$sram_y1 - 4.0}]

# ============================================================================
# West: scan and test
# ============================================================================
set west_order [list scan_clk scan_en test_mode]
for {set chain 0} {$chain < [llength [get_ports scan_in*]]} {incr chain} {
  lappend west_order "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_on_edge west $west_order [expr {$sram_y0 + 20.0}] [expr {$sram_y1 - 20.0}]

# ============================================================================
# Every port placed
# ============================================================================
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] == "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  utl::error FLW 911 "Ports left unplaced: [lrange $unplaced 0 9]"
}

# ============================================================================
# Port buffers kept
# ============================================================================
# Timed global placement and later repairs take out port buffers that gain
# no time, which left s_axi_wdata[1] on logic at sign-off. The setting is
# stored in the database, so every later stage keeps them.
set_opt_config -keep_port_buffers 1
