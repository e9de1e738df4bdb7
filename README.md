# Bergamot-GRF

Bergamot-GRF is the register file cluster of one GPU core in ASAP7 at 1.0 GHz.
It holds the 256-bit registers of four execution units (EUs), reads two operands
and takes one pipe writeback and one send return per EU per cycle, and keeps the
scoreboard that orders reads behind outstanding writes. The top level,
`bergamot_grf` (458 x 362 um), places four copies of one hardened partition,
`grf_partition` (219 x 160 um, eight 64x256 SRAMs each), around a central
spine, with the send-return unit (four 64x64 two-port SRAMs) and the AXI4-Lite
registers in a strip on the south edge.

![Top level after routing, run t13](runs/pictures/bergamot_grf_t13_routed.png)

## Status

The design is not signed off, and no whole `signoff run` has been made yet;
the routed top has had sign-off's timing, clock and electrical checks alone.
The top is routed with no router violations (run t13, `198cb33`), on views of
the partition taken after its clock tree. The partition has its clock tree and
global routes (run p8) and was still in detailed routing when these figures
were taken, so neither level has a GDS: the top's waits for the partition's.
Timing after routing misses at both levels, because this pass routed without
timing repair on global-route parasitics. The sustained throughput misses its
goal because of the architecture (see below).

| Target | Value | Measured | Run, commit |
|---|---|---|---|
| Core clock, partition, func | 1.0 GHz, WNS >= 0 | +11.0 ps after the tree with repair (p8); -1121 ps at global route without repair (p8) | p8, `198cb33` |
| Core clock and `axi_clk`, top, func | 1.0 GHz and 500 MHz | -137.3 ps after routing, 55 endpoints (sign-off timing checks alone) | t13, `198cb33` |
| Hold, top | 8 ps uncertainty, every corner | -38.7 ps at FF in `func` (EU0 writeback data into its partition), -87.2 ps output hold in `shift` (sign-off timing checks alone) | t13, `198cb33` |
| Scan shift | 100 MHz | +2545.6 ps (top, placed, t13); +6410.8 ps (partition, placed, p4) | t13, p4 |
| Reads per EU per cycle, sustained workload | at least 1.6 | 1.215 (`make bench`), 1.244 (sign-off bench) | `9a0b157` |
| Request to operand, granted at once | at most 5 cycles | 5 | `9a0b157` |
| Scoreboard check and set | one cycle | one cycle, met after the tree | p8 |
| SLVT share | at most 35% per level | partition 7.9% (p8, global route), top 2.4% (t13, routed); no SLVT scan flop | p8, t13 |
| Partition utilization | 52% | 52.6% placed on 219 x 160 um | p4, `f7a6b8e` |
| Channels between partitions | at most 12 um | 12.0 um spine, 11.8 and 11.5 um column gaps | t13 |
| Register arrival at port registers | within 5% of the period (50 ps) of the mean | partition up to 62.5 ps off (p8, own check), top 110.6 ps off (t13, sign-off) | p8, t13 |
| Routing | no router violations | top 0 after six passes (t13); partition 27,088 after the first pass, not finished | t13, p8 |
| Static IR drop | 3% (0.8% partition, 2.2% top) | not run | |
| Cells, all levels | about 110,000 | 168,251 standard cells (4 x 37,507 after global routing, 18,223 routed) | p8, t13 |
| Macros | 36 | 36 (32 x 64x256, 4 x 64x64) | |
| Bench, coverage, mutants | sign-off bars | bench 15/15, coverage and mutants passing at both levels | `9a0b157` |
| Scan chains | every chain shifts | all 20 shift two patterns with no mismatch (top's own 511, 511, 511 and 547 flops, each partition 1430, 1430, 1430 and 1429), on the routed top with the partition's netlist after global routing | t13, p8 |
| Four-state reset simulation | no unknown control output | pass (44 signals, three release orders) | `198cb33` |
| Protocol models | pass within 5 minutes | both pass (3.48 and 2.20 million states, 169 and 176 s) | `6d6999a` |

Open items are listed in `signoff/pending` with their figures. The main ones:

- Throughput: one request that waits on the scoreboard holds up every thread of
  its EU behind it in the single issue queue, so the sustained workload gives
  about 1.24 reads per EU per cycle. Reaching 1.6 needs issue queues per
  thread, and the operands would then leave out of issue order, which the
  operand port cannot carry (design review, rows 22 and 26).
- Partition routing: the two bank channels and the macro columns beside them
  carry every bus between the bands. Widening the channels cut the global-route
  overflow from 29,247 to 606, but the routes detour, and global routing gives
  -1121 ps without repair. The next pass repairs at global route with more
  time, or on the routed database.
- Top timing after routing: -137.3 ps in the send-return unit and -98.0 ps of
  hold at the partitions' inputs, with the top's register tree spread over
  319 ps behind its delay stages.
- Register arrival at port registers, at both levels (`signoff/pending`).
- GDS at both levels, the whole sign-off runs, IR drop, DRC and LVS, flat
  timing, and the partition views written from the routed partition.

## RTL freeze

The RTL is frozen at `4eb0a29`. Its last changes were the store rule (a send
without a destination takes no tag), the write-buffer gate enable taken from
registers (a setup miss of 71.5 ps after the clock tree, run p4), and reset
synchronizers on both edges with the divider running through a reset of one
domain (design review, rows 24, 25, 27 and 28). Later RTL changes need a reason
from a report, a review or a failing test. Coverage runs in CI from the freeze
on.

## Using the repository

Tools: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts
with the ASAP7 platform, Yosys with `read_slang`, OpenROAD and OpenSTA, KLayout,
Verilator 5, Icarus Verilog 13 and, for `make model` only, rumur (Debian package
`rumur`).

| Command | Does |
|---|---|
| `make ci` | The test command: sign-off's lock, design, bench, mutant and coverage checks at both levels, the partition through placement with its floorplan check, the top's floorplan on the placed partition's views with its floorplan check, and the early constraint checks at both levels |
| `make signoff` | Both levels from a clean checkout to GDS (the partition through its repair stage), `signoff run` on the partition and then the top, and the project's own checks below; it takes hours and fails at the end if any step missed |
| `make bench` | The twelve bench runs in Verilator, outside sign-off |
| `make throughput-model` | The reference model's figure for the sustained workload |
| `make model`, `make model-faults` | The Murphi message and pipeline models, and their seeded faults |
| `make partition-place`, `partition-cts`, `partition-grt`, `partition-route`, `partition-final` | The partition's flow by stage |
| `make partition-views` | The routed partition's LEF and its Liberty views, one corner a session |
| `make partition-eco`, `make partition-eco-views` | Repair on the routed partition with extracted parasitics, then its final report, GDS and views (variant `eco`, which sign-off and the top use) |
| `make handoff` | GDS, netlist, SPEF, SDC and pin order files of both levels, and the partition's LEF and Liberty, in `build/handoff/` |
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
