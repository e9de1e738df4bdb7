# Bergamot-GRF

Bergamot-GRF is the register file cluster of one GPU core in ASAP7 at 1.0 GHz.
It holds the 256-bit registers of four execution units (EUs), reads two operands
and takes one pipe writeback and one send return per EU per cycle, and keeps the
scoreboard that orders reads behind outstanding writes. Each thread of an EU
has its own issue queue, and the oldest request of any thread that may go is
granted. The top level, `bergamot_grf` (486 x 386 um), places four copies of
one hardened partition, `grf_partition` (233 x 172 um, eight 64x256 SRAMs
each), around a central spine, with the send-return unit (four 64x64 two-port
SRAMs) and the AXI4-Lite registers in a strip on the south edge.

![Top level after routing, its repair rounds and the endpoint repair, run t36](runs/pictures/bergamot_grf_t36_routed.png)

## Status

The design at this commit is not signed off: no `make signoff` has yet run
in one piece on its scripts, which are those of `26ab212`. The figures below
are of runs p31, t36 and t36kit, where every sign-off run gave SIGNOFF PASS
and every project check passed, but those runs are not one `make signoff`:
the endpoint repair (`2801539` to `29c7a72`) was pulled into a `make
signoff` started at `8125358` while it ran, the top's kit update was
stopped within it and its endpoint repair run again at `26ab212` by `make
top-kit-stage THREADS=8`, and the top's kit sign-off and both sets of the
project's checks were run by hand with the same commands (runs/release.rst,
runs p31, t36 and t36kit).

`make signoff THREADS=12 SIGNOFF_FLAGS=--record` from a clean checkout of
`09d120b` with an empty build folder (run p32, runs/release.rst) was stopped
at 06:07, 5 h 46 min after it started, before its end, because the machine was
not available for the rest of the run. On this machine (15 cores at 2.0 GHz)
the partition's layout alone took 3 h 56 min, against 2 h 17 min in run p26,
so the whole target takes well over six hours here. Up to its stop the run
repeated the figures of p31, p31kit and t36 where it reached them: the
partition's repair stage (setup +20.1 ps, hold -1.1 ps after round 1), its
kit update (59 cells added, setup +14.8 ps, hold +9.2 ps), and the top's
first repair round (setup +11.1 ps, hold -19.1 ps). The partition's sign-off run had passed 23 of its checks, none failed, and had not ended.

Runs p31, t36 and t36kit, which the table below reports:

- Partition p31: SIGNOFF PASS on `signoff/grf_partition.toml`, 27 passed:
  setup +20.4 ps at SS, hold +6.3 ps at SS and +8.8 ps at FF, the port
  registers within 33.4 ps of their mean (p30's figures again, on the same
  scripts).
- Partition kit update p31kit: SIGNOFF PASS on `signoff/grf_partition_eco.toml`,
  28 passed: setup +14.5 ps at SS, hold +8.4 ps at SS and +10.0 ps at FF.
- Top t36: SIGNOFF PASS on `signoff/bergamot_grf.toml`, 29 passed: setup
  +6.3 ps at SS, hold +4.5 ps at FF in func and +2.5 ps in shift, the port
  registers' window 28.2, 10.4 and 23.2 ps at SS, TT and FF. After the
  repair rounds (t35's figures again), the endpoint repair put one BUFx2
  delay cell in front of partition 1's `issue_thread[0]` pin, the hold miss
  of t35 (-4.8 ps at FF).
- Top kit update t36kit: SIGNOFF PASS on `signoff/bergamot_grf_eco.toml`,
  30 passed: setup +3.0 ps at SS, hold +2.0 ps at FF in func and +1.9 ps in
  shift, the port registers' window 23.8, 16.3 and 28.9 ps. Its endpoint
  repair took three buffers out of the output path from EU3's reset
  synchronizer to `eu3_issue_ready`, which had run north to where the
  synchronizer's second stage once stood and back south (t35kit: -6.3 ps
  at SS), and moved two buffers of `eu1_issue_thread[0]`'s path to RVT.
- The project's checks on p31 and t36 (`make signoff-checks-frozen`) and on
  p31kit and t36kit (`make signoff-checks-kit`) pass, run by hand after
  the sign-off runs: floorplans, four-state reset, scan shift through all
  24 chains, SLVT share, port-register clocks, banned cells (none at either
  level), macro places and grid unchanged by the kit update, and flat timing
  in every mode and corner (hold +3.4 ps on t36 and +0.9 ps on t36kit at the
  fast corner in func).

CI (`.ci/run` with an empty HOME on a clean clone) passed at `b302c81` in
12.7 minutes and at `09d120b` in 29.5 minutes, beside run p32's layout and
sign-off runs; the commits after it change records and documents only.

The run records are in runs/release.rst (these runs and the empty-folder
runs before them) and runs/closure.rst (the runs before those), and every
run is in the table of runs/index.rst. Each row still open stands in
`signoff/pending` with its figure and cause.

| Target | Value | Measured | Run, commit |
|---|---|---|---|
| Reads per EU per cycle, sustained workload | at least 1.6 | 1.892 (sign-off bench and goal, both levels, p31 and t36); 1.890 (`make bench`); reference model 1.896 and 1.903 (seeds 1 and 2) | p31, t36, `8eac944` |
| Request to operand, granted at once | at most 5 cycles | 5 (sign-off bench, p31) | p31 |
| Scoreboard check and set | one cycle | one cycle, dependent request of the same thread in the next cycle checked by the bench (`dependent` run) | `7501ac6` |
| Bench, coverage, mutants | sign-off bars | bench 15 of 15 items, coverage 100% of 711 lines and 258 branches, top mutants 30 of 30 and 20 of 20 control, gate-level bench 24 of 24 (t36, t36kit); the partition's bench, coverage, mutant and gate-level bench checks pass (p31, p31kit) | p31, t36, t36kit |
| Protocol models | pass within 5 minutes | both pass (message 3,483,216 states in 117 s, pipeline 1,463,800 in 159 s, two threads beside a layout run), every seeded fault caught, pipeline faults 9 and 10 (younger late read or load granted while the oldest ready head waits) included | `8d3bca4` |
| Core clock, partition, func | 1.0 GHz, WNS >= 0 | +20.4 ps at SS, +114.1 ps at TT, +161.6 ps at FF (SIGNOFF PASS, p31); kit update with the raised capacitance +14.5, +109.8, +157.4 ps (SIGNOFF PASS, p31kit) | p31, p31kit |
| Core clock, top, func | 1.0 GHz and 500 MHz | +6.3 ps at SS, +83.1 ps at TT, +116.7 ps at FF in func, +2.64 ns at SS in shift (SIGNOFF PASS, t36); kit update with the raised capacitance +3.0, +120.3, +171.8 ps (SIGNOFF PASS, t36kit) | t36, t36kit |
| Partition utilization | 52% | 49.8% of the core with macros at placement (floorplan check, p31); core 228.6 x 167.7 um (38,335 um2 of rows), die 233 x 172 um | p31 |
| Channels between partitions | at most 12 um | 12.00 um spine, 11.94 and 11.55 um column gaps (floorplan check) | t36 |
| Static IR drop | 3% (0.8% partition, 2.2% top) | partition 0.38% on VDD and 0.37% on VSS (p31; p31kit the same); top 1.18% on VDD and 1.98% on VSS, fed from the bump points (t36; t36kit 1.18% and 1.99%); summed over the two levels 1.56% on VDD and 2.35% on VSS (t36kit 2.35%), under 3% per rail | p31, t36, t36kit |
| Register arrival at port registers | within 50 ps of the mean | partition 33.4, 28.4 and 26.3 ps at SS, TT and FF (p31), 35.9, 30.6 and 28.3 ps with the raised capacitance (p31kit); top 28.2, 10.4 and 23.2 ps on 275 port registers (t36), 23.8, 16.3 and 28.9 ps (t36kit) | p31, p31kit, t36, t36kit |
| Hold | 8 ps uncertainty, every corner | partition +6.3 ps at SS, +9.8 ps at TT, +8.8 ps at FF (p31), +8.4, +12.4, +10.0 ps (p31kit); top +26.2, +16.8, +4.5 ps in func and +8.3, +4.2, +2.5 ps in shift (t36); kit update +25.9, +16.8, +2.0 ps in func and +12.6, +7.2, +1.9 ps in shift (t36kit) | p31, p31kit, t36, t36kit |
| Clock slew | 60 ps at TT | partition 32.0 ps (p31), 34.0 ps (p31kit); top 34.2 ps (t36), 35.7 ps (t36kit) | p31, p31kit, t36, t36kit |
| Slew and capacitance | 320 ps | both levels pass; partition worst 285.4 ps at SS (p31), 287.7 ps (p31kit); top 240.3 ps at SS (t36), 263.0 ps with the raised capacitance (t36kit) | p31, p31kit, t36, t36kit |
| Routing, DRC, LVS | no violations | both levels routed with no violations, DRC and LVS pass at sign-off (p31, p31kit, t36, t36kit) | p31, p31kit, t36, t36kit |
| SLVT share | at most 35% per level | partition 13.1% of 48,084 cells, none of 7,102 scan flops SLVT; top 2.9% of 24,733 cells, none of 2,086 scan flops SLVT (project's check on p31 and t36); p31kit 13.1% of 48,143 and t36kit 2.8% of 25,605 | p31, t36 |
| Cells, all levels | about 110,000 | partition 48,084 placed standard cells after its repair stage, 38,757 after synthesis (p31); top 24,733 (t36), 25,605 after the kit update (t36kit); about 217,000 in all (limits_planned_cells) | p31, t36, t36kit |
| Macros | 36 | 36 (32 x 64x256, 4 x 64x64) | |
| Scan chains, four-state reset | every chain shifts, no unknown control output | partition chains shift (4 chains of 1,776, 1,776, 1,776 and 1,774 flops, p31) and the top's 20 chains (t36); the four-state check passes (44 signals, three reset orders) | p31, t36 |
| Flat timing | every mode and corner | passes on p31 and t36: setup +6.9 ps slow and +116.7 ps fast in func, hold +17.7 ps slow and +3.4 ps fast in func and +2.9 ps fast in shift; on p31kit and t36kit: setup +3.7 ps slow and +169.3 ps fast in func, hold +17.9 ps slow, +0.9 ps fast in func and +0.7 ps fast in shift | p31, t36, p31kit, t36kit |

Open, by class:

- Sign-off in one piece: no `make signoff` has run in one piece on the
  scripts of this commit (Status); run p32 was stopped after 5 h 46 min with
  the top in its second repair round.
- The hand-off views (`make handoff`, doc/integration.rst) are of the RTL
  before `3b5e8d0` (runs p26, t33, p26kit and t33kit); they were not
  written again for p31, t36, p31kit and t36kit. The top's own views keep
  `write_timing_model`'s input check arcs without the derates, which the
  partition's carry, and their clock insertion in doc/integration.rst is
  t32's.
- Setup margin at SS is under the 30 ps that the plan keeps for the kit
  update: partition +20.4 ps (+14.5 ps after the kit update), top +6.3 ps
  (+3.0 ps after it). The top's binding paths are EU inputs into the
  partitions, whose derated views ask up to 272 ps of hold at the partition
  pins: `eu1_issue_thread[0]` holds +2.0 ps at FF and +3.0 ps of setup at SS
  after the kit update, with no delay cell left to move between them.
- The flow's two-corner sessions count the port budgets from one register
  for both corners, about 5 ps from the mean at each, where sign-off picks
  one a corner: the stage read hold -3.5 ps on `eu1_issue_thread[0]` in
  t36kit where sign-off read +2.0 ps. The endpoint repair's targets (hold
  0 ps after the rounds, -3 ps after the kit stage) are set from that gap,
  measured on t35, t35kit and t36kit only.
- The endpoint repair judges a repeater on the placement estimate, which
  lay 40 ps or more from the routes on the top's long nets (t36kit's first
  and second tries); after the kit stage it takes buffers off the way out
  of a failing path instead. The frozen stage's setup step, which has not
  yet acted on any run, still judges repeaters on the estimate.
- In p30's and p31's tree stage two leaves of write-buffer entry 3 (+43.9
  to +45.4 ps in the estimate) found no earlier feed that helped, and the
  stage's feed choice counts 0.3 ps per um, a figure taken from p29's
  corner trunk (48 ps over about 70 um of a loaded net), not measured over
  the tree. Its `registers_below` repeats the walk of `branch_registers` in
  flow/clock_branches.tcl (listed by `duplicates`); folding them changes
  the tree stage's script and so the partition's stamps.
- The repair stage's window report at each corner (FLW-0983) reads the slow
  and fast corners only; TT is judged by sign-off alone.
- Cells: 48,084 standard cells in the routed partition and 24,733 at the
  routed top, so the whole design stays far above the requirements' 110,000
  (limits_planned_cells).

## RTL freeze

The RTL is frozen at `318f020`. The changes since the first freeze
(`4eb0a29`), each with its reason:

- `66fa2f5`: the MODE registers take no request from the AXI slave before its
  reset has reached it (sign-off's gate-level bench from all ones, design
  review row 29).
- `eb3cd5a`: issue per thread. One request that waited on the scoreboard held
  every thread of its EU, which limited the sustained workload to 1.244 reads
  per EU per cycle (design review rows 22, 26 and 30 to 35). The banks' write
  data now leaves a register in each channel, loaded in the arbitration cycle
  (setup -42.4 ps at sign-off, run p10). The top registers the AXI write
  request on `clk` before the MODE registers decide (setup -55.9 ps, run t18),
  so MODE and ERROR write responses come one `axi_clk` cycle later.
- `13707df`: the issue queue heads load through a data enable instead of a
  clock gate, whose enable missed by 158 ps after the tree (run p11).
- `43d001d`: every queue slot keeps a pending flag for each enabled register,
  and only the arrival register looks the scoreboard up. The check cycle
  missed setup by 110.1 ps at sign-off on run p17, 835 of its worst paths
  starting at the heads' scoreboard lookups (design review row 36). The bench
  results are unchanged, and placed timing moved from +3.9 to +27.9 ps with
  48,490 instances against 58,813.
- `3b5e8d0`: a request whose registers were free could wait without bound
  while younger requests of other threads kept making late reads in its
  banks, each late read failing it again in the next cycle (the `banks`
  run's late-wait parts fail on the RTL before it). When the oldest ready
  queue head fails conditions 4 or 5 of the check stage, no younger late
  read or load is granted in that cycle. Synthesis went from 38,097 to
  39,033 cells.
- `318f020`: the hold applies to every late read and load without the age
  compare, since no candidate older than the waiting head is eligible, so
  the grants are unchanged. The partition missed setup on the grant path in
  the repair stage of run p27 (-6.2 to -15.2 ps at SS), and the trial
  through the tree read -26.8 ps against p27's -50.8 ps, with 38,765 cells.

Both levels took the RTL of `3b5e8d0` and `318f020` by new runs from
synthesis (the partition from p27, the top from t34), not by a patch on the
old layout, so no ECO script or patch of the old layout stays in the tree;
the kit update and the endpoint repair are stages of every run.

The partition outline is a 233 x 172 um die with a core inset by 2.16 um
(228.7 x 167.7 um), measured at 52.0% placed utilization (run p11) and
51.8% (run p12) before `43d001d`, and at 49.8% after it (its first
placement, the floorplan check's 52% +/- 3% passes). Later RTL changes need a reason from a
report, a review or a failing test.

## Using the repository

Tools: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts
with the ASAP7 platform, Yosys with `read_slang`, OpenROAD and OpenSTA, KLayout,
Verilator 5, Icarus Verilog 13 and, for `make model` only, rumur (Debian package
`rumur`).

| Command | Does |
|---|---|
| `make ci` | The test command: sign-off's lock, design, bench, mutant and coverage checks at both levels, the partition through placement (without its setup repair) with its floorplan check, the top's floorplan on the placed partition's views with its floorplan check, and the early constraint checks at both levels |
| `make signoff` | Both levels from a clean checkout to GDS, the frozen design (each level through its repair stage) and its kit update, each level's whole `signoff run` and the project's own checks on both designs, side by side where the steps allow; a status file per step in `build/signoff_status/`, and the target fails at the end if any step missed. It took 4 h 31 min at `THREADS=12` at `d791dd3` (runs p26 and t32); on a machine of 15 cores at 2.0 GHz the partition's layout alone took 3 h 56 min (run p32) |
| `make bench` | The twelve bench runs in Verilator, outside sign-off |
| `make throughput-model` | The reference model's figure for the sustained workload |
| `make model`, `make model-faults` | The Murphi message and pipeline models, and their seeded faults |
| `make partition-place`, `partition-cts`, `partition-grt`, `partition-route`, `partition-final` | The partition's flow by stage |
| `make partition-views` | The routed partition's LEF and its Liberty views, one corner a session, the three side by side, each view's input checks then timed again with the SDC's derates |
| `make partition-eco`, `make partition-eco-views`, `make top-eco` | Repair on a routed level that keeps every untouched net's wires, at the top followed by the endpoint repair (delay cells and repeaters for the endpoints that repair leaves), then its final report, GDS and views (variant `eco`, which sign-off and the top use) |
| `make handoff` | GDS, netlists, SPEF, SDC by mode, LEF and Liberty (SS, TT, FF) of both levels and the pin order files, for the frozen design and for the kit update, in `build/handoff/frozen/` and `build/handoff/kit/` with a manifest each |
| `make kit-banned-cells`, `make kit-capacitance` | The kit update's banned cells and raised capacitance, derived from the installed kit |
| `make banned-cells-partition`, `make banned-cells-top` | Count banned cells in a level's netlist |
| `make partition-kit`, `make top-kit`, `make macro-places-partition`, `make macro-places-top` | The kit update's ECO on the frozen databases (variant `kit`, signed off by `signoff/*_eco.toml`; at the top followed by the endpoint repair), and the check that macros and the grid did not move |
| `make top-place`, `top-cts`, `top-grt`, `top-route`, `top-final` | The top's flow by stage |
| `make partition-timing`, `make top-timing` | Placed timing reports |
| `make partition-picture`, `make top-picture` | Layout pictures |
| `make top-sources` | The bump feed points for the top's IR analysis (generates `signoff/bergamot_grf_sources.toml`) |
| `make check-floorplan-partition`, `make check-floorplan-top` | The floorplan and scan checks |
| `make four-state` | Icarus reset simulation of the RTL as Yosys elaborates it, in which no control output may be unknown after reset |
| `make scan-shift-partition`, `make scan-shift-top` | Shift a pattern through every scan chain of a level's netlist |
| `make cell-flavour-partition`, `make cell-flavour-top` | SLVT share and SLVT scan flops per level |
| `make port-clock-partition`, `make port-clock-top` | Clock arrival at port registers against the mean, per corner |
| `make flat-timing` | Both netlists with each level's parasitics, every mode and corner |

Each of the project's own checks ends on PASS or FAIL and has a bad input under
`tests/cases` that it is seen to fail on (the `check-*-case` targets). `build/`
may be a link to a cache folder. Every result is rebuilt from the committed
files.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `models/` | Behavioural models of the two SRAM macros |
| `tb/` | Self-checking testbench, reference model, workload definition |
| `constraints/` | SDC per level and mode |
| `flow/` | Flow settings, hook scripts and pin-order files per level |
| `model/` | Murphi models |
| `designs/`, `signoff/` | Sign-off inputs, locked limits and the pending list |
| `doc/` | Specification, interface, design review, integration notes, models |
| `runs/` | Run table, run records and layout pictures |
| `tests/` | The project's own checks and their bad inputs |

Figures in this file come from the runs named in the table; the run table in
`runs/` lists every run with its commit.
