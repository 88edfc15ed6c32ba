# ----------------------------------------------------------------------------
# handoff_arrival.tcl : clock arrival at the sign-off's reference pins
# ----------------------------------------------------------------------------

# Path exceptions never move a clock arrival, but one that starts at a
# register hides that register's clock arrival from the pin properties, so
# they are not read here
foreach command {set_false_path set_max_delay set_min_delay set_multicycle_path} {
  rename $command {}
  proc $command {args} {}
}

source [file join [file dirname [info script]] handoff_load.tcl]
set_propagated_clock [all_clocks]

# The mode's constraints name each reference pin as the sign-off run chose it
set text [read [open $::env(MODE_SDC)]]
set references [regexp -all -inline {\-clock (\w+) -reference_pin \[get_pins \{([^\}]+)\}\]} $text]

# Pin arrivals are read only after a full timing update
report_wns
foreach {match clock pin} [lsort -unique -stride 3 -index 1 $references] {
  set early [get_property [get_pins $pin] arrival_min_rise]
  set late  [get_property [get_pins $pin] arrival_max_rise]
  puts [format "arrival %s %s %.3f %.3f" $clock $pin $early $late]
}
puts "arrival end"
