# Supply vias at strap ends, before the final database is written
#
# The kit's rules V5.M5.EN.1, V6.M6.EN.1 and V7.M7.EN.1 want each cut enclosed by its lower metal on at least two
# opposite sides, by 11 nm. In the 0.49 um channel between the tracker and write-buffer register-file columns
# (x = 58.9 um) the power grid has 24 nm M5 straps, and two of them end on an M6 strap with a single 24 x 288 nm cut
# flush with the strap's end, which is enclosed on no side. This removes each supply via whose cut the lower metal
# of its own net does not enclose so, and fails the step where that would leave the lower strap without another cut
# of the same layer, or where a via has more than one cut. It runs on the routed database, so that the placement and
# routing of every level stay as they are.

# Enclosure (dbu) of a cut by its lower metal on two opposite sides, by cut layer
set pve_rules {V5 11 V6 11 V7 11}

# Rectangles {x0 y0 x1 y1} of r minus s
proc pve_subtract {r s} {
  lassign $r ax0 ay0 ax1 ay1
  lassign $s bx0 by0 bx1 by1
  if {$bx0 >= $ax1 || $bx1 <= $ax0 || $by0 >= $ay1 || $by1 <= $ay0} {
    return [list $r]
  }
  set pieces {}
  if {$by0 > $ay0} { lappend pieces [list $ax0 $ay0 $ax1 $by0] }
  if {$by1 < $ay1} { lappend pieces [list $ax0 $by1 $ax1 $ay1] }
  set my0 [expr {max($ay0, $by0)}]
  set my1 [expr {min($ay1, $by1)}]
  if {$bx0 > $ax0} { lappend pieces [list $ax0 $my0 $bx0 $my1] }
  if {$bx1 < $ax1} { lappend pieces [list $bx1 $my0 $ax1 $my1] }
  return $pieces
}

# True where the rectangles in metal cover rectangle r
proc pve_covered {r metal} {
  set open [list $r]
  foreach m $metal {
    set next {}
    foreach piece $open {
      lappend next {*}[pve_subtract $piece $m]
    }
    set open $next
    if {[llength $open] == 0} {
      return 1
    }
  }
  return 0
}

proc pve_overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc pve_fix_net {block net_name rules} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "pdn_via_ends: no net $net_name"
  }

  # Metal of the net by layer, and its vias with their cuts
  set metal [dict create]
  set vias {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        dict lappend metal [[$sbox getTechLayer] getName] [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        continue
      }
      set via [$sbox getBlockVia]
      if {$via eq "NULL"} {
        set via [$sbox getTechVia]
      }
      lassign [$sbox getViaXY] ox oy
      set cuts {}
      set cut_layer ""
      foreach vbox [$via getBoxes] {
        set layer [$vbox getTechLayer]
        set rect [list [expr {$ox + [$vbox xMin]}] [expr {$oy + [$vbox yMin]}] \
                       [expr {$ox + [$vbox xMax]}] [expr {$oy + [$vbox yMax]}]]
        if {[$layer getType] eq "CUT"} {
          set cut_layer [$layer getName]
          lappend cuts $rect
        } else {
          dict lappend metal [$layer getName] $rect
        }
      }
      lappend vias [list $sbox $cut_layer [[$via getBottomLayer] getName] $cuts]
    }
  }

  # Cuts on the checked layers that the lower metal does not enclose on two opposite sides
  set failing {}
  foreach entry $vias {
    lassign $entry sbox cut_layer bottom cuts
    if {![dict exists $rules $cut_layer]} {
      continue
    }
    set enc [dict get $rules $cut_layer]
    set lower [dict get $metal $bottom]
    set bad 0
    foreach cut $cuts {
      lassign $cut x0 y0 x1 y1
      set wide [list [expr {$x0 - $enc}] $y0 [expr {$x1 + $enc}] $y1]
      set tall [list $x0 [expr {$y0 - $enc}] $x1 [expr {$y1 + $enc}]]
      if {![pve_covered $wide $lower] && ![pve_covered $tall $lower]} {
        incr bad
      }
    }
    if {$bad == 0} {
      continue
    }
    if {[llength $cuts] != 1} {
      error "pdn_via_ends: $net_name via at [$sbox getViaXY] has $bad of [llength $cuts] cuts unenclosed"
    }
    lappend failing $entry
  }

  # Remove them, where the lower strap keeps another cut of the same layer
  set removed 0
  foreach entry $failing {
    lassign $entry sbox cut_layer bottom cuts
    set cut [lindex $cuts 0]
    set strap ""
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [[$wire getTechLayer] getName] eq $bottom} {
          set rect [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
          if {[pve_overlaps $rect $cut]} {
            set strap $rect
          }
        }
      }
    }
    if {$strap eq ""} {
      error "pdn_via_ends: $net_name $cut_layer cut $cut lies on no $bottom strap"
    }
    set others 0
    foreach other $vias {
      lassign $other other_sbox other_layer other_bottom other_cuts
      if {$other_layer ne $cut_layer || [lsearch -exact $failing $other] >= 0} {
        continue
      }
      foreach other_cut $other_cuts {
        if {[pve_overlaps $strap $other_cut]} {
          incr others
        }
      }
    }
    if {$others == 0} {
      error "pdn_via_ends: removing the $net_name $cut_layer cut $cut would leave the $bottom strap $strap without one"
    }
    lassign $cut x0 y0 x1 y1
    puts [format "pdn_via_ends: removed %s %s cut at (%.3f, %.3f) um, %d other %s cuts stay on the %s strap" \
            $net_name $cut_layer [expr {($x0 + $x1) / 2000.0}] [expr {($y0 + $y1) / 2000.0}] $others $cut_layer $bottom]
    odb::dbSBox_destroy $sbox
    incr removed
  }
  return $removed
}

set pve_block [ord::get_db_block]
if {[$pve_block getDefUnits] != 1000} {
  error "pdn_via_ends: the rules are in nm, the database in [$pve_block getDefUnits] units a micron"
}
set pve_removed 0
foreach pve_net {VDD VSS} {
  incr pve_removed [pve_fix_net $pve_block $pve_net $pve_rules]
}
puts "pdn_via_ends: $pve_removed supply vias removed"
