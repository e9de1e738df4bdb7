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

![Top level after routing and its repair stage, run t33](runs/pictures/bergamot_grf_t33_routed.png)

## Status

The design at this commit is not signed off as a whole. The RTL changed at
`3b5e8d0` (the check stage's rule against a late-read wait, see RTL freeze)
and is frozen at `318f020`. Its partition is signed off: run p30 (`make
signoff THREADS=12 SIGNOFF_FLAGS=--record`, partition stages at `31e9860`
and `5295698`) gave SIGNOFF PASS on `signoff/grf_partition.toml`, 27 passed,
with setup +20.4 ps at SS, hold +6.3 ps at SS and +8.8 ps at FF, and the port
registers' clock within 33.4 ps of their mean. Two flow changes made the
partition converge: the tree stage gives leaves that hold late port
registers a branch of their own, fed earlier (the south-west corner's
operand registers went from +47 to about +5 ps in the estimate), and the
repair stage changes the tree only in its first round and only for port
registers past its 43 ps (p29's rounds had taken the latest port register
from +50.3 to +114.9 ps). The partition's kit update is signed off too
(p30kit: SIGNOFF PASS on `signoff/grf_partition_eco.toml`, 28 passed, setup
+14.5 ps at SS, hold +8.4 ps at SS and +10.0 ps at FF). The top on the new
RTL is not. Run t35 (repair stage at `23e1b6a` on t34's routed database)
moved EU3's reset synchronizer's second stage, whose 67 um of M3 clock wire
had put it 67.5 ps after the port registers' mean at FF in t34, beside its
first stage and onto that stage's clock. Sign-off on
`signoff/bergamot_grf.toml` gave SIGNOFF FAIL, 28 passed, failed: slack.
The port registers' window now passes at every corner (28.2 ps at SS, 10.4
ps at TT, 23.2 ps at FF), setup is +6.3 ps at SS, and the one miss is hold
at FF on one EU input, `eu1_issue_thread[0]` into partition 1: -4.8 ps in
func and -5.2 ps in shift, on a path with 34.8 ps of setup slack at SS. The
top's kit update of t35 (t35kit) fails sign-off too, 29 passed, on setup at
SS on the path from EU3's synchronizer to `eu3_issue_ready[2]` (-6.3 ps);
its hold passes (+0.7 ps worst). The project's checks ran on p30, p30kit,
t35 and t35kit, one by one: every check passes except flat timing, which on
t35 misses hold at the fast corner on the same EU input (-5.9 ps in func,
-6.3 ps in shift) and on t35kit misses setup on the same output path (-6.3
ps) and hold on that EU input by -0.0 and -0.4 ps.
See Open below and runs/release.rst, runs p30, t34 and t35.

The function checks of the new RTL pass: sign-off's lock, design, bench,
mutant and coverage checks at both levels, the twelve bench runs, and both
protocol models with their seeded faults. The top's mutant 25 (an age bit
of the reserved-candidate pick stuck at 1) is caught by the `banks` run's
reserved-candidate part, and the partition's control mutant 102 (a
same-register compare of the write arbiter) by the `drain` run's return
beside write-buffer entries, so that sign-off's mutant checks at `0c262bf`
caught every mutant at both levels.
CI (`.ci/run` with an empty HOME on a clean clone) passed at `28d5c29`
in 15 minutes, beside the top's kit sign-off run.

The last signed-off design is the RTL before `3b5e8d0` (`43d001d`), with
the figures below from `make signoff THREADS=12 SIGNOFF_FLAGS=--record` at
`d791dd3` on 2026-12-23 and both top sign-off runs made again at `1077874`.
The table's layout, timing and power figures are also that design's.

- Partition p26: SIGNOFF PASS on `signoff/grf_partition.toml`, 27 passed
  (setup +30.6 ps at SS, hold +4.5 ps at FF, port skew 37.6 ps).
- Partition kit update p26kit: SIGNOFF PASS on `signoff/grf_partition_eco.toml`,
  28 passed (setup +11.1 ps at SS, hold +5.8 ps at FF, no banned cell).
- Top t33: SIGNOFF PASS on `signoff/bergamot_grf.toml`. The repair stage
  now fits the leaf buffers of late port registers by timing, which took
  the port-register window from 57.6 ps (t32) to 30.7 ps at SS and 34.3 ps
  at FF. Setup +8.8 ps at SS, hold +1.2 ps worst (shift, TT).
- Top kit update t33kit: SIGNOFF PASS on `signoff/bergamot_grf_eco.toml`.
  Its stage now reads the port budgets again on the extracted routes
  before it repairs hold, which halved the cells it adds (978 against
  1,808) and kept the EU inputs' setup (+8.6 ps at SS; t32kit -15.1 ps).
  Port skew 40.2 ps worst (FF).
- The project's checks on p26 and t33 and on p26kit and t33kit pass:
  floorplans, four-state reset, scan shift through all 24 chains, SLVT
  share, port-register clocks, banned cells (none at either level), macro
  places and grid unchanged by the kit update, and flat timing in every
  mode and corner.

The run records are in runs/release.rst (these runs and the empty-folder
run before them) and runs/closure.rst (the runs before those), and every
run is in the table of runs/index.rst. Each row still open stands in
`signoff/pending` with its figure and cause.

| Target | Value | Measured | Run, commit |
|---|---|---|---|
| Reads per EU per cycle, sustained workload | at least 1.6 | 1.892 (sign-off bench and goal, both levels, CI at `8eac944`); 1.890 (`make bench`); reference model 1.896 and 1.903 (seeds 1 and 2) | `8eac944` |
| Request to operand, granted at once | at most 5 cycles | 5 (sign-off bench, p26) | p26 |
| Scoreboard check and set | one cycle | one cycle, dependent request of the same thread in the next cycle checked by the bench (`dependent` run) | `7501ac6` |
| Bench, coverage, mutants | sign-off bars | new RTL: bench 15 of 15 items, coverage 100% lines and branches (CI at `8eac944`); partition mutants 30 of 30 and 20 of 20 control, top mutants 30 of 30 and 20 of 20 control (mutant checks at `0c262bf`); gate-level bench not run on the new RTL (24 of 24 on p26 and t33) | `8eac944`, `0c262bf`, p26, t33 |
| Protocol models | pass within 5 minutes | both pass (message 3,483,216 states in 117 s, pipeline 1,463,800 in 159 s, two threads beside a layout run), every seeded fault caught, pipeline faults 9 and 10 (younger late read or load granted while the oldest ready head waits) included | `8d3bca4` |
| Core clock, partition, func | 1.0 GHz, WNS >= 0 | +30.6 ps at SS, +126.7 ps at TT, +171.8 ps at FF (SIGNOFF PASS, p26); kit update with the raised capacitance +11.1, +122.1, +167.8 ps (SIGNOFF PASS, p26kit) | p26, p26kit, `d791dd3` |
| Core clock, top, func | 1.0 GHz and 500 MHz | +8.8 ps at SS, +134.3 ps at TT, +182.3 ps at FF in func, +2.65 ns at SS in shift (SIGNOFF PASS, t33); kit update with the raised capacitance +8.6, +117.2, +166.2 ps (SIGNOFF PASS, t33kit) | t33, t33kit, `d791dd3` |
| Partition utilization | 52% | 51.1% at sign-off after routing and repair (p26); core 228.6 x 167.7 um (38,335 um2 of rows), die 233 x 172 um | p26 |
| Channels between partitions | at most 12 um | 12.00 um spine, 11.94 and 11.55 um column gaps (floorplan check) | t33 |
| Static IR drop | 3% (0.8% partition, 2.2% top) | partition 0.38% on VDD and 0.37% on VSS (p26; p26kit the same); top 1.18% on VDD and 1.98% on VSS, fed from the bump points (t33; t33kit the same); summed over the two levels 1.56% on VDD and 2.35% on VSS, under 3% per rail | p26, t33 |
| Register arrival at port registers | within 50 ps of the mean | partition 37.6 ps at SS (p26), 37.9 ps with the raised capacitance (p26kit); top 30.7 ps at SS, 26.6 ps at TT, 34.3 ps at FF on 275 port registers (t33; t32: 57.6 ps at SS); kit update 31.2, 32.4 and 39.8 ps (t33kit) | p26, p26kit, t33, t33kit |
| Hold | 8 ps uncertainty, every corner | partition +16.4 ps at SS, +14.4 ps at TT, +4.5 ps at FF (p26), +20.5, +16.4, +5.8 ps (p26kit); top +28.3, +16.9, +9.8 ps in func and +4.1, +1.2, +1.7 ps in shift (t33); kit update +28.7, +17.1, +3.4 ps in func and +8.1, +4.5, +3.0 ps in shift (t33kit) | p26, p26kit, t33, t33kit |
| Clock slew | 60 ps at TT | partition 47.5 ps (p26), 50.2 ps (p26kit); top 37.1 ps (t33), 39.7 ps (t33kit) | p26, p26kit, t33, t33kit |
| Slew and capacitance | 320 ps | both levels pass; top worst 243.4 ps at SS (t33), 266.8 ps with the raised capacitance (t33kit; t31kit: 333.8 ps) | p26, t33, t33kit |
| Routing, DRC, LVS | no violations | both levels routed with no violations, DRC 3 of 3 and LVS 7 of 7 pass at sign-off (p26, p26kit, t33, t33kit) | p26, p26kit, t33, t33kit |
| SLVT share | at most 35% per level | partition 16.7% of 49,099 cells, no SLVT scan flop; top 3.0% of 23,422 cells, none of 2,086 scan flops SLVT (project's check on p26 and t33; t33kit 3.0% of 24,400) | p26, t33 |
| Cells, all levels | about 110,000 | partition 49,099 placed standard cells after its repair stage, 38,089 after synthesis (p26); top 23,422 (t33); about 220,000 in all (limits_planned_cells) | p26, t33 |
| Macros | 36 | 36 (32 x 64x256, 4 x 64x64) | |
| Scan chains, four-state reset | every chain shifts, no unknown control output | partition chains shift (4 chains of 1,776, 1,776, 1,776 and 1,774 flops, p26) and the top's 20 chains (chains 0 to 3 of 512, 512, 512 and 550 flops, t33); the four-state check passes on the re-frozen RTL as Yosys elaborates it (44 signals, three reset orders) | p26, t33, `d791dd3` |
| Flat timing | every mode and corner | passes on p26 and t33: setup +8.6 ps slow and +180.1 ps fast in func, hold +28.0 ps slow and +4.5 ps fast in func and in shift; on p26kit and t33kit: setup +8.4 ps slow, hold +2.9 ps fast in func and +2.5 ps fast in shift (t31: hold -14.3 ps) | p26, t33, p26kit, t33kit, `d791dd3` |

Open, by class:

- The new RTL (`318f020`) at the top, with its kit update and the
  project's checks, by `make signoff` from an empty build folder; then
  release 1.0. t35's sign-off misses hold at FF by 4.8 ps (func) and 5.2 ps
  (shift) on `eu1_issue_thread[0]` into partition 1; the repair stage's hold
  repair left it at -9.3 ps in its own reading (RSZ-0064) though the path
  has room for one more delay cell. t35kit's sign-off misses setup at SS by
  6.3 ps from EU3's synchronizer to `eu3_issue_ready[2]`, whose output net
  now runs 110 um back from the moved register through a BUFx12f. The
  repair stage has no scripted step yet that mends a last endpoint by
  `insert_buffer`, and the kit stage none for that output path. The
  repair stage's window report at each corner (FLW-0983) reads the slow and
  fast corners only; TT is judged by sign-off alone. The top's steps were
  run one by one (`make top-eco`, `signoff run`, `make top-kit-stage`, the
  checks); a whole `make signoff` has not run on these commits. The partition
  is signed off (p30, p30kit); its setup margin at SS,
  +20.4 ps, is under the 30 ps that the plan keeps for the kit update. In
  p30's tree stage two leaves of write-buffer entry 3 (+43.9 to +45.4 ps in
  the estimate) found no earlier feed that helped, and the stage's feed
  choice counts 0.3 ps per um, a figure taken from p29's corner trunk (48 ps
  over about 70 um of a loaded net), not measured over the tree. Its
  `registers_below` repeats the walk of `branch_registers` in
  flow/clock_branches.tcl (listed by `duplicates`); folding them changes
  the tree stage's script and so p30's stamps.
- Setup at SS is +6.3 ps at the top (t35) and -6.3 ps after its kit update
  (t35kit; t33: +8.8 and +8.6 ps), where the plan keeps 30 ps for the kit
  update; the binding paths are EU inputs into the partitions, whose
  derated views ask up to 272 ps of hold at the partition pins, and the
  output path from EU3's reset synchronizer.
- The flow's two-corner sessions count the port budgets from one register
  for both corners, about 5 ps from the mean at each, where sign-off picks
  one a corner, so the top's hold repair on EU inputs works with up to 5 ps
  more than sign-off needs (t35: -9.3 ps in the stage against -4.8 ps at
  sign-off; t35kit: -4.6 ps against +0.7 ps).
- `make handoff` ran on p26 and t33 and on p26kit and t33kit (15:08 to
  15:41, doc/integration.rst); the top's own views keep
  `write_timing_model`'s input check arcs without the derates, which the
  partition's now carry, and their clock insertion in doc/integration.rst
  is still t32's.
- Cells: 49,099 standard cells in the routed partition and 23,422 at the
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
| `make signoff` | Both levels from a clean checkout to GDS, the frozen design (each level through its repair stage) and its kit update, each level's whole `signoff run` and the project's own checks on both designs, side by side where the steps allow; a status file per step in `build/signoff_status/`, and the target fails at the end if any step missed. It took 4 h 31 min at `THREADS=12` |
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
