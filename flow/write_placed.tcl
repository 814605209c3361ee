# Placed DEF and netlists

read_db $::env(ODB_FILE)
write_def $::env(DEF_FILE)
write_verilog -remove_cells {TAPCELL*} $::env(VERILOG_FILE)

# Remove the scan outputs for the equivalence check
# The RTL ties scan_out low while the stitched chains drive it, so the port is compared in neither design.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog -remove_cells {TAPCELL*} $::env(EQUIV_VERILOG_FILE)
