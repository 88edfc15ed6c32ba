# ----------------------------------------------------------------------------
# handoff_timing.tcl : worst slack of one level from its hand-off views
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] handoff_load.tcl]

# Worst slack by check, named as the sign-off report names its items
set names {setup setup {latch setup} setup {output setup} output_setup recovery recovery
           hold hold {latch hold} hold {output hold} output_hold removal removal}
set worst {}
foreach delay {max min} {
  foreach path [find_timing_paths -path_delay $delay -group_path_count 100000000 -endpoint_path_count 1] {
    set role [$path check_role]
    set item [expr {[dict exists $names $role] ? [dict get $names $role] : [string map {" " _} $role]}]
    # The timer gives a path delay that ends at an output port the role of a
    # register check, where sign-off counts it with the output checks
    if { [get_property [get_property $path endpoint] is_port] } {
      set item [expr {$delay eq "max" ? "output_setup" : "output_hold"}]
    }
    set slack [get_property $path slack]
    if { ![dict exists $worst $item] || $slack < [dict get $worst $item] } {
      dict set worst $item $slack
    }
  }
}

set header "slack $::env(LEVEL) $::env(MODE) $::env(CORNER)"
dict for {item slack} $worst {
  puts [format "%s %s %.3f" $header $item $slack]
}
puts "$header end"

report_checks -path_delay max -group_path_count 3 -digits 1 > $::env(REPORT_PREFIX)_setup.rpt
report_checks -path_delay min -group_path_count 3 -digits 1 > $::env(REPORT_PREFIX)_hold.rpt
