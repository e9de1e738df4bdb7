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

![Top level after routing, run t18 (the outline before issue per thread)](runs/pictures/bergamot_grf_t18_routed.png)

## Status

The design is not signed off. The RTL is re-frozen at `43d001d` (see
below). The partition on it was routed again in runs p21 and p22 (records in
runs/closure.rst). p22 differs from p21 in one setting: global routing holds
back nothing on M5 and M6, the only free layers over the banks, which took
away the read crossbar's detours round the bank columns (46 overflowing
edges to none, -124.0 to -13.7 ps before repair). p22 routed with no
violations, and two rounds of the repair stage on the routed database took
it to +27.8 ps of setup and +4.6 ps of hold on its own extraction.

A whole sign-off run on the first round's database ended SIGNOFF FAIL with
every check but three passing: setup, DRC, LVS, routing, IR, power, the
bench at gate level, equivalence, crossings, mutants and coverage among
them. Hold missed by 8.0 ps on three write-data port registers, clock slew
at the typical corner was 107.3 ps on 25 pins against 60, and one pending
row had gone stale. A whole run on the second round's database (variant
eco2) then ended SIGNOFF OPEN with every check passing but the clock slew
(107.3 ps on 19 pins): setup +27.8 ps and hold +6.7 ps at SS, +4.6 ps at FF.
The second round ran by hand in a variant of its own (eco2) while the first
round's sign-off was reading variant eco. `make partition-eco` now runs both
rounds in variant eco, which sign-off reads by default, and that recipe has
not been run end to end. The partition's figures come from run p22, whose
scripts are those of `915c407`, with the second round's recipe at `f784033`.

The top was run again on p22's routed views (run t24) with the floorplan's
rows above EU3 cut and a global-route fix at the keep-out. Its tree met
setup and hold, and global routing read -34.8 ps after repair, but global
routing overflowed on 4,208 edges in the strip under EU1. The router took
its 70 violations over staging macro 2 and by the partitions' edges down to
two after 51 passes (69 minutes at four threads), both M7 shorts between
VDD and a tree leaf at the west partitions' edges, and none at the
keep-out. The top has no sign-off run on the re-frozen RTL. Each miss
stands in `signoff/pending` with its figure and cause. The table's figures
come from the runs and commits in its last column.

| Target | Value | Measured | Run, commit |
|---|---|---|---|
| Reads per EU per cycle, sustained workload | at least 1.6 | 1.898 (sign-off bench and goal, both levels, and p22's whole run); 1.900 (`make bench`); reference model 1.905 and 1.907 | `7501ac6`, `eb3cd5a`, p22 |
| Request to operand, granted at once | at most 5 cycles | 5 (sign-off bench, p22's whole run) | p22 |
| Scoreboard check and set | one cycle | one cycle, dependent request of the same thread in the next cycle checked by the bench (`dependent` run) | `7501ac6` |
| Bench, coverage, mutants | sign-off bars | bench 15 of 15 items, coverage 100% lines and branches, mutants 29 of 30 and 19 of 20 control, gate-level bench 24 of 24 (p22's whole run); the top's pass in CI on a clean clone | p22, `bacdbe4` |
| Protocol models | pass within 5 minutes | both pass (message 3,483,216 states in 123 s, pipeline 1,357,587 in 133 s), every seeded fault caught | `eb3cd5a` |
| Core clock, partition, func | 1.0 GHz, WNS >= 0 | sign-off +27.8 ps at SS, +124.8 ps at TT, +170.0 ps at FF after the repair stage's second round (whole run, SIGNOFF OPEN on clock slew alone); +28.7 ps at SS after the first round | p22, `915c407` |
| Core clock, top, func | 1.0 GHz and 500 MHz | on p22's routed views: tree +14.0 ps with 3,105 hold buffers, global route -34.8 ps after repair on `u_partition1/wb_thread[1]` (t24); no routed timing, no sign-off run | t24 |
| Partition utilization | 52% | 50.9% at sign-off after routing and repair (p22); 49.8% placed on `43d001d`; core 228.6 x 167.7 um (38,335 um2 of rows), die 233 x 172 um | p22 |
| Channels between partitions | at most 12 um | 12.00 um spine, 11.94 and 11.55 um column gaps (floorplan check) | t20, CI at `bacdbe4` |
| Static IR drop | 3% (0.8% partition, 2.2% top) | partition 0.38% at sign-off (p22); top VDD 1.11%, VSS 2.45% in the flow's final report on the routed top (t22); sign-off on t18 read 4.96% | p22, t22, t18 |
| Register arrival at port registers | within 50 ps of the mean | partition port skew 35.1 ps at sign-off (p22), and the project's check passes on every port group at SS (p22, first round); top 114.8 ps on t18 | p22, t18 |
| Hold | 8 ps uncertainty, every corner | partition +6.7 ps at SS, +10.6 ps at TT, +4.6 ps at FF after the second round (whole run); -8.0 ps at SS on three write-data port registers after the first | p22 |
| Clock slew | 60 ps at TT | partition 107.3 ps on 19 register clock pins behind the write buffer's gates after the second round (25 after the first) | p22 |
| Routing, DRC, LVS | no violations | partition routed with no violations, DRC 3 of 3 and LVS 7 of 7 pass at sign-off (p22); top on p22's routed views: 2 router violations after 51 passes, M7 shorts between VDD and a tree leaf at the west partitions' edges (t24, flow's report) | p22, t24 |
| SLVT share | at most 35% per level | partition 16.9% after the repair stage (p22, project's check); top 17.5% after its repair stage's swap (t22) | p22, t22 |
| Cells, all levels | about 110,000 | partition 47,962 placed standard cells routed, 34,386 of them logic (p22, second round), 38,097 after synthesis | p22 |
| Macros | 36 | 36 (32 x 64x256, 4 x 64x64) | |
| Scan chains, four-state reset | every chain shifts, no unknown control output | partition chains shift (4 chains, 7,102 flops, p22); the four-state check passes on the re-frozen RTL as Yosys elaborates it (44 signals, three reset orders); the top's chains not run on the re-frozen RTL | p22, `0244da8` |
| Flat timing | every mode and corner | not run on the re-frozen RTL; in shift the check now leaves `scan_en` free so that registers behind clock gates are timed | |

Open, by class:

- Partition clock slew: 107.3 ps at TT on 19 register clock pins behind the
  write buffer's gates, against 60 ps. The repair stage moves port registers
  that sit far from the clock mean onto a leaf of their branch up to 30 um
  away, and it judged those leaves' slew on the placement estimate before
  their new route.
- Top: no repaired database and no sign-off run on the re-frozen RTL. On p22's routed views
  (t24) global routing overflowed on 4,208 edges in the strip under EU1,
  where the send-return unit's logic and the 3,758 hold buffers of global
  routing crowd round staging macro 2, which blocks M1 to M4 across the
  strip. The router cleared that area and ended with two M7 shorts between
  VDD and the tree leaf `clknet_5_1__leaf_clk_regs` at the west partitions'
  edges; the top's repair stage, which routes such nets again, has not run
  on it. The keep-out fault of t22 is gone.
- Not done: flat timing, the top's scan shift, `make signoff` end to end
  from a clean clone, the kit update's ECO on the frozen databases (its
  stage ran on p22's first-round database, where its sign-off passed the
  frozen table and missed hold by 3.7 ps on three port registers and clock
  slew on 28 pins, and has yet to run on the second round's), and release
  1.0.
- Cells: 47,902 standard cells in the routed partition, so the whole design
  stays far above the requirements' 110,000 (limits_planned_cells).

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
| `make signoff` | Both levels from a clean checkout to GDS (the partition through its repair stage), `signoff run` on the partition and then the top, and the project's own checks below; it takes hours and fails at the end if any step missed |
| `make bench` | The twelve bench runs in Verilator, outside sign-off |
| `make throughput-model` | The reference model's figure for the sustained workload |
| `make model`, `make model-faults` | The Murphi message and pipeline models, and their seeded faults |
| `make partition-place`, `partition-cts`, `partition-grt`, `partition-route`, `partition-final` | The partition's flow by stage |
| `make partition-views` | The routed partition's LEF and its Liberty views, one corner a session |
| `make partition-eco`, `make partition-eco-views`, `make top-eco` | Repair on a routed level that keeps every untouched net's wires, then its final report, GDS and views (variant `eco`, which sign-off and the top use) |
| `make handoff` | GDS, netlists, SPEF, SDC by mode, LEF and Liberty (SS, TT, FF) of both levels and the pin order files, in `build/handoff/<variant>/` with a manifest |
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
