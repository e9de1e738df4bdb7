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

The design is not signed off. The RTL was re-frozen for issue per thread (see
below), and the partition on it has been routed twice (runs p16b and p17,
records in runs/closure.rst). Run p17 routed with no violations, and its
whole sign-off run on the routed base database (flow at `aa1d85d`) passes
every netlist check that p16b could not run (equivalence, RTL, structure,
crossings, power, parasitics) and the IR check (VDD 0.38%, VSS 0.37%). It
still misses setup by 110.1 ps on the check cycle, and the figures below come
from it unless a row says otherwise. The main finding of p17 is that global
routing reads 33 ps more slack than the extracted routes on the median
near-critical endpoint: timing on the extracted routes matches the platform's
layer capacitance raised by 15%, so repair before routing aims short. Logic
on near-critical paths now moves to SLVT (about 20% of cells against the 35%
limit), and the repair stage on the routed database measures the clock tree
again. That stage took p17's extracted routes from -110.1 to -68.8 ps, but
its new route of the changed nets held 6,515 violations, so it wrote no
database. A trial with ABC's other mapping script placed 55 ps worse and was
dropped. The top was routed on the partition's routed views (run t22), with 19
router violations left at partition 1's edge and the keep-out; its repair
stage held 34 there and was stopped. Each miss stands in
`signoff/pending` with its figure and cause. The table's figures come from
the runs and commits in its last column.

| Target | Value | Measured | Run, commit |
|---|---|---|---|
| Reads per EU per cycle, sustained workload | at least 1.6 | 1.898 (sign-off bench and goal, both levels); 1.900 (`make bench`); reference model 1.905 and 1.907 | `7501ac6`, `eb3cd5a` |
| Request to operand, granted at once | at most 5 cycles | 5 (sign-off bench) | `7501ac6` |
| Scoreboard check and set | one cycle | one cycle, dependent request of the same thread in the next cycle checked by the bench (`dependent` run) | `7501ac6` |
| Bench, coverage, mutants | sign-off bars | bench 15 of 15 items at both levels; coverage 100% lines and branches at both levels; mutants partition 29 of 30 and 19 of 20 control, top 29 of 30 and 20 of 20 (CI on a clean clone); bench 15 of 15, coverage and mutants pass in p17's whole run | `5901203`, p17 |
| Protocol models | pass within 5 minutes | both pass (message 3,483,216 states in 123 s, pipeline 1,357,587 in 133 s), every seeded fault caught | `eb3cd5a` |
| Core clock, partition, func | 1.0 GHz, WNS >= 0 | sign-off -110.1 ps at SS on the check cycle, 1,511 endpoints, TNS -63.9 ns (routed base database, whole run); global route -52.5 ps after repair (58 ps above the extracted routes) | p17, `aa1d85d` |
| Core clock, top, func | 1.0 GHz and 500 MHz | on the routed partition's views: placed +1.3 ps, tree -47.5 ps, global route -54.7 ps on `scan_out[7]`, extracted routes -76.1 ps, -63.5 ps after the repair stage's repair before its new route, which was stopped (t22); no sign-off run | t22, `289528b`, `3e6deda` |
| Partition utilization | 52% | 52.0% placed (p11), 51.8% (p12), 51.9% (p13); core 228.7 x 167.7 um (38,335 um2 of rows), die 233 x 172 um | p11 to p13 |
| Channels between partitions | at most 12 um | 12.00 um spine, 11.94 and 11.55 um column gaps (floorplan check) | t20 |
| Static IR drop | 3% (0.8% partition, 2.2% top) | partition VDD 0.38%, VSS 0.37% at sign-off (p17); top VDD 1.11%, VSS 2.45% in the flow's final report on the routed top (t22); sign-off on t18 read 4.96% | p17, t22, t18 |
| Register arrival at port registers | within 50 ps of the mean | partition 71.5 ps at SS at sign-off, 13 of 3,453 port registers over, the write buffer's gated entries early (p17); 114.8 ps at the top on t18 | p17, t18 |
| Hold | 8 ps uncertainty, every corner | partition -10.4 ps at SS, -11.7 ps at TT, -14.4 ps at FF on issue and writeback inputs (p17 base database) | p17 |
| Routing, DRC, LVS | no violations | partition routed with no violations after 25 passes, LVS passes (p17); top routed on the partition's views with 19 violations left, 16 of them shorts at partition 1's M6 edge and the keep-out (t22) | p17, t22 |
| SLVT share | at most 35% per level | partition 18.4% after the swap before global routing, 20.2% after the repair stage's swap (p17); top 17.5% after its repair stage's swap (t22) | p17, t22 |
| Cells, all levels | about 110,000 | partition 57,441 standard cells routed, 16,004 of them repair buffers (p17); 45,113 after synthesis | p17, `eb3cd5a` |
| Macros | 36 | 36 (32 x 64x256, 4 x 64x64) | |
| Scan chains, four-state reset | every chain shifts, no unknown control output | not run on the re-frozen RTL's netlists; passed on p10, t18 and `66fa2f5` | |
| Flat timing | every mode and corner | not run on the re-frozen RTL; in shift the check now leaves `scan_en` free so that registers behind clock gates are timed | |

Open, by class:

- Partition setup: the check cycle misses by 110.1 ps at SS after routing
  (p17 base database): about 22 levels from the candidates' registers and the
  scoreboard through the grant into the queues, the banks' read addresses and
  the write buffer's selection. SLVT on the near-critical paths gained 12 ps
  at global route. The repair stage on the routed database took the
  extracted routes to -68.8 ps and hold to +10.0 ps, but its new route of
  4,384 nets held 6,515 violations, so it wrote no database. Global routing reads 33 ps more slack than the extracted
  routes, so repair before routing aims short; the layer capacitance for
  placement and global routing needs raising by about 15%, and the check
  cycle needs a shorter structure in the RTL to reach 30 ps of margin.
- Partition hold: -14.4 ps at FF on issue and writeback inputs into their
  port registers (p17 base). Clock arrival at port registers (71.5 ps, 13
  registers over) and clock slew behind the write buffer's gates (119.9 ps at
  TT): the repair stage measures both again on the routed parasitics, and
  has yet to write a database.
- Slew at the partition: 21 pins at SS (p17 base).
- Top: routed on the partition's views with 19 violations at partition 1's
  south edge and the keep-out (t22); its repair stage held 34 there and was
  stopped, so the top has no repaired database and no sign-off run on the
  re-frozen RTL. Its IR drop in the flow's report is 1.11% and 2.45% against
  2.2%.
- Not done: flat timing, `make signoff` end to end from a clean clone, the
  kit update's ECO on the frozen databases (its stage, sign-off
  configurations and checks exist and were tried on p10's database), and
  release 1.0.
- Cells: 57,441 standard cells in the routed partition (16,004 timing repair
  buffers), so the whole design stays far above the requirements' 110,000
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
| `make four-state` | Icarus reset simulation, in which no control output may be unknown after reset |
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
