# ----------------------------------------------------------------------------
# VDD.tcl
# VDD sources for the IR report selftest
# ----------------------------------------------------------------------------
set ::so::net "VDD"
set ::so::volts "1.2"
set ::so::sources [list [list "TopMetal1" [list "10000" "0" "30000" "20000"]] [list "TopMetal1" [list "10000" "60000" "30000" "80000"]]]
