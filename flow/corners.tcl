# ----------------------------------------------------------------------------
# corners.tcl
# Slow and fast Liberty views
# ----------------------------------------------------------------------------

# The kit's views, as sign-off reads them (settings.tcl); the run-time
# copies that rewrote the SRAMs' A_DOUT capacitance limit are no longer
# needed, since the kit's files write it as 0.064 pF.
define_corners slow fast
foreach lib $slow_libs {
    read_liberty -corner slow $lib
}
foreach lib $fast_libs {
    read_liberty -corner fast $lib
}
