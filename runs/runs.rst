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
03    211b3c4      global route     -1.432   -429.883 +0.037   0          -     41,110      -
                   (detailed route
                   started)
===== ============ ================ ======== ======== ======== ========== ===== =========== ===========

(1) Density overflow of the global placer; nothing was routed.
Run 03 figures are estimates from global-route parasitics.
