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

![Top level after routing and its repair stage, run t32](runs/pictures/bergamot_grf_t32_routed.png)

## Status

Release 1.0 is not declared: the partition, frozen and after the kit
update, ends SIGNOFF PASS, and the project's flat timing now passes
in every mode and corner, but the top misses its port-register window by
7.6 ps on its core reset synchronizer, and the top's kit update misses setup
by 15.1 ps as well. The figures below come from one
`make signoff THREADS=12 SIGNOFF_FLAGS=--record` in a fresh clone with an
empty build folder on 2026-12-23 (runs p26, p26kit, t32, t32kit in
runs/release.rst). It started at 04:34 at `a4875bf`; `528ac18`, which
changes only the top's clock-tree hook, was pulled into the clone at 05:15,
before the top's first stage, so every stage ran on `528ac18`'s files. The
layout of both levels took 3 h 7 min (partition 2 h 17 min at twelve
threads, top 50 min at eight), and the whole run, sign-off runs and the
project's checks of both designs included, 4 h 31 min (04:34 to 09:05).
CI (`.ci/run`) passed on a clean clone of `f3935d7`, which holds these
records, in 11 minutes.

- Partition p26: SIGNOFF PASS on `signoff/grf_partition.toml`, 27 passed.
  Its repair stage ran four rounds and reproduced p25's figures.
- Partition kit update p26kit: SIGNOFF PASS on `signoff/grf_partition_eco.toml`,
  28 passed (setup +11.1 ps at SS, hold +5.8 ps at FF, no banned cell).
- Top t32: SIGNOFF FAIL on `signoff/bergamot_grf.toml` on clocks alone
  (28 passed): port skew 57.6 ps at SS against 50 on `u_core_reset`, whose
  leaf buffer hangs from a leaf of the strip's register tree (49.6 ps at
  FF, 44.3 ps at TT). Setup +10.4 ps at SS, hold +0.7 ps worst.
- Top kit update t32kit: SIGNOFF FAIL on `signoff/bergamot_grf_eco.toml`:
  setup -15.1 ps at SS on EU inputs that feed a partition through strings
  of hold buffers, and port skew 58.8 ps at SS and 54.8 ps at FF. Its slew
  now passes (263.2 ps worst against 320; t31kit: 333.8 ps), so the
  pending row for it was stale. Its run in the graph
  started before the partition's kit run had written its report, so power,
  IR and levels stopped on a missing file (the recipe now waits, `4cd2770`).
  Run again on the same databases at `4cd2770` with the new pending rows
  (09:00 to 09:42): SIGNOFF OPEN, 28 passed, open: slack and clocks; power
  451.4 mW, IR 1.18% on VDD and 1.98% on VSS.
- The project's checks on p26 and t32 pass (floorplans, four-state reset,
  scan shift through all 24 chains, SLVT share, flat timing in every mode
  and corner), except clock arrival at the top's port registers at the slow
  corner (the core reset synchronizer, +57.6 ps, and
  `u_send_return.ready`, +56.8 ps, against 50).
- The project's checks on the kit update (p26kit and t32kit) pass for
  banned cells (none at either level), macro places and grid (unchanged),
  scan shift, SLVT share and the partition's port registers; flat timing
  misses setup by 15.2 ps at the slow corner in func (the path that
  sign-off reads at -15.1 ps) and the top's port registers miss as above.

The earlier top, t31, ended SIGNOFF PASS on `c5ea94e`'s scripts; its
database went with the build machine. Two changes since then show first in
t32: the partition's views carry the SDC's derates in their input checks
(`flow/grf_partition/view_checks.tcl`), which closed flat timing (t31: hold
-14.3 ps) and ask the top for more hold at the partitions' inputs, and the
top's register tree has a root per region beside the clock port, which
closed the kit update's slew. Each miss stands in `signoff/pending` with
its figure and cause. The run records are in runs/release.rst (this run)
and runs/closure.rst (the runs before it), and every run is in the table of
runs/index.rst.

| Target | Value | Measured | Run, commit |
|---|---|---|---|
| Reads per EU per cycle, sustained workload | at least 1.6 | 1.898 (sign-off bench and goal, both levels, p26 and t32); 1.900 (`make bench`); reference model 1.905 and 1.907 | p26, t32, `528ac18`; `7501ac6`, `eb3cd5a` |
| Request to operand, granted at once | at most 5 cycles | 5 (sign-off bench, p26) | p26 |
| Scoreboard check and set | one cycle | one cycle, dependent request of the same thread in the next cycle checked by the bench (`dependent` run) | `7501ac6` |
| Bench, coverage, mutants | sign-off bars | bench 15 of 15 items, coverage 100% lines and branches, mutants 29 of 30 and 19 of 20 control, gate-level bench 24 of 24 (p26); top mutants 29 of 30 and 20 of 20 control, gate-level bench 24 of 24 (t32) | p26, t32 |
| Protocol models | pass within 5 minutes | both pass (message 3,483,216 states in 123 s, pipeline 1,357,587 in 133 s), every seeded fault caught | `eb3cd5a` |
| Core clock, partition, func | 1.0 GHz, WNS >= 0 | +30.6 ps at SS, +126.7 ps at TT, +171.8 ps at FF (SIGNOFF PASS, p26); kit update with the raised capacitance +11.1, +122.1, +167.8 ps (SIGNOFF PASS, p26kit) | p26, p26kit, `528ac18` |
| Core clock, top, func | 1.0 GHz and 500 MHz | +10.4 ps at SS, +127.7 ps at TT, +164.7 ps at FF in func, +2.65 ns at SS in shift (t32); kit update -15.1 ps at SS (miss), +112.7 ps at TT, +150.9 ps at FF (t32kit) | t32, t32kit, `528ac18` |
| Partition utilization | 52% | 51.1% at sign-off after routing and repair (p26); core 228.6 x 167.7 um (38,335 um2 of rows), die 233 x 172 um | p26 |
| Channels between partitions | at most 12 um | 12.00 um spine, 11.94 and 11.55 um column gaps (floorplan check) | t32 |
| Static IR drop | 3% (0.8% partition, 2.2% top) | partition 0.38% on VDD and 0.37% on VSS (p26; p26kit the same); top 1.18% on VDD and 1.98% on VSS, fed from the bump points (t32); summed over the two levels 1.56% on VDD and 2.35% on VSS, under 3% per rail | p26, t32 |
| Register arrival at port registers | within 50 ps of the mean | partition 37.6 ps at SS (p26), 37.9 ps with the raised capacitance (p26kit); top 57.6 ps at SS (miss), 44.3 ps at TT, 49.6 ps at FF on 275 port registers (t32); kit update 58.8 ps at SS and 54.8 ps at FF (misses), 49.9 ps at TT (t32kit) | p26, p26kit, t32, t32kit |
| Hold | 8 ps uncertainty, every corner | partition +16.4 ps at SS, +14.4 ps at TT, +4.5 ps at FF (p26), +20.5, +16.4, +5.8 ps (p26kit); top +27.6, +16.9, +3.1 ps in func and +5.8, +0.7, +2.2 ps in shift (t32); kit update +4.0 ps worst (t32kit) | p26, p26kit, t32, t32kit |
| Clock slew | 60 ps at TT | partition 47.5 ps (p26), 50.2 ps (p26kit); top 39.2 ps (t32), 42.0 ps (t32kit) | p26, p26kit, t32, t32kit |
| Slew and capacitance | 320 ps | both levels pass; top worst 239.9 ps at SS (t32), 263.2 ps with the raised capacitance (t32kit; t31kit: 333.8 ps) | p26, t32, t32kit |
| Routing, DRC, LVS | no violations | both levels routed with no violations, DRC 3 of 3 and LVS 7 of 7 pass at sign-off (p26, p26kit, t32) | p26, p26kit, t32 |
| SLVT share | at most 35% per level | partition 16.7% of 49,099 cells, no SLVT scan flop; top 3.0% of 23,326 cells, none of 2,086 scan flops SLVT (project's check on p26 and t32) | p26, t32 |
| Cells, all levels | about 110,000 | partition 49,099 placed standard cells after its repair stage, 38,089 after synthesis (p26); top 23,326 (t32); about 220,000 in all (limits_planned_cells) | p26, t32 |
| Macros | 36 | 36 (32 x 64x256, 4 x 64x64) | |
| Scan chains, four-state reset | every chain shifts, no unknown control output | partition chains shift (4 chains of 1,776, 1,776, 1,776 and 1,774 flops, p26) and the top's 20 chains (chains 0 to 3 of 512, 512, 512 and 550 flops, t32); the four-state check passes on the re-frozen RTL as Yosys elaborates it (44 signals, three reset orders) | p26, t32, `528ac18` |
| Flat timing | every mode and corner | passes on p26 and t32: setup +10.4 ps slow and +164.7 ps fast in func, hold +27.6 ps slow and +2.7 ps fast in func, +2.0 ps fast in shift (t31: hold -14.3 ps) | p26, t32, `528ac18` |

Open, by class:

- Top port-register window: `u_core_reset`'s two flops read 57.6 ps after
  the mean at SS (58.8 ps after the kit update, and EU3's reset
  synchronizer 54.8 ps at FF there). The synchronizer stands in the spine
  at (239.7, 73.4) um, and its leaf buffer `clk_port_buffer_22` is fed from
  a leaf of the strip's tree, seven levels below the port; the repair stage
  found no earlier leaf within reach. A feed from higher in the tree was
  tried on t32's database outside the flow and picked the wrong net, since
  a net's arrival at its driver leaves out the wire to a distant leaf; it
  is not in the flow.
- Top kit update setup: -15.1 ps at SS on `eu1_issue_src0_en` into
  partition 1 (9 endpoints). The EU inputs that feed a partition directly
  need up to 272 ps of hold at the partition's pin (derated view), which
  the repair meets with strings of hold buffers (seven on the failing path); the frozen top
  keeps only 10.4 ps of setup there, against the 30 ps that the plan keeps
  for the kit update, and the raised capacitance takes the rest.
- Top hold repair stops 1.5 ps short on `u_partition1/issue_dst[3]` in the
  repair stage's own estimate (sign-off reads hold met, +3.1 ps at FF): a
  hold buffer there adds about 11 ps at the fast corner and 28 ps at the slow
  one, more than the setup the input keeps. A session of its own on t32's
  repaired database, with the stage's constraints and parasitics, read
  -7.9 ps on the same endpoint; the three readings (-1.5 ps, -7.9 ps and
  sign-off's pass) have not been reconciled. Moving cells on that path to
  slower flavours, which keeps the routes, brought that session's reading to
  0.0 ps with eight cells; it was tried outside the flow and is not in it.
- `make handoff` ran on these databases and wrote both designs' views
  (doc/integration.rst); the top's own views keep `write_timing_model`'s
  input check arcs without the derates, which the partition's now carry.
- Not done: release 1.0.
- Cells: 49,099 standard cells in the routed partition and 23,326 at the
  routed top, so the whole design stays far above the requirements' 110,000
  (limits_planned_cells).

## RTL freeze

The RTL is re-frozen at `43d001d`. The changes since the first freeze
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
| `make partition-eco`, `make partition-eco-views`, `make top-eco` | Repair on a routed level that keeps every untouched net's wires, then its final report, GDS and views (variant `eco`, which sign-off and the top use) |
| `make handoff` | GDS, netlists, SPEF, SDC by mode, LEF and Liberty (SS, TT, FF) of both levels and the pin order files, for the frozen design and for the kit update, in `build/handoff/frozen/` and `build/handoff/kit/` with a manifest each |
| `make kit-banned-cells`, `make kit-capacitance` | The kit update's banned cells and raised capacitance, derived from the installed kit |
| `make banned-cells-partition`, `make banned-cells-top` | Count banned cells in a level's netlist |
| `make partition-kit`, `make top-kit`, `make macro-places-partition`, `make macro-places-top` | The kit update's ECO on the frozen databases (variant `kit`, signed off by `signoff/*_eco.toml`), and the check that macros and the grid did not move |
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
