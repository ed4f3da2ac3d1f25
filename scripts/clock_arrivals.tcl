# ----------------------------------------------------------------------------
# clock_arrivals.tcl
# Clock arrival of every core_clk register and the tree path above it
# ----------------------------------------------------------------------------
#
# An analysis script, not a check and not part of make. It writes one line
# per register of the clock: register, arrival at its clock pin at the slow
# corner in func (ns), and the cells above it up to the clock's source, each
# as name:cell:arrival at its output. A register behind an inverted clock
# counts from its falling edge, as in scripts/check_layout.tcl.
#
#   WRANGEL_ARRIVAL_DB          database to read
#   WRANGEL_ARRIVAL_PARASITICS  placement, global_routing or a SPEF file
#   WRANGEL_ARRIVAL_OUT         file to write
#   WRANGEL_ARRIVAL_CLOCK       clock (core_clk)
#
# scripts/clock_arrivals.py summarises and compares such files.

source flow/settings.tcl
source flow/settings_back_end.tcl
source flow/queries.tcl
source flow/back_end_procs.tcl

foreach name {WRANGEL_ARRIVAL_DB WRANGEL_ARRIVAL_PARASITICS WRANGEL_ARRIVAL_OUT} {
    if {![info exists ::env($name)]} {
        error "clock_arrivals.tcl needs $name"
    }
}
set arrival_db  $::env(WRANGEL_ARRIVAL_DB)
set parasitics  $::env(WRANGEL_ARRIVAL_PARASITICS)
set out         $::env(WRANGEL_ARRIVAL_OUT)
set clock_name  [setting_from_env WRANGEL_ARRIVAL_CLOCK core_clk]
if {![file exists $arrival_db]} {
    error "no database $arrival_db"
}
set_thread_count [setting_from_env WRANGEL_THREADS 1]
read_db $arrival_db
set block [ord::get_db_block]

define_corners slow
foreach lib $slow_libs {
    read_liberty -corner slow $lib
}
wire_rc_every_scene
foreach line [kit_rc_lines set_layer_rc] {
    eval $line
}
switch -- $parasitics {
    placement {
        estimate_parasitics -placement
    }
    global_routing {
        # The global routes that the database holds as guides
        estimate_parasitics -global_routing
    }
    default {
        if {![file exists $parasitics]} {
            error "no SPEF $parasitics"
        }
        read_spef $parasitics
    }
}
set ::clock_tree_built 1
read_sdc $sdc(func)

set file [open $out w]
set count 0
foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[[sta::sta_to_db_master [get_lib_cells -of_objects $cell]] isBlock]} {
        continue
    }
    set rise [arrival $pin]
    if {$rise eq ""} {
        continue
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 0 || [get_name [lindex $clocks 0]] ne $clock_name} {
        continue
    }
    set clock [lindex $clocks 0]
    set value $rise
    set fall [get_property $pin arrival_max_fall]
    if {$fall ni {"" INF -INF} && $fall < $rise} {
        set value [expr {$rise - [get_property $clock period] / 2.0}]
    }
    set path {}
    set net [[sta::sta_to_db_pin $pin] getNet]
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
        set output [get_pins [$inst getName]/[[$driver getMTerm] getName]]
        lappend path [format "%s:%s:%.3f" [$inst getName] \
            [string map {sg13g2_ ""} [[$inst getMaster] getName]] [arrival $output]]
        set input [pin_of $inst A]
        if {$input eq "NULL"} {
            set input [pin_of $inst CLK]
        }
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    puts $file [format "%s\t%.4f\t%s" [get_full_name $cell] $value [join $path " "]]
    incr count
}
close $file
if {$count == 0} {
    error "no register of $clock_name has an arrival"
}
puts "clock_arrivals: $count registers of $clock_name written to $out"
