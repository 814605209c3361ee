# Pin order from another layout

# The pin placer has chosen this outline's slots by now, ahead of global placement. Each edge then takes the other
# layout's pin sequence over those slots, so that the top level meets the same order of pins on a shorter edge.
# Where the other layout has the same outline, each pin takes the other layout's own shape and place instead, so
# that the block fits the same slot with every pin where it was.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc edge_of {box die} {
    if {[$box xMin] <= [$die xMin]} {
        return west
    } elseif {[$box xMax] >= [$die xMax]} {
        return east
    } elseif {[$box yMax] >= [$die yMax]} {
        return north
    } elseif {[$box yMin] <= [$die yMin]} {
        return south
    }
    return inside
}

# Read each pin's edge and position along it from the other layout's DEF
# Hooks are sourced inside a procedure, so the outline that reference_edge reads is global.
set reference {}
set def_file [open $::env(PIN_ORDER_DEF)]
set in_pins 0
set name ""
while {[gets $def_file line] >= 0} {
    if {[regexp {^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line -> ::rx0 ::ry0 ::rx1 ::ry1]} {
        continue
    }
    if {[regexp {^\s*PINS\s+\d+} $line]} {
        set in_pins 1
        continue
    }
    if {!$in_pins} continue
    if {[regexp {^\s*END\s+PINS} $line]} break
    if {[regexp {^\s*-\s+(\S+)} $line -> name]} {
        set shape {}
        continue
    }
    if {$name ne "" && [regexp {\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line -> layer_name lx0 ly0 lx1 ly1]} {
        set shape [list $layer_name $lx0 $ly0 $lx1 $ly1]
    }
    if {$name ne "" && [regexp {\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} $line -> status x y orient]} {
        if {[llength $shape] == 5 && $orient eq "N"} {
            lassign $shape layer_name lx0 ly0 lx1 ly1
            set box [list $layer_name [expr {$x + $lx0}] [expr {$y + $ly0}] [expr {$x + $lx1}] [expr {$y + $ly1}]]
        } else {
            set box {}
        }
        dict set reference $name [list $x $y $box]
        set name ""
    }
}
close $def_file
if {![info exists ::rx1] || ![dict size $reference]} {
    utl::error FLW 30 "No outline or placed pins in $::env(PIN_ORDER_DEF)."
}

# A pin's origin lies half its depth inside the outline, so its edge is the nearest one
proc reference_edge {x y} {
    set distances [list [expr {$x - $::rx0}] west [expr {$::rx1 - $x}] east [expr {$::ry1 - $y}] north [expr {$y - $::ry0}] south]
    set nearest [lindex [lsort -stride 2 -integer -index 0 $distances] 1]
    return $nearest
}

# Collect this layout's slots per edge
set slots {}
set pins {}
foreach bterm [$block getBTerms] {
    set bpins [$bterm getBPins]
    if {[llength $bpins] != 1} continue
    set bpin [lindex $bpins 0]
    set boxes [$bpin getBoxes]
    if {[llength $boxes] != 1} continue
    set box [lindex $boxes 0]
    set edge [edge_of $box $die]
    if {$edge eq "inside"} continue
    set name [$bterm getName]
    if {![dict exists $reference $name]} {
        utl::error FLW 31 "Pin $name is not placed in $::env(PIN_ORDER_DEF)."
    }
    lassign [dict get $reference $name] x y reference_box
    set other_edge [reference_edge $x $y]
    if {$other_edge ne $edge} {
        utl::error FLW 32 "Pin $name is on the $edge edge here and on the $other_edge edge in $::env(PIN_ORDER_DEF)."
    }
    set along [expr {$edge in {west east} ? [$box yMin] : [$box xMin]}]
    dict lappend slots $edge [list $along [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set reference_along [expr {$edge in {west east} ? $y : $x}]
    dict lappend pins $edge [list $reference_along $name $bpin $reference_box]
}

# Same outline: every pin where the other layout has it
set same_outline [expr {[$die xMin] == $::rx0 && [$die yMin] == $::ry0 && [$die xMax] == $::rx1 && [$die yMax] == $::ry1}]

# Give each edge's slots to its pins in the other layout's order
set tech [[ord::get_db] getTech]
set moved 0
if {$same_outline} {
    dict for {edge edge_pins} $pins {
        foreach pin $edge_pins {
            lassign $pin reference_along name bpin reference_box
            if {[llength $reference_box] != 5} {
                utl::error FLW 33 "Pin $name has no single north-facing shape in $::env(PIN_ORDER_DEF)."
            }
            lassign $reference_box layer_name x0 y0 x1 y1
            set box [lindex [$bpin getBoxes] 0]
            if {[$box xMin] == $x0 && [$box yMin] == $y0 && [$box xMax] == $x1 && [$box yMax] == $y1
                && [[$box getTechLayer] getName] eq $layer_name} continue
            odb::dbBox_destroy $box
            odb::dbBox_create $bpin [$tech findLayer $layer_name] $x0 $y0 $x1 $y1
            incr moved
        }
        puts [format "Pin order: %d pins on the %s edge where the other layout of this outline has them" [llength $edge_pins] $edge]
    }
    puts "Pin order: $moved pins moved to the other layout's places"
    return
}
dict for {edge edge_slots} $slots {
    set ordered_slots [lsort -integer -index 0 $edge_slots]
    set ordered_pins [lsort -integer -index 0 [dict get $pins $edge]]
    foreach slot $ordered_slots pin $ordered_pins {
        lassign $slot along layer_name x0 y0 x1 y1
        lassign $pin reference_along name bpin
        set box [lindex [$bpin getBoxes] 0]
        if {[$box xMin] == $x0 && [$box yMin] == $y0} continue
        odb::dbBox_destroy $box
        odb::dbBox_create $bpin [$tech findLayer $layer_name] $x0 $y0 $x1 $y1
        incr moved
    }
    puts [format "Pin order: %d pins on the %s edge in the reference order" [llength $ordered_slots] $edge]
}
puts "Pin order: $moved pins moved to other slots"
