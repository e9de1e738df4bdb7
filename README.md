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

![Top level after routing and its repair stage, run t31](runs/pictures/bergamot_grf_t31_routed.png)

## Status

Both levels of the frozen design end SIGNOFF PASS, and the partition's kit
update does too; the top's kit update misses one slew figure, and flat
timing misses hold. The figures below come from commit `c5ea94e` and its
runs, and CI (`.ci/run`) passed on a clean clone of it.

- Partition, run p25 (routed base at `e3aa2f4`, repair stage in four rounds,
  `c453dfd` to `34314e4`): SIGNOFF PASS on `signoff/grf_partition.toml`, 27
  passed (whole run at `a1fe59c`'s files).
- Partition kit update on p25 (`make partition-kit-views` at `d2dfca3`'s
  scripts): SIGNOFF PASS on `signoff/grf_partition_eco.toml`, 28 passed, with
  the raised capacitance (setup +11.1 ps at SS, hold +5.8 ps at FF, port skew
  37.9 ps), no banned cell.
- Top, run t31 (scripts of `541a29b` to `aab76c5`, on p25's eco views): the
  staging macros now face east at the west end of their quarters, which took
  global-route overflow from 3,864 to 1,365 units; the partitions' clock
  branch gets delay stages when the top's tree ends later; detailed route
  took 21 minutes; the repair stage ran three rounds. SIGNOFF PASS on
  `signoff/bergamot_grf.toml`, 29 passed (whole run at `c5ea94e`'s files):
  setup +39.1 ps at SS, hold +7.1 ps worst, port skew 41.3 ps, clock slew
  47.1 ps, IR 1.18% VDD and 1.99% VSS. The first whole run on the same
  database failed only on three pending rows with nothing left to cover.
- Top kit update on t31 (`make top-kit-stage` at `c5ea94e`'s scripts): no
  banned cell, macros and grid unchanged; its whole sign-off run on
  `signoff/bergamot_grf_eco.toml` fails electrical on one clock-net pin
  (slew 333.8 ps at SS against 320, listed in `signoff/pending`).
- The project's own checks on p25 and t31 pass (floorplans, four-state
  reset, scan shift, SLVT share, port-register clocks), except flat timing,
  which misses hold by 14.3 ps (see the open list).

Round 1 of t31's repair stage ran from `make top-eco` at `c89c64f`, rounds 2
and 3 by the recipe's own commands after the loop was committed
(`aab76c5`), so `make top-eco` at this commit has not been run end to end;
neither has `make partition-eco`, which has changed since p25 only in a step
that p25's last rounds did not reach (`c89c64f`). `make signoff` has not been
run end to end from a clean build folder. The RTL is re-frozen at `43d001d`
(see below). Each miss stands in `signoff/pending` with its figure and
cause. The table's figures come from the runs and commits in its last
column; the run records are in runs/closure.rst and runs/index.rst.

| Target | Value | Measured | Run, commit |
|---|---|---|---|
| Reads per EU per cycle, sustained workload | at least 1.6 | 1.898 (sign-off bench and goal, both levels, and p23's whole run); 1.900 (`make bench`); reference model 1.905 and 1.907 | `7501ac6`, `eb3cd5a`, p23 |
| Request to operand, granted at once | at most 5 cycles | 5 (sign-off bench, p23's whole run) | p23 |
| Scoreboard check and set | one cycle | one cycle, dependent request of the same thread in the next cycle checked by the bench (`dependent` run) | `7501ac6` |
| Bench, coverage, mutants | sign-off bars | bench 15 of 15 items, coverage 100% lines and branches, mutants 29 of 30 and 19 of 20 control, gate-level bench 24 of 24 (p23's whole run); top mutants 29 of 30 and 20 of 20 control, gate-level bench 24 of 24 (t25) | p23, t25 |
| Protocol models | pass within 5 minutes | both pass (message 3,483,216 states in 123 s, pipeline 1,357,587 in 133 s), every seeded fault caught | `eb3cd5a` |
| Core clock, partition, func | 1.0 GHz, WNS >= 0 | sign-off +30.6 ps at SS, +126.7 ps at TT, +171.8 ps at FF (whole run, SIGNOFF PASS, p25); kit update with the raised capacitance +11.1, +122.1, +167.8 ps (SIGNOFF PASS, p25kit) | p25, `34314e4`; p25kit, `d2dfca3` |
| Core clock, top, func | 1.0 GHz and 500 MHz | sign-off +39.1 ps at SS, +142.6 ps at TT, +183.7 ps at FF in func, +2.65 ns at SS in shift (whole run, SIGNOFF PASS, t31) | t31, `c5ea94e` |
| Partition utilization | 52% | 50.9% at sign-off after routing and repair (p22); 49.8% placed on `43d001d`; core 228.6 x 167.7 um (38,335 um2 of rows), die 233 x 172 um | p22 |
| Channels between partitions | at most 12 um | 12.00 um spine, 11.94 and 11.55 um column gaps (floorplan check) | t20, CI at `bacdbe4` |
| Static IR drop | 3% (0.8% partition, 2.2% top) | partition 0.38% on VDD and 0.37% on VSS at sign-off (p25kit; p23 the same); top 1.18% on VDD and 1.99% on VSS at sign-off, fed from the bump points (t31); summed over the two levels 1.56% on VDD and 2.36% on VSS (t31 with p25), under 3% per rail | p25, p25kit, t31 |
| Register arrival at port registers | within 50 ps of the mean | partition port skew 37.6 ps at SS, 31.3 ps at TT, 29.9 ps at FF (p25), 37.9, 31.9, 30.7 ps with the raised capacitance (p25kit); top 41.3 ps at SS, 31.8 ps at TT, 27.9 ps at FF on 276 port registers (t31) | p25, p25kit, t31 |
| Hold | 8 ps uncertainty, every corner | partition +16.4 ps at SS, +14.4 ps at TT, +4.5 ps at FF (p25), +20.5, +16.4, +5.8 ps (p25kit); top +8.8, +7.5, +8.6 ps in func and +8.7, +7.1, +8.6 ps in shift (t31) | p25, p25kit, t31 |
| Clock slew | 60 ps at TT | partition 47.5 ps (p25), 50.2 ps (p25kit); top 47.1 ps (t31) | p25, p25kit, t31 |
| Routing, DRC, LVS | no violations | partition routed with no violations, DRC 3 of 3 and LVS 7 of 7 pass at sign-off (p25, p25kit); top the same (t31) | p25, p25kit, t31 |
| SLVT share | at most 35% per level | partition 16.7% of 49,099 cells, no SLVT scan flop (p25, project's check); top 3.1% of 27,769 cells, none of 2,086 scan flops SLVT (t31) | p25, t31 |
| Cells, all levels | about 110,000 | partition 49,099 placed standard cells after its repair stage (p25), 38,089 after synthesis; top 27,769 (t31); about 224,000 in all (limits_planned_cells) | p25, t31 |
| Macros | 36 | 36 (32 x 64x256, 4 x 64x64) | |
| Scan chains, four-state reset | every chain shifts, no unknown control output | partition chains shift (4 chains, 7,102 flops, p25) and the top's (20 chains, t31); the four-state check passes on the re-frozen RTL as Yosys elaborates it (44 signals, three reset orders) | p25, t31, `c5ea94e` |
| Flat timing | every mode and corner | fails on p25 and t31: setup passes (+30.6 ps slow, +183.7 ps fast, func), hold -14.3 ps at the slow corner in func and shift (the EUs' write data and `scan_in[4]` into partition 0) and -3.0 ps (func) and -3.8 ps (shift) at the fast corner | p25, t31, `c5ea94e` |

Open, by class:

- Flat timing: hold -14.3 ps at the slow corner in func and shift and
  -3.0 ps (func) and -3.8 ps (shift) at the fast corner, on the EUs' write data and a scan
  input into the partitions' registers (project's check on the sign-off
  runs of p25 and t31). The top meets hold on the same inputs against the
  partition's view (+8.8 ps at SS); the difference has not been traced.
  Hold inside the partition is 4.5 ps at FF (p25), under the 5 ps that the
  plan keeps for flat timing.
- Top kit update: slew 333.8 ps at SS against 320 on one pin,
  `wire8676/A`, at the far end of a 175 um tree net that crosses partition
  1 on M7 from the gap between partitions 0 and 1 (305.8 ps on the frozen
  top). Every other check of its whole sign-off run passed. Sizing the
  net's driver in the kit stage reached 327.4 ps and changed the frozen
  tree, so it was not kept. The cure is in the frozen top's tree, whose root
  cluster sits in the west gap.
- Not done: `make signoff` end to end from an empty build folder,
  `make partition-eco` and `make top-eco` end to end at this commit,
  `make handoff` on these databases, and release 1.0.
- Cells: 49,099 standard cells in the routed partition and 27,769 at the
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
