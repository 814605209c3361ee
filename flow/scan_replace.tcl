# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable net
set scan_enable_port [$block findBTerm scan_en]
set scan_enable [$scan_enable_port getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    $scan_enable_port connect $scan_enable
}

# Swap each flop for its scan twin under the same name
# The twin has the same D, CLK and QN pins plus SE and SI, and SI stays open until the chains are stitched.
set swapped 0
set twins {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regsub {^DFF([HL])QN(x[0-9]+)_} [$master getName] {SDF\1\2_} twin_name]} continue
    if {![dict exists $twins $twin_name]} {
        set twin [$db findMaster $twin_name]
        if {$twin eq "NULL"} {
            utl::error FLW 10 "No scan twin $twin_name for [$master getName]."
        }
        dict set twins $twin_name $twin
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set location [$inst getLocation]
    set orient [$inst getOrient]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block [dict get $twins $twin_name] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    $scan_inst setOrient $orient
    $scan_inst setLocation {*}$location
    incr swapped
}

# Check that no plain flop is left
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^DFF} $master_name]} {
        utl::error FLW 11 "Flop [$inst getName] ($master_name) has no scan twin."
    }
}
puts "Scan swap: $swapped flops replaced by scan flops"
