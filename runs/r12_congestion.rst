==========================================
Run 12: congestion map of the global route
==========================================

Run 12 is the first ``make signoff THREADS=6`` from a clean checkout
(stages to routing at e331310, the rest at 93b5601). This record is made
by ``flow/congestion_map.tcl`` (the ``make congestion-map`` target), run on
run 12's global-route checkpoint ``12_global_route.odb`` at one thread on
2026-12-23 with the flow of this commit. The checkpoint holds guides, not
the router's usage, so the script routes it globally again with the
stage's layer adjustments; the router then has nothing left to repair.

Router's own table (GRT-0096)
=============================

::

    [INFO GRT-0096] Final congestion report:
    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    ---------------------------------------------------------------------------------------
    Metal1               0             0            0.00%             0 /  0 /  0
    Metal2          559205        105379           18.84%             0 /  0 /  0
    Metal3          834950        240303           28.78%             0 /  0 /  0
    Metal4          703148         50963            7.25%             0 /  0 /  0
    Metal5          876123         88555           10.11%             0 /  0 /  0
    ---------------------------------------------------------------------------------------
    Total          2973426        485200           16.32%             0 /  0 /  0

No layer overflows. Metal3, which carries the horizontal runs between the
logic and the macro columns, is the fullest layer at 28.78%.

Heat map
========

``runs/r12_congestion.png`` is OpenROAD's routing-congestion heat map:
the usage of the fullest layer in each gcell, blue to red. Its table
(``congestion_map.csv``, not committed) over the 53,036 gcells outside
the macros:

::

    gcells outside the macros: 53036
    at or over 100% usage: 3971
    at or over 90% usage: 5330
    at or over 80% usage: 7626
    worst: 100.0% at x 244.8 y 14.4 um

The heat map counts the power stripes and the macro halos' blockages as
used, so the vertical red lines are the power grid's stripes, not
signal demand, and the 3,971 gcells at 100% are not overflow (the
router's table has none).

Reading
=======

- The signal demand gathers in three places, read off the picture to
  about 20 um: the channel west of macro column A (x from about 790 to
  880 um), the channel between macro rows at y from about 755 to 905 um,
  which runs across both columns to the east edge, and the gap between
  the two columns (x about 1,670 to 1,710 um). The bank ports' readout
  nets cross these channels on their way to the readout FIFO; the worst
  open setup path of run 12 starts at bank 0's ``readout_data_valid``
  (``signoff/pending``).
- The logic west of the macros is lightly used (blue to green).
- A congestion map of the ECO's route (runs 13 to 15) is not made: the
  ECO's global route is not kept as a checkpoint.
