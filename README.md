# Wrangel-RAS

Wrangel-RAS is the overlay rasterizer of a four-channel fast-frame
oscilloscope acquisition ASIC. It replays stored trigger segments of the
four channels in timestamp order and renders them into a 128 by 128
histogram of 15-bit saturating counts with sticky out-of-limit flags. It
is one flat block on IHP SG13G2 at 117.5 MHz, with ten single-port SRAMs,
full scan in eight chains, clock gating, and March C- memory BIST under
an IEEE 1149.1 TAP.

![Routed layout, run 39](runs/r39_layout.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and
registers are in [doc/interface.rst](doc/interface.rst), integration
notes in [doc/integration.rst](doc/integration.rst), and the review
table in [doc/design_review.rst](doc/design_review.rst).

## Status

Run 40 gives SIGNOFF PASS at head: one call of `make signoff
THREADS=14` in a fresh clone of f2a47a3 with an empty build, every stage
at 14 threads, 29 checks passed, with lock, frozen, levels, faults and
record not applicable. Its databases, views and runs/signoff.csv equal
run 39's (the GDS but for its dates), so every figure below is both
runs'. Head's flow, views and constraints are f2a47a3's: the flow
commits of runs 42 to 45 are reverted (90606a3).

- Setup is +0.050 ns in func at slow, on bank 0's read-modify-write.
- Hold is +0.033 ns at worst, on the output `ahb_hrdata[19]` in shift at
  fast.
- The own checks pass except the register skew of core_clk: 1.015 ns at
  slow against the 0.43 ns target of plan Section 11.6. Runs 37 and 38
  read 0.959 ns. Run 41 found its causes; runs 42 to 45 routed its
  trial tree and balanced the registers on the extraction in the ECO
  (runs/r42_register_skew.rst). Run 45 ended at 0.843 ns with setup
  missed on an SRAM data-input path. Run 47, the last stage balanced by
  hand on run 40's ECO route, ended at 0.701 ns at slow with setup met
  on its estimate, and was not signed off. None of it is in the flow.

So `make signoff` exits with a failure. The skew item stays in
signoff/pending after more than three attempts (runs 35, 41, and 42 to
45). The design is signed off by `signoff`, but not against that own
target. Release 1.2 (below) is run 39.

How the runs were made:

- Run 37 was the first `make signoff` of head's back end from a fresh
  clone with an empty build. Synthesis through global routing ran at 7
  threads, the rest at 14, in three calls of `make`; no stage input
  changed between them.
- Run 38 ran `eco_post` and every later stage again on run 37's build.
- Run 39 ran the ECO route and every later stage again on run 37's
  build, at 14 threads.
- Run 40 ran every stage from an empty build in one call of `make`, at
  14 threads, in 11,705 s (3 h 15 min) of wall time.

runs/signoff.csv holds run 39's figures, which run 40's `--record`
wrote again unchanged. runs/r40_one_make_signoff.rst is run 40's record
(stage times, repeatability), runs/r41_clock_skew_cause.rst the skew
analysis and trial, runs/r42_register_skew.rst runs 42 to 47 (the
trial routed, the skew step on the extraction, their flow changes in
runs/r42_register_skew.diff and runs/r47_post_balance.diff), runs/r39_incremental_eco_route.rst run 39's record, with run 38's in
runs/r38_eco_post_sizing.rst. runs/r37_clean_build.rst holds run 37's
stage times, congestion map and worst paths.

What changed from run 37:

- **Run 38 (2d49b03): `eco_post` no longer buffers weak drivers, and
  it sizes with a setup margin of 0.12 ns.**
  - On run 37, the three buffers that the weak-driver repair put on
    bank 3's read-modify-write read +0.094 ns in their trials.
  - Once routed they gained nothing, since the trial estimates the
    driver's new net at the buffer's pin. The path missed at sign-off
    by -0.009 ns.
  - With sizing alone, the path's `sg13g2_buf_1` becomes a
    `sg13g2_buf_2`, and the path read +0.068 ns at sign-off.
- **Run 39 (45b25e3): the ECO route keeps the wires of every net that
  the ECO left alone.**
  - 5,293 of 41,517 nets are routed again.
  - The stage took 2,225 s against 8,042 s.
  - `eco_post`'s extraction read setup +0.032 ns before repair, against
    -0.003 ns after the whole reroute.

RTL freeze is declared at commit abdc34c, the last RTL change. The west
edge takes the controller's pin order of flow/pin_order.txt.

Table 1 gives each target against its measured result from run 39
(sign-off at commit d493c37), the run recorded in runs/signoff.csv; run
40 (f2a47a3) measured the same figures. The
bench, gate-level, IR and power figures are that run's sign-off.
doc/checklist.rst, generated from the same run, lists 35 targets with
the electrical limits, the register skew of each clock and the SRAM
leads; 34 are met.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Rate at one sample per column | 4.0 samples per clock | 4.0 | run 39, bench `test=workload` |
| Rate over the decimation mix | 3.5 samples per clock | 4.0 | run 39, bench `test=mix` |
| Bench, coverage, mutants | pass | pass (survivors 9, 18, 93, 101, 107 argued in plan Section 12.5) | run 39 |
| Gate-level bench, synthesised and final netlists | pass | pass | run 39 |
| Setup, slow corner, both modes | slack >= 0 | +0.050 ns in func (bank 0 read-modify-write), +12.088 ns in shift | run 39 |
| Hold, slow, typical and fast corners | slack >= 0 | +0.059, +0.049, +0.033 ns (worst of both modes, output ports included) | run 39 |
| Clock-pin slew and port skew of every clock | sign-off's clocks | pass | run 39 |
| Electrical (slew, capacitance, fanout) | Liberty limits | 0 pins over in both modes at three corners | run 39 |
| Static IR drop per rail | 1.6% at the workload | 0.492% VSS, 0.491% VDD | run 39 |
| Power on `test=workload` | none | 97.30 mW | run 39 |
| Antenna violations | none | 0 nets | run 39 |
| PDK fill, density, DRC | clean | 0 markers | run 39 |
| LVS on the filled GDS with spares | clean | clean | run 39 |
| Decap share in every row | >= 5% of cell width | 5.9%, 0 rows short | run 39, scripts/check_layout.tcl |
| Spare group within 200 um of any site | yes | 195.6 um | run 39, scripts/check_layout.tcl |
| Clock skew, core_clk | 0.43 ns (5% of the period) | **1.015 ns slow, 0.521 ns fast** | run 39, scripts/check_layout.tcl |
| Clock skew, ahb_hclk and tap_tck | 0.83 and 0.6 ns | 0.352 and 0.177 ns | run 39, scripts/check_layout.tcl |
| SRAM clock lead | 0.70 to 1.50 ns | 0.82 to 1.27 ns slow | run 39, scripts/check_layout.tcl |
| Scan shift through every chain | 8 chains | 8 of 8 | run 39, scripts/check_scan_shift.sh |
| Memory BIST and TAP, final netlist | pass, faults detected | pass, 4 of 4 cases | run 39, scripts/check_bist_faults.sh |
| No unknown control output after reset | 0 | 0 of 15 | run 39, scripts/check_reset_x.sh |
| Outline and aspect | die within 1% of 4,190,101 um2, 1.485 to 1.515 | 4,190,101 um2, 1.494 | run 39 |
| Utilization | 52% | 53.65% routed | run 39, scripts/check_layout.tcl |
| Cell area | none | 754,333 um2 | run 39 |

The IR drop of run 37, with the current at each feed tap and the maps,
is runs/r37_ir_report.rst (run 34's is runs/r34_ir_report.rst). The
report and maps were not drawn again for runs 38 and 39, whose drop
differs from run 37's by less than 0.005 percentage points.

## Release

Release 1.2 is commit 36e5538 with run 39; its views, runs/signoff.csv
and checklist are those at that commit. `signoff run
signoff/wrangel_ras.toml --release` on run 39's build, in a clone at
36e5538, gives SIGNOFF PASS with 30 checks passed. record compares the
22 figures of that commit's runs/signoff.csv. lock, frozen, levels and
faults are not applicable. Its DRC notes that the kit's extra rules
were not run, since the design has over 10,000 cells. LVS and DRC treat
the SRAMs as black boxes. Release 1.2 is signed off by `signoff`, but
not against its own targets: core_clk register skew is 1.015 ns at slow
against 0.43 ns.

Release 1.1 is commit 46ba5ea with run 38, by the same command (30
passed). It has the whole reroute in the ECO route, and core_clk skew
0.959 ns at slow. Release 1.0 is commit 83e3f96 with run 34 (30
passed, core_clk skew 1.047 ns).

The hand-off views in views/ (LEF and the func timing models at three
corners, held by `[[rebuilt]]`) come from run 39's final database.
`make views` builds them with the GDS, netlists, SPEF, SDC and pin
table.

## Closed and open

Closed: specification, interface and review table; RTL of every unit
and the ten SRAMs; bench of twelve runs; RTL freeze; the outline at
freeze in the floorplan; the flow reading sign-off's Liberty files; DRC
with the fixed-grid fill; per-port tie cells (structure and scan chain
0); the memory BIST fault check on RTL and both netlists; mutants 17
and 94 caught by the bench, 9, 18, 93, 101 and 107 argued in plan
Section 12.5; the ECO on the extracted timing with sign-off's corner
capacitance and a new route; port buffers and decap in every row;
hand-off views at three corners, LEF and Liberty committed under
`[[rebuilt]]`, pin table, the IR report with tap currents that sum to
the drawn current, the checklist with causes, electrical limits and
register skew, and the integration notes; the congestion map (`make
congestion-map`, runs/r12_congestion.rst); the cause of the ECO's
router faults (extraction in the routing session, DRT-1010) and a
repair stage on the routed database (`eco_post`); clocks (port skew of
every clock in both modes, clock-pin slew), antenna and the SRAM leads;
hold at every corner in both modes (runs 32 to 39); setup in runs 32 to
34, 38 and 39 (run 37 missed by 0.009 ns, and `eco_post` now sizes
without weak-driver buffers, 2d49b03); electrical, by sharing out slow
tie nets (runs 34, 37 to 39); SIGNOFF PASS from `make signoff` (runs
34, 38 and 39) and from `--release` (run 34, release 1.0; run 38,
release 1.1; run 39, release 1.2); a tree stage that gives the same placement in every
session, with its register lists ordered by name (97dd94f); one `make
signoff` from an empty build, every stage at 14 threads, equal to run
39 to the byte (run 40); an ECO route that routes again only the nets
that the ECO changed (45b25e3, run 39).

Open:

- core_clk register skew (own check, 0.43 ns): 1.015 ns at slow and
  0.521 ns at fast in runs 39 and 40 (0.959 ns in runs 37 and 38, 1.047
  ns in run 34). It stays in signoff/pending, and `make signoff` exits
  with a failure on it. Run 41 (runs/r41_clock_skew_cause.rst) traced
  the spread: the balance step delays whole branches for the registers
  that the tree builder hangs on upper tree nets, its leaf list kept one
  register per leaf net, bank 7's request gate took 1.13 ns on its
  global route, and the estimates differ from the extraction by up to
  0.45 ns between branches. Runs 42 to 45 (runs/r42_register_skew.rst)
  routed run 41's trial tree, which read 1.058 ns on its extraction, and
  balanced the registers on that extraction in the ECO, by taking out
  balance buffers above late registers and delaying early branches. The
  step read 0.300 to 0.538 ns at the ECO and 0.684 to 0.940 ns after the
  ECO route. The changed clock nets routed up to 0.25 ns slower than
  their estimates, and the last stage as run there could only add
  buffers, since the resizer's buffer removal under its incremental
  global route stops it (GRT-0703). Run 44 ended at 0.861 ns at slow, with eight SRAM leads
  over 1.50 ns and setup -0.144 ns. Run 45, with every move bounded by
  setup room, ended at 0.843 ns, with setup -0.199 ns on
  `g_bank[0].u_bank_ram.u_macro/A_DIN[2]` and two 12 um rows without
  decap. Neither was signed off. The change is
  runs/r42_register_skew.diff, not in the flow. What is left:
  - a balance on sign-off's extraction that can also take buffers out.
    Run 47 did it by hand in the last stage, before its incremental
    route, on run 40's ECO route (runs/r47_post_balance.diff): 0.701 ns
    at slow and 0.575 ns at fast on its final database, with setup
    +0.095 ns on the stage's estimate and every other layout check
    passed. It was not signed off and is not in the flow;
  - registers of gated branches placed far from their branch
    (`g_bank[7].u_bank_port.readout_q` behind its own clock-pin slew
    buffer, 0.29 ns);
  - the registers at the SRAM interfaces, whose moves cost the SRAM
    data-input paths (runs 44 and 45).
- Run 40 is the first single `make signoff` from an empty build. It
  repeats run 39 at 14 threads. A flow change still needs two builds,
  since the views have to be committed before a recorded sign-off
  (`[[rebuilt]]` compares them).
- Tie cells on SRAM pins: the detailed placement stage groups tie loads
  by cell centre, so an SRAM's tie cell holds any of its pins from the
  SRAM's edge. `eco_post` shares out the slow ones; the grouping itself
  is unchanged, since a change there reruns every stage after it.
- `eco_post` runs one func session. Its shift session and a second func
  session stop with a segmentation fault in the incremental global
  route (`renew_nets`) on a database that `eco_post` wrote (run 32), so
  the flow leaves them out; the shift mode's hold is met without them.
- The resizer's buffer removal on the routed database stops the
  incremental global route (GRT-0703), and `replace_cell` on a net read
  from the SPEF stops the estimator (EST-0104). `eco_post` sizes only
  through `repair_timing`, and it removes no buffer. Bank 0's worst path
  keeps a chain of nine `rebuffer` buffers.
- Run 32, whose route run 34 keeps, started detailed routing at -0.229
  ns estimated setup at global route, and run 37 (whose route runs 38
  and 39 keep) at -0.187 ns, against the +0.1 ns that the closure issue asks
  for.
- The RTL retime of the allocation path was not started; setup does not
  need it.
- The ECO route's detailed route still takes 18 iterations and four
  antenna rounds (2,225 s at 14 threads in run 39), not the few
  iterations that the closure issue asks for. The comment in
  flow/eco_route.tcl cites the first trial's 23 iterations.
- The worst hold of run 39 is an output port, `ahb_hrdata[19]` in shift
  at fast, at +0.033 ns (run 38: +0.070 ns on an input path).
- The kit's extra DRC rules were not run by the release (over 10,000
  cells).
- Saturation at 32,767 is covered by the unit test only.

## Tools

The project needs the installed tools of the `chip` machine: Yosys (with
read_slang), OpenROAD, Verilator, Icarus Verilog, KLayout, Magic,
Netgen, the IHP SG13G2 kit under `$PDK_ROOT`, and `signoff`, the
project's sign-off command. `make model` also needs the Debian package
`rumur`.

## Use

The test command, which CI runs, is:

    bash .ci/run

It runs the bench, coverage and mutants through `signoff`, the unit
test of the merge buffer and bank port, the flow through global
placement with its checks, the floorplan checks and their self-test,
the port-name check of the netlist view, the BIST fault check and its
self-test, the checklist and IR report self-tests, and the early
sign-off on the placed database.

| Command | Result |
|---|---|
| `make place` | synthesis through detailed placement in build/wrangel_ras/ |
| `make ci-flow` | synthesis through global placement with the CI checks |
| `make check-floorplan` | floorplan and scan targets on the placed database |
| `make gds` | back-end stages to the filled GDS |
| `make check-back-end` | scan shift, reset, BIST fault and layout checks on the final netlist and layout |
| `make views` | hand-off views and pin table from the final database |
| `make congestion-map` | global-route congestion picture, table and the router's overflow table |
| `make signoff` | the whole sign-off with `--record` and the own checks |
| `make model` | both Murphi models (outside CI) |
| `make unit` | merge buffer and bank port unit test, and its planted fault |
| `scripts/entries_study.sh` | bench rates for each merge entry count |
| `scripts/clock_arrivals.tcl`, `.py` | register clock arrivals with their tree path, and their spread (analysis, outside `make` and CI) |
| `signoff run signoff/wrangel_ras.toml` | the whole sign-off |

`build/` is a scratch folder and may be a link to a cache folder.
