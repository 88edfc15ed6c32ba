# ----------------------------------------------------------------------------
# spare_cells.tcl : spare cell clusters, made after global placement
# ----------------------------------------------------------------------------
# The level's plan (SPARE_PLAN) names the kinds and the clusters. Each
# cluster is set down as a compact block of rows near its centre, on the
# site grid and clear of every fixed cell and hard blockage, and fixed
# there, so that the detailed placer moves the logic around it. Every input
# is tied through the cluster's own tie cells and every output is left open.
# The combinational spares, the tie cells and their nets are dont_touch; the
# spare flops are not, since a dont_touch flop stops the clock tree builder,
# so the flow compares the spare list after every stage instead.
#
# The plan defines:
#   spare_kinds     kind -> {master tie}, tie being lo or hi for every input
#   spare_clusters  list of {cluster region centre mix}; centre is {x y} in
#                   um, or {near PATTERN ...}, the mean location of the
#                   instances whose names match; mix is kind -> count
#   spare_row_um    longest stretch of one row that a cluster takes
#   spare_tie_loads most inputs on one tie cell
# The list of spares goes to SPARE_LIST and that of clusters to
# SPARE_CLUSTERS.

set ::spare_plan_loaded 1
source [file join [file dirname [info script]] spare_list.tcl]
source $::env(SPARE_PLAN)

# The flow sources hooks inside a procedure, so what the procedures below
# share lives in the global namespace.
set ::spare_block [ord::get_db_block]
set ::spare_db [ord::get_db]
set ::spare_dbu [$::spare_block getDbUnitsPerMicron]
set block $::spare_block
set dbu $::spare_dbu

proc spare_master { name } {
  set master [$::spare_db findMaster $name]
  if { $master eq "NULL" } {
    utl::error FLW 951 "Spare master $name is not in the libraries."
  }
  return $master
}

# Inputs and output of a master, the clock pin among the inputs
proc spare_pins { master } {
  set inputs {}
  set outputs {}
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] ni {SIGNAL CLOCK} } {
      continue
    }
    if { [$mterm getIoType] eq "INPUT" } {
      lappend inputs [$mterm getName]
    } else {
      lappend outputs [$mterm getName]
    }
  }
  return [list $inputs $outputs]
}

# ----------------------------------------------------------------------------
# Free stretches of every row
# ----------------------------------------------------------------------------
# Occupied: fixed instances (taps, macros, partitions, spares made so far)
# and hard placement blockages.
set ::spare_obstacles {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER} } {
    set box [$inst getBBox]
    lappend ::spare_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  if { [$blockage isSoft] } {
    continue
  }
  set box [$blockage getBBox]
  lappend ::spare_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  lappend rows [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax] $site [$row getOrient]]
}

# Occupied boxes of each row, so that a row's free stretches are found
# without scanning the whole die
set ::spare_row_taken [dict create]
foreach entry $rows {
  lassign $entry row x0 y0 x1 y1
  set taken {}
  foreach box $::spare_obstacles {
    lassign $box bx0 by0 bx1 by1
    if { $by1 <= $y0 || $by0 >= $y1 || $bx1 <= $x0 || $bx0 >= $x1 } {
      continue
    }
    lappend taken [list [expr { max($bx0, $x0) }] [expr { min($bx1, $x1) }]]
  }
  dict set ::spare_row_taken [$row getName] $taken
}

# Free intervals of a row
proc row_free { row_entry } {
  lassign $row_entry row x0 y0 x1 y1 site orient
  set free {}
  set at $x0
  foreach span [lsort -integer -index 0 [dict get $::spare_row_taken [$row getName]]] {
    lassign $span s0 s1
    if { $s0 > $at } {
      lappend free [list $at $s0]
    }
    set at [expr { max($at, $s1) }]
  }
  if { $at < $x1 } {
    lappend free [list $at $x1]
  }
  return $free
}

# Lowest site-aligned start at or after x in a row
proc site_ceil { x row_x0 site } {
  return [expr { $row_x0 + int(ceil(double($x - $row_x0) / $site)) * $site }]
}

# The centre of a cluster in dbu
proc cluster_centre { centre } {
  set block $::spare_block
  set dbu $::spare_dbu
  if { [lindex $centre 0] ne "near" } {
    return [list [expr { round([lindex $centre 0] * $dbu) }] [expr { round([lindex $centre 1] * $dbu) }]]
  }
  set patterns [lrange $centre 1 end]
  set sx 0.0
  set sy 0.0
  set n 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    foreach pattern $patterns {
      if { [string match $pattern $name] } {
        lassign [$inst getLocation] x y
        set sx [expr { $sx + $x }]
        set sy [expr { $sy + $y }]
        incr n
        break
      }
    }
  }
  if { $n == 0 } {
    utl::error FLW 952 "No instance matches $patterns for a spare cluster."
  }
  return [list [expr { round($sx / $n) }] [expr { round($sy / $n) }]]
}

# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------
set row_limit [expr { round($spare_row_um * $dbu) }]
set cluster_lines {}
set made 0

foreach cluster $spare_clusters {
  lassign $cluster cname region centre mix
  lassign [cluster_centre $centre] cx cy

  # The cells of the cluster, widest first, then their tie cells
  set cells {}
  set low_inputs 0
  set high_inputs 0
  dict for {kind count} $mix {
    lassign [dict get $spare_kinds $kind] master_name tie
    set master [spare_master $master_name]
    lassign [spare_pins $master] inputs outputs
    for {set i 0} {$i < $count} {incr i} {
      lappend cells [list spare_${cname}_${kind}_$i $master $kind $tie $inputs]
      if { $tie eq "hi" } {
        incr high_inputs [llength $inputs]
      } else {
        incr low_inputs [llength $inputs]
      }
    }
  }
  set lo_cells [expr { max(1, int(ceil(double($low_inputs) / $spare_tie_loads))) }]
  set hi_cells [expr { max(1, int(ceil(double($high_inputs) / $spare_tie_loads))) }]
  for {set i 0} {$i < $lo_cells} {incr i} {
    lappend cells [list spare_${cname}_tielo_$i [spare_master TIELOx1_ASAP7_75t_R] tielo - {}]
  }
  for {set i 0} {$i < $hi_cells} {incr i} {
    lappend cells [list spare_${cname}_tiehi_$i [spare_master TIEHIx1_ASAP7_75t_R] tiehi - {}]
  }

  # Each stretch of cells goes where it lies nearest the centre, by its
  # distance along and across the rows, so that a cluster stays compact
  # where macros split the rows.
  set order [lsort -real -index 0 [lmap entry $rows {
    list [expr { abs(([lindex $entry 2] + [lindex $entry 4]) / 2.0 - $cy) }] $entry
  }]]
  set pending $cells
  set placed {}
  while { [llength $pending] } {
    # Cells that fit in one stretch, in order
    set width 0
    set take 0
    foreach cell $pending {
      set w [[lindex $cell 1] getWidth]
      if { $take > 0 && $width + $w > $row_limit } {
        break
      }
      incr width $w
      incr take
    }
    set best {}
    foreach item $order {
      lassign $item dy entry
      if { $best ne {} && $dy >= [lindex $best 1] } {
        break
      }
      lassign $entry row x0 y0 x1 y1 site orient
      foreach span [row_free $entry] {
        lassign $span f0 f1
        set start [site_ceil [expr { max($f0, $cx - $width / 2) }] $x0 $site]
        if { $start + $width > $f1 } {
          set start [site_ceil [expr { $f1 - $width - $site + 1 }] $x0 $site]
          if { $start < $f0 } {
            continue
          }
        }
        set cost [expr { $dy + abs($start + $width / 2 - $cx) }]
        if { $best eq {} || $cost < [lindex $best 1] } {
          set best [list $start $cost $entry]
        }
      }
    }
    if { $best eq {} } {
      break
    }
    lassign $best at cost entry
    lassign $entry row x0 y0 x1 y1 site orient
    set start $at
    foreach cell [lrange $pending 0 [expr { $take - 1 }]] {
      lassign $cell name master kind tie inputs
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient $orient
      $inst setLocation $at $y0
      $inst setPlacementStatus FIRM
      lappend placed [list $inst $kind $tie $inputs]
      set at [expr { $at + [$master getWidth] }]
    }
    dict lappend ::spare_row_taken [$row getName] [list $start $at]
    set pending [lrange $pending $take end]
  }
  if { [llength $pending] } {
    utl::error FLW 953 "Spare cluster $cname: [llength $pending] cells found no room."
  }

  # Ties: inputs shared out over the cluster's tie cells
  set lo_nets {}
  set hi_nets {}
  foreach entry $placed {
    lassign $entry inst kind
    if { $kind eq "tielo" || $kind eq "tiehi" } {
      set net [odb::dbNet_create $block "[$inst getName]_net"]
      $net setSigType SIGNAL
      [$inst findITerm [expr { $kind eq "tielo" ? "L" : "H" }]] connect $net
      if { $kind eq "tielo" } { lappend lo_nets $net } else { lappend hi_nets $net }
    }
  }
  set lo_index 0
  set hi_index 0
  set lo_count 0
  set hi_count 0
  foreach entry $placed {
    lassign $entry inst kind tie inputs
    if { $kind eq "tielo" || $kind eq "tiehi" } {
      $inst setDoNotTouch 1
      continue
    }
    foreach pin $inputs {
      if { $tie eq "hi" } {
        set net [lindex $hi_nets [expr { $hi_count / $spare_tie_loads }]]
        incr hi_count
      } else {
        set net [lindex $lo_nets [expr { $lo_count / $spare_tie_loads }]]
        incr lo_count
      }
      [$inst findITerm $pin] connect $net
    }
    if { ![[$inst getMaster] isSequential] } {
      $inst setDoNotTouch 1
    }
    incr made
  }
  foreach net [concat $lo_nets $hi_nets] {
    $net setDoNotTouch 1
  }
  lappend cluster_lines [format "%s\t%s\t%.3f\t%.3f\t%d" $cname $region \
                           [ord::dbu_to_microns $cx] [ord::dbu_to_microns $cy] [llength $placed]]
  utl::info FLW 954 [format "Spare cluster %s (%s): %d cells at %.1f %.1f um." $cname $region \
                       [llength $placed] [ord::dbu_to_microns $cx] [ord::dbu_to_microns $cy]]
}

global_connect

set out [open $::env(SPARE_CLUSTERS) w]
puts $out "cluster\tregion\tx_um\ty_um\tcells"
foreach line $cluster_lines {
  puts $out $line
}
close $out
set count [write_spare_list $block $::env(SPARE_LIST)]
utl::info FLW 955 "$made spare gates and flops, $count spare cells with their ties, in [llength $spare_clusters] clusters."
