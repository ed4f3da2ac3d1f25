# ----------------------------------------------------------------------------
# final.def
# Die and units for the IR report selftest
# ----------------------------------------------------------------------------
VERSION 5.8 ;
DESIGN wrangel_ras ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 80000 ) ;
END DESIGN
