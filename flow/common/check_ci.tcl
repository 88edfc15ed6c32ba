# ----------------------------------------------------------------------------
# check_ci.tcl : constraints, macros and supplies after global placement
# ----------------------------------------------------------------------------

set failures {}
proc fail { text } {
  global failures
  lappend failures $text
  puts "FAIL: $text"
}

foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(STAGE_DB)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Every warning while the SDC is read means an object or a path that a
# constraint names is missing.
utl::teeStringBegin
read_sdc $::env(SDC_FILE)
set sdc_messages [utl::teeStringEnd]
foreach line [split $sdc_messages \n] {
  if { [string match {*WARNING*} $line] || [string match {*ERROR*} $line] } {
    fail "constraint: [string trim $line]"
  }
}

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set unconstrained [sta::redirect_string_end]
if { [regexp {There are ([0-9]+) unconstrained endpoints} $unconstrained -> count] } {
  set endpoints [lrange [split [string trim $unconstrained] \n] 1 end]
  fail "$count unconstrained endpoints, first [string trim [lindex $endpoints 0]]"
  foreach endpoint [lrange $endpoints 0 19] {
    puts "  [string trim $endpoint]"
  }
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set die    [$block getDieArea]
set grid   [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set name [$inst getName]
  set box  [$inst getBBox]
  if { ![$inst isFixed] } {
    fail "macro $name is not fixed"
  }
  if { [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
       [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax] } {
    fail "macro $name lies outside the die"
  }
  lassign [$inst getOrigin] x y
  if { $x % $grid || $y % $grid } {
    fail "macro $name is off the manufacturing grid"
  }
  if { [info exists ::env(MACRO_ORIENTATIONS)] &&
       [$inst getOrient] ni $::env(MACRO_ORIENTATIONS) } {
    fail "macro $name is placed [$inst getOrient]"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if { [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
         [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      fail "macros $name and [$other getName] overlap"
    }
  }
  lappend macros $inst
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] ni {POWER GROUND} } {
      continue
    }
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ni {POWER GROUND} } {
      if { [incr open_supplies] <= 20 } {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
      }
    }
  }
}

# Cells are not legal yet after global placement, so the grid is checked
# as at the floorplan, and the cells by their supply pins above.
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    utl::teeStringBegin
    set status [catch { check_power_grid -floorplanning -net [$net getName] } message]
    set grid_messages [utl::teeStringEnd]
    if { $status || [regexp {WARNING PSM|ERROR} $grid_messages] } {
      fail "supply net [$net getName] fails the grid check"
    }
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if { [llength $failures] } {
  puts "CI checks: [llength $failures] failures"
  exit 1
}
puts "CI checks: constraints, [llength $macros] macros and supplies pass"
