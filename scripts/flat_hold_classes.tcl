# ----------------------------------------------------------------------------
# flat_hold_classes.tcl : flat hold by path class against a target
# ----------------------------------------------------------------------------
# Sourced by flat_timing.tcl once the design is loaded flat. A path belongs
# to a class by where it starts and ends (the top's own cells, a lane or a
# port) and the lane pins that it passes. Paths that stay inside one lane
# belong to no class, since that is the lane's own hold. A path that fits
# two classes counts in both.

set hold_target $::env(FLAT_HOLD_TARGET)
if { ![string is double -strict $hold_target] } {
  puts "FAIL flat hold classes: FLAT_HOLD_TARGET '$hold_target' is not a slack in ps"
  exit 1
}

# ----------------------------------------------------------------------------
# Cells, lane pins and ports
# ----------------------------------------------------------------------------
set lanes [dict keys $::env(PARTITION_SPEF)]
proc lane_of { name } {
  foreach lane $::lanes {
    if { [string match "$lane/*" $name] } {
      return $lane
    }
  }
  return ""
}

set top_cells {}
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  if { $name ni $lanes && [lane_of $name] eq "" } {
    lappend top_cells $cell
  }
}

# The lane clock pins carry no data path and stay out
set lane_inputs {}
set lane_outputs {}
foreach lane $lanes {
  foreach pin [get_pins -quiet $lane/*] {
    if { [string match "$lane/clk_*" [get_full_name $pin]] } {
      continue
    }
    switch [get_property $pin direction] {
      input  { lappend lane_inputs $pin }
      output { lappend lane_outputs $pin }
    }
  }
}

set inputs  [all_inputs -no_clocks]
set outputs [all_outputs]

puts [format "hold_class_sets top_cells %d lane_inputs %d lane_outputs %d inputs %d outputs %d" \
        [llength $top_cells] [llength $lane_inputs] [llength $lane_outputs] \
        [llength $inputs] [llength $outputs]]
foreach set_name {top_cells lane_inputs lane_outputs inputs outputs} {
  if { [llength [set $set_name]] == 0 } {
    puts "FAIL flat hold classes: no $set_name found"
    exit 1
  }
}

# ----------------------------------------------------------------------------
# Pin of the top's netlist where a path leaves the top
# ----------------------------------------------------------------------------
# A path that ends in the top or at a port has its endpoint there. A path
# into a lane enters it at a lane pin, which is found on the top net that
# the last point outside the lane drives. Where no lane pin is found there,
# that point is given as driver:PIN.
proc top_side_pin { path } {
  set endpoint [get_full_name [get_property $path endpoint]]
  set lane [lane_of $endpoint]
  if { $lane eq "" } {
    return $endpoint
  }
  set outside ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if { [lane_of [get_full_name $pin]] ne $lane } {
      set outside $pin
    }
  }
  if { $outside eq "" } {
    puts "FAIL flat hold classes: no point outside $lane on the path to $endpoint"
    exit 1
  }
  set found {}
  foreach net [get_nets -quiet -of_objects $outside] {
    foreach pin [get_pins -quiet -of_objects $net] {
      if { [regexp "^$lane/\[^/\]+\$" [get_full_name $pin]] } {
        lappend found [get_full_name $pin]
      }
    }
  }
  if { [llength $found] == 0 } {
    return "driver:[get_full_name $outside]"
  }
  return [join [lsort -unique $found] |]
}

# ----------------------------------------------------------------------------
# Worst hold slack and paths under the target, class by class
# ----------------------------------------------------------------------------
set classes [list \
  top_top   [list -from $top_cells -to $top_cells] \
  top_lane  [list -from $top_cells -through $lane_inputs] \
  top_port  [list -from $top_cells -to $outputs] \
  lane_top  [list -through $lane_outputs -to $top_cells] \
  lane_lane [list -through $lane_outputs -through $lane_inputs] \
  lane_port [list -through $lane_outputs -to $outputs] \
  port_top  [list -from $inputs -to $top_cells] \
  port_lane [list -from $inputs -through $lane_inputs] \
  port_port [list -from $inputs -to $outputs]]

set table [open $::env(REPORT_PREFIX)_hold_classes.tsv w]
puts $table "mode\tcorner\tclass\tslack_ps\ttop_pin\tstartpoint\tendpoint"
foreach {class selection} $classes {
  set under [find_timing_paths -path_delay min {*}$selection -slack_max $hold_target \
               -group_path_count 1000000 -endpoint_path_count 1]
  set worst [find_timing_paths -path_delay min {*}$selection -group_path_count 1 \
               -endpoint_path_count 1 -sort_by_slack]
  if { [llength $worst] == 0 } {
    puts "hold_class $mode $corner $class none"
    continue
  }
  set worst_path [lindex $worst 0]
  foreach path $worst {
    if { [get_property $path slack] < [get_property $worst_path slack] } {
      set worst_path $path
    }
  }

  set count 0
  set pins [dict create]
  foreach path $under {
    set slack [get_property $path slack]
    if { $slack >= $hold_target } {
      continue
    }
    incr count
    set pin [top_side_pin $path]
    dict set pins $pin 1
    puts $table [format "%s\t%s\t%s\t%.2f\t%s\t%s\t%s" $mode $corner $class $slack $pin \
                   [get_full_name [get_property $path startpoint]] \
                   [get_full_name [get_property $path endpoint]]]
  }
  puts [format "hold_class %s %s %s %.2f %d %d %s %s" $mode $corner $class \
          [get_property $worst_path slack] $count [dict size $pins] \
          [get_full_name [get_property $worst_path startpoint]] \
          [get_full_name [get_property $worst_path endpoint]]]
}
close $table
