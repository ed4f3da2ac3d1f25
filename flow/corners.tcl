# ----------------------------------------------------------------------------
# corners.tcl
# Slow and fast Liberty views
# ----------------------------------------------------------------------------

# The views that sign-off reads (settings.tcl). The SRAM views are the
# kit's, whose A_DOUT capacitance limit needs no run-time rewrite.
define_corners slow fast
foreach lib $slow_libs {
    read_liberty -corner slow $lib
}
foreach lib $fast_libs {
    read_liberty -corner fast $lib
}
