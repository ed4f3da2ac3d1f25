# ----------------------------------------------------------------------------
# port_net_names.tcl
# The port-name check of the netlist view, on a placed design and on the
# same design with a planted fault
# ----------------------------------------------------------------------------

# Reads WRANGEL_CHECK_DB. Passes when the design has no misnamed net and
# the planted one is found; any other outcome is an error.

source flow/settings.tcl
source flow/settings_back_end.tcl
source flow/back_end_procs.tcl

read_db $::env(WRANGEL_CHECK_DB)
set block [ord::get_db_block]

set found [misnamed_port_nets $block]
if {[llength $found]} {
    error "misnamed port nets in [set ::env(WRANGEL_CHECK_DB)]: $found"
}
puts "pass: no net carries the name of a port it is not on"

# The fault: scan_out[0]'s own net renamed, and another net given its name
set port [find_port scan_out\[0\]]
[$port getNet] rename planted_scan_out_net
set other [lindex [lsearch -all -inline -not [lmap n [$block getNets] {
    expr {[$n isSpecial] || [llength [$n getBTerms]] ? "" : $n}
}] ""] 0]
$other rename [$port getName]
set found [misnamed_port_nets $block]
if {$found ne [list [$port getName]]} {
    error "the planted misnamed net was not found (found: $found)"
}
puts "pass: the planted net [$port getName] was found"
