# Clock tree preparation

set block [ord::get_db_block]

# Take the register files off their clock nets
# The tree builder would put the thirteen macros on a tree of their own, clocked well ahead of the flops that feed
# them, so they are put back on the register tree once it is built.
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin_name {wclk rclk} {
        set iterm [$inst findITerm $pin_name]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            utl::error FLW 101 "[$inst getName]/$pin_name has no clock net."
        }
        lappend ::macro_clock_pins [list [$inst getName] $pin_name [$net getName]]
        $iterm disconnect
    }
}
puts "Clock tree: [llength $::macro_clock_pins] macro clock pins taken off their nets"

# Build trees with LVT buffers and no rule of their own
# The double-width rule is given to every clock net after the tree, so that the leaf nets get it too.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
    -buf_list $::env(CTS_BUF_LIST) -root_buf [lindex $::env(CTS_BUF_LIST) 0] -apply_ndr none \
    {*}[expr {[info exists ::env(PNR_CTS_OPTIONS)] ? $::env(PNR_CTS_OPTIONS) : {}}]]
