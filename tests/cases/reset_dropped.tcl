# RTL copy with the reset of mem_req_valid removed

lassign $argv out_dir
set sources [lrange $argv 1 end]
file mkdir $out_dir

# Copy every file and drop the clear of head_valid under the reset of hiu_mem_issue
set dropped 0
foreach source $sources {
    set copy [file join $out_dir [file tail $source]]
    set handle [open $source]
    set text [read $handle]
    close $handle
    if {[file tail $source] eq "hiu_mem_issue.sv"} {
        set dropped [regsub {(if \(rst\) begin\n)\s*head_valid <= 1'b0;\n} $text {\1} text]
    }
    set handle [open $copy w]
    puts -nonewline $handle $text
    close $handle
    puts $copy
}
if {$dropped != 1} {
    puts stderr "FAIL: the reset of head_valid was not found in hiu_mem_issue.sv"
    exit 1
}
