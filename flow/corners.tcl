# ----------------------------------------------------------------------------
# corners.tcl
# Slow and fast Liberty views
# ----------------------------------------------------------------------------

# The SRAM views give A_DOUT a capacitance limit of 6.4e-14 pF, a unit slip
# for 64 fF that stops the resizer (RSZ-0169). The flow reads run-time copies
# with the limit written in pF.
proc flow_view {lib} {
    if {![string match *RM_IHPSG13_* $lib]} {
        return $lib
    }
    file mkdir $::build_dir/lib
    set copy $::build_dir/lib/[file tail $lib]
    set file [open $lib]
    set text [read $file]
    close $file
    regsub -all {max_capacitance(\s*):(\s*)"6.4e-14"} $text {max_capacitance\1:\2"0.064"} text
    set file [open $copy w]
    puts -nonewline $file $text
    close $file
    return $copy
}

define_corners slow fast
foreach lib $slow_libs {
    read_liberty -corner slow [flow_view $lib]
}
foreach lib $fast_libs {
    read_liberty -corner fast [flow_view $lib]
}
