# ----------------------------------------------------------------------------
# hold_census.tcl : worst hold path through every hold buffer
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Hold buffers of one stage, by name
# ----------------------------------------------------------------------------
if { $::env(MODE_SDC) eq "" } {
  read_db $::env(STAGE_DB)
  set out [open $::env(OUTPUT) w]
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match hold* [$inst getName]] } {
      puts $out [$inst getName]
    }
  }
  close $out
  exit
}

foreach library $::env(CORNER_LIB_FILES) {
  read_liberty $library
}
read_db $::env(STAGE_DB)
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
if { $::env(SPEF) ne "" } {
  read_spef $::env(SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Clock leaf and domain of every register
# ----------------------------------------------------------------------------
# A leaf is the net on the register's clock pin. The domain is the first
# clock test mux, divider or macro pin found above it through the tree's
# buffers, inverters and clock gates.
proc clock_root { net } {
  set seen 0
  while { $net ne "NULL" && $seen < 64 } {
    incr seen
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver eq "" } {
      set bterms [$net getBTerms]
      if { [llength $bterms] } {
        return "port:[[lindex $bterms 0] getName]"
      }
      return "undriven"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match BUF* $master] || [string match INV* $master] } {
      set net [[$inst findITerm A] getNet]
    } elseif { [string match ICG* $master] } {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return [$inst getName]
    }
  }
  return "deep"
}

set out [open $::env(OUTPUT) w]
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if { $clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" } {
    continue
  }
  set net [$clock_pin getNet]
  puts $out "register [$inst getName] [[$inst getMaster] getName] [$net getName] [clock_root $net]"
}

# ----------------------------------------------------------------------------
# Worst hold path through each hold buffer
# ----------------------------------------------------------------------------
set count 0
foreach inst [$block getInsts] {
  if { ![string match hold* [$inst getName]] } {
    continue
  }
  incr count
  set name [$inst getName]
  puts $out "buffer $name [[$inst getMaster] getName]"
  with_output_to_variable text {
    report_checks -path_delay min -through [get_pins $name/Y] -format full \
      -fields {input_pins} -digits 2
  }
  puts $out "begin $name"
  puts $out $text
  puts $out "end $name"
}
puts $out "buffers $count"
close $out
utl::info FLW 871 "$count hold buffers reported for $::env(MODE_NAME)."
