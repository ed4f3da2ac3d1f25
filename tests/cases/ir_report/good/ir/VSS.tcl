# ----------------------------------------------------------------------------
# VSS.tcl
# VSS sources for the IR report selftest
# ----------------------------------------------------------------------------
set ::so::net "VSS"
set ::so::volts "1.2"
set ::so::sources [list [list "TopMetal1" [list "35000" "0" "55000" "20000"]] [list "TopMetal1" [list "35000" "60000" "55000" "80000"]]]
