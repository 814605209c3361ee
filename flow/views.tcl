# Hand-off views, one corner a session

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEW_ODB)
source $::env(LAYER_PARASITICS_FILE)
set corner $::env(CORNERS)
set views $::env(VIEWS_DIR)

# Extract the routed wires
set_mode func
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/hiu_$corner.spef
read_spef $views/hiu_$corner.spef

# Read the constraints without the input drivers
# The top level drives the ports itself, and a driving cell here would be counted into every arc of the model.
# The parasitics come first, because the port budgets take their reference register from the clock arrivals.
set ::clock_tree_built 1
read_sdc $views/hiu_func_nodriver.sdc
set_propagated_clock [all_clocks]

# Write the timing model of this corner
write_timing_model -library_name hiu_$corner -cell_name hiu $views/hiu_$corner.lib
puts "Views: wrote $views/hiu_$corner.lib"

# Record the port slack that the model must reproduce
proc worst_slack {delay args} {
    set worst none
    foreach path [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack {*}$args] {
        set slack [get_property $path slack]
        if {$worst eq "none" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set figures [open $views/hiu_${corner}_ports.txt w]
puts $figures "corner $corner"
puts $figures "input setup [worst_slack max -from $inputs]"
puts $figures "input hold [worst_slack min -from $inputs]"
puts $figures "output setup [worst_slack max -to $outputs]"
puts $figures "output hold [worst_slack min -to $outputs]"
foreach clock {clk_core clk_mem pclk} {
    puts $figures "arrival $clock [mean_clock_arrival $clock]"
}
close $figures
puts "Views: wrote $views/hiu_${corner}_ports.txt"

# Write the corner-free views once, from the slow session
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/hiu_occupied.lef

    # Open the monitor keep-out below M6 in the abstract
    # Occupied layers block the whole die, which would also bar the top level's sense lines from the corner, so the
    # keep-out is cut out of every M1-M5 obstruction.
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set keepout [list [expr {[$die dx] - round(20.0 * $dbu)}] 0 [$die dx] [expr {round(20.0 * $dbu)}]]
    set low_layers {M1 M2 M3 M4 M5}
    proc lef_rects {rect keepout} {
        lassign $rect x0 y0 x1 y1
        lassign $keepout kx0 ky0 kx1 ky1
        if {$x1 <= $kx0 || $x0 >= $kx1 || $y1 <= $ky0 || $y0 >= $ky1} {
            return [list $rect]
        }
        set pieces {}
        if {$x0 < $kx0} { lappend pieces [list $x0 $y0 $kx0 $y1] }
        if {$x1 > $kx1} { lappend pieces [list $kx1 $y0 $x1 $y1] }
        set mx0 [expr {max($x0, $kx0)}]
        set mx1 [expr {min($x1, $kx1)}]
        if {$y0 < $ky0} { lappend pieces [list $mx0 $y0 $mx1 $ky0] }
        if {$y1 > $ky1} { lappend pieces [list $mx0 $ky1 $mx1 $y1] }
        return $pieces
    }
    set source [open $views/hiu_occupied.lef]
    set target [open $views/hiu.lef w]
    set in_obs 0
    set layer ""
    set cut 0
    while {[gets $source line] >= 0} {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set in_obs 1
            set layer ""
        } elseif {[regexp {^\s*END\s*$} $line]} {
            set in_obs 0
        }
        regexp {^\s*LAYER\s+(\S+)} $line -> layer
        if {$in_obs && $layer in $low_layers && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
            set rect [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
            set pieces [lef_rects $rect $keepout]
            if {$pieces ne [list $rect]} {
                incr cut
            }
            foreach piece $pieces {
                puts $target "${indent}RECT [join [lmap value $piece {format %.3f [expr {$value / double($dbu)}]}]] ;"
            }
            continue
        }
        if {$in_obs && $layer in $low_layers && [regexp {POLYGON|ITERATE|VIA} $line]} {
            utl::error FLW 30 "The abstract has an obstruction on $layer that the keep-out cut can't read: $line"
        }
        puts $target $line
    }
    close $source
    close $target
    file delete $views/hiu_occupied.lef
    puts "Views: cut the keep-out out of $cut obstructions on $low_layers"

    write_verilog -remove_cells [find_physical_only_masters] $views/hiu.v
    read_sdc $::env(FLOW_SDC_FILE)
    write_sdc -no_timestamp $views/hiu_func.sdc
    set_mode shift
    define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
    read_sdc $::env(SHIFT_SDC_FILE)
    set_propagated_clock [all_clocks]
    write_sdc -no_timestamp $views/hiu_shift.sdc
    puts "Views: wrote the LEF abstract, netlist and SDC per mode in $views"
}
