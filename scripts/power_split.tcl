# ----------------------------------------------------------------------------
# power_split.tcl : flat top power of one mode by group
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] flat_load.tcl]

read_vcd -scope $::env(VCD_SCOPE) $::env(VCD)

# ----------------------------------------------------------------------------
# Annotation and totals
# ----------------------------------------------------------------------------
sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
puts $annotation
set annotated   [lindex [regexp -inline -line {^vcd\s+(\d+)} $annotation] 1]
set unannotated [lindex [regexp -inline -line {^unannotated\s+(\d+)} $annotation] 1]
if { $annotated eq "" || $unannotated eq "" } {
  puts "FAIL annotation: no pin counts in the activity report"
  exit 1
}
puts "annotation $::env(MODE) $annotated $unannotated"

report_power -digits 4
set scene [sta::cmd_scene]
set design [sta::design_power $scene]
puts [format "design %s %.6f %.6f %.6f %.6f" $::env(MODE) \
        {*}[lmap watts [lrange $design 0 3] { expr { $watts * 1e3 } }]]

# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------
# An instance is on the clock network when a clock of the mode reaches one of
# its outputs, or when it is a tree buffer of a clock that the mode leaves
# undefined (scan_clk in F1 and F2, which the testbench keeps running).
proc output_clocked { instance } {
  set clocked 0
  set pins [$instance pin_iterator]
  while { [$pins has_next] } {
    set pin [$pins next]
    if { [$pin is_driver] && [sta::is_clock $pin] } {
      set clocked 1
    }
  }
  $pins finish
  return $clocked
}

proc driver_instance { pin } {
  set driver ""
  set pins [$pin connected_pin_iterator]
  while { [$pins has_next] } {
    set other [$pins next]
    if { [$other is_driver] && [$other is_leaf] && ![$other is_top_level_port] } {
      set driver [$other instance]
    }
  }
  $pins finish
  return $driver
}

set register_cells {^(DFF|SDF|DHL|DLL|ASYNC_DFF)}

# Buffers and inverters that an instance's outputs drive, and theirs in turn
proc buffered_loads { instance } {
  set found {}
  set pins [$instance pin_iterator]
  while { [$pins has_next] } {
    set pin [$pins next]
    if { ![$pin is_driver] } {
      continue
    }
    set loads [$pin connected_pin_iterator]
    while { [$loads has_next] } {
      set load [$loads next]
      if { ![$load is_load] || ![$load is_leaf] || [$load is_top_level_port] } {
        continue
      }
      set cell [[$load instance] liberty_cell]
      if { [$cell is_buffer] || [$cell is_inverter] } {
        lappend found [get_full_name [$load instance]]
        lappend found {*}[buffered_loads [$load instance]]
      }
    }
    $loads finish
  }
  $pins finish
  return $found
}

set clock_network [dict create]
foreach instance [sta::network_leaf_instances] {
  set name [get_full_name $instance]
  set leaf [lindex [split $name /] end]
  if { [output_clocked $instance] || [regexp {^clk(buf|load|inv)_} $leaf] } {
    dict set clock_network $name 1
  }
}

# The divider's flop and buffers feed a clock mux input, above the point
# where the generated clock is defined, so they are traced back from the mux.
foreach name [dict keys $clock_network] {
  set instance [get_cells $name]
  set cell [$instance liberty_cell]
  if { [$cell is_buffer] || [$cell is_inverter] || [regexp {^ICG} [$cell name]] } {
    continue
  }
  set pins [$instance pin_iterator]
  while { [$pins has_next] } {
    set pin [$pins next]
    if { ![$pin is_load] } {
      continue
    }
    set chain {}
    set driver [driver_instance $pin]
    while { $driver ne "" } {
      set driver_cell [$driver liberty_cell]
      lappend chain [get_full_name $driver]
      if { [regexp $register_cells [$driver_cell name]] } {
        foreach member [concat $chain [buffered_loads $driver]] {
          dict set clock_network $member 1
        }
        break
      }
      if { !([$driver_cell is_buffer] || [$driver_cell is_inverter]) } {
        break
      }
      set driver [driver_instance [lindex [get_pins -of_objects $driver -filter "direction == input"] 0]]
    }
  }
  $pins finish
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------
proc group_of { name cell clocked } {
  if { [regexp {^fakeram} $cell] } {
    return sram
  }
  set leaf [lindex [split $name /] end]
  if { $clocked } {
    return clock
  }
  if { [regexp {^hold} $leaf] } {
    return hold
  }
  if { [regexp $::register_cells $cell] } {
    return register
  }
  return logic
}

set instance_file [open $::env(INSTANCE_FILE) w]
puts $instance_file "instance\tcell\tgroup\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw"
set sums [dict create]
foreach instance [sta::network_leaf_instances] {
  set name  [get_full_name $instance]
  set cell  [[$instance liberty_cell] name]
  set group [group_of $name $cell [dict exists $clock_network $name]]
  set level top
  if { [regexp {^(u_lane\d+)/} $name -> lane] } {
    set level $lane
  }
  set power [lmap watts [lrange [sta::instance_power $instance $scene] 0 3] { expr { $watts * 1e3 } }]
  puts $instance_file [join [list $name $cell $group {*}$power] "\t"]
  set key "$level $group"
  if { ![dict exists $sums $key] } {
    dict set sums $key {0 0 0 0 0}
  }
  set sum [dict get $sums $key]
  set sum [list [expr { [lindex $sum 0] + 1 }] \
             {*}[lmap a [lrange $sum 1 end] b $power { expr { $a + $b } }]]
  dict set sums $key $sum
}
close $instance_file

foreach key [lsort [dict keys $sums]] {
  lassign [dict get $sums $key] count internal switching leakage total
  puts [format "group %s %s %d %.6f %.6f %.6f %.6f" $::env(MODE) [join $key " "] \
          $count $internal $switching $leakage $total]
}
puts "finished $::env(MODE)"
