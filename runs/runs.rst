=========================================
Wrangel-RAS Runs
=========================================

Every run that decided something is listed in Table 1, with its record
beside this file. Timing is at the slow corner (1.08 V, 125 C) in
``func`` with 5% OCV and the 0.2553 ns setup uncertainty.

Table 1. Runs.

===== ============ ================ ======== ======== ======== ========== ===== =========== ===========
Run   Commit       Stage reached    WNS (ns) TNS (ns) Hold     Overflow   DRC   Instances   Area (um2)
===== ============ ================ ======== ======== ======== ========== ===== =========== ===========
01    ae48932      placement        -1.398   -16.674  -        -          -     49,299      2,189,521
02    0477717      placement        -0.003   -0.005   +0.069   0.100 (1)  -     33,515      2,054,412
03    211b3c4      detailed route   -3.871   -1438    -0.528   0          0 (2) 41,110      -
===== ============ ================ ======== ======== ======== ========== ===== =========== ===========

(1) Density overflow of the global placer; nothing was routed.
(2) Router violations; the GDS was not made, so DRC did not run.
Run 03 timing is sign-off's, on the routed database before ECO.
