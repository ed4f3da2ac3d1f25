# ----------------------------------------------------------------------------
# stale.tcl
# Stage rerun decision from the content of its inputs
# ----------------------------------------------------------------------------

# tclsh flow/stale.tcl check|record STAMP OUTPUT INPUT...
#
# An input is a file, hashed by content, or value:TEXT for a setting that
# reaches the stage from make. check exits 0 when OUTPUT exists and the
# inputs hash as recorded in STAMP, and 1 otherwise.

lassign $argv action stamp output
set inputs [lrange $argv 3 end]

set lines {}
foreach input $inputs {
    if {[string match value:* $input]} {
        lappend lines "$input"
    } elseif {[file isfile $input]} {
        lappend lines "[lindex [exec sha256sum $input] 0]  $input"
    } else {
        puts stderr "stale.tcl: input $input does not exist"
        exit 2
    }
}
set digest [join $lines \n]

switch $action {
    check {
        if {![file exists $output] || ![file exists $stamp]} {
            exit 1
        }
        set file [open $stamp]
        set recorded [read -nonewline $file]
        close $file
        if {$recorded ne $digest} {
            foreach line $lines {
                if {$line ni [split $recorded \n]} {
                    puts "  changed: [lindex $line end]"
                }
            }
            exit 1
        }
        exit 0
    }
    record {
        set file [open $stamp w]
        puts $file $digest
        close $file
    }
    default {
        puts stderr "stale.tcl: unknown action $action"
        exit 2
    }
}
