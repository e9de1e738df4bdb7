# Bergamot-GRF

Bergamot-GRF is the register file cluster of one GPU core in ASAP7 at 1.0 GHz.
It holds the 256-bit registers of four execution units (EUs), reads two operands
and takes one pipe writeback and one send return per EU per cycle, and keeps the
scoreboard that orders reads behind outstanding writes. The top level,
`bergamot_grf` (458 x 362 um), places four copies of one hardened partition,
`grf_partition` (219 x 160 um, eight 64x256 SRAMs each), around a central
spine, with the send-return unit (four 64x64 two-port SRAMs) and the AXI4-Lite
registers in a strip on the south edge.

![Top level after routing, run t18](runs/pictures/bergamot_grf_t18_routed.png)

## Status

The design is not signed off. Both levels are routed, have a GDS and have had
a whole `signoff run`, and every check that missed stands in `signoff/pending`
with its figure and cause. The partition (run p10, variant `eco`, its
configuration at `132aded`) ended SIGNOFF FAIL with slack, clocks, electrical
and IR drop missing and 23 checks passing, DRC and LVS among them. The top
(run t18, `07fe4e7`) ended SIGNOFF FAIL with 21 checks passing, DRC and LVS
among them, and slack, clocks, electrical, IR drop, routing (one short on M6
at partition 1's edge), levels (the partition's run failed) and structure
missing. The structure check failed on AXI data bits that the narrower
registers leave unused, and passes with the allow list added after the run
(`signoff run --only structure`). The sustained throughput misses its goal
because of the architecture (see below). `make signoff` was not run end to end
in this pass. The runs were made stage by stage with the committed scripts;
the top was placed and its tree built on the routed partition's views before
the renaming stage, which changes no timing arc.

| Target | Value | Measured | Run, commit |
|---|---|---|---|
| Core clock, partition, func | 1.0 GHz, WNS >= 0 | -42.4 ps at SS on the banks' write data, 116 endpoints (sign-off) | p10, `132aded` |
| Core clock and `axi_clk`, top, func | 1.0 GHz and 500 MHz | -55.9 ps at SS between registers (AXI write request into the MODE registers), -137.6 ps on partition 0's scan output to `scan_out[7]` (sign-off) | t18, `07fe4e7` |
| Hold | 8 ps uncertainty, every corner | partition -4.1 ps at FF (6 writeback inputs); top -42.3 ps at FF (send-return inputs, 566 endpoints) | p10, t18 |
| Flat timing across the hierarchy | every mode and corner | own check fails: setup -163.5 ps (func, slow, partition 0's scan output to `scan_out[7]`), hold down to -40.1 ps at the fast corner in both modes; in `shift` the timer gives 4,138 gated registers no clock edge | p10 and t18 sign-off runs |
| Scan shift | 100 MHz | +6.46 ns (partition, sign-off) | p10 |
| Reads per EU per cycle, sustained workload | at least 1.6 | 1.244 (sign-off bench) | p10 run, `132aded` |
| Request to operand, granted at once | at most 5 cycles | 5 | p10 run |
| Scoreboard check and set | one cycle | one cycle | p10 |
| SLVT share | at most 35% per level | partition 9.2%, top 2.5%; no SLVT scan flop (own check) | p10, t18 |
| Partition utilization | 52% | 52.6% placed; 55.0% routed with repair buffers (core 214.7 x 155.5 um, 33,382 um2; die 219 x 160 um, 35,040 um2) | p4, p10 |
| Channels between partitions | at most 12 um | 12.0 um spine, 11.8 and 11.5 um column gaps (floorplan check; the floorplan is unchanged since t13) | t18 |
| Register arrival at port registers | within 50 ps of the mean | partition 64.6 ps off, top 114.8 ps off (sign-off) | p10, t18 |
| Routing | no router violations | partition 0; top 2 (one M6 short and its via at partition 1's edge) | p10, t18 |
| DRC, LVS | the kit's deck, no class beyond a stock block's | pass at both levels | p10, t18 |
| Static IR drop | 3% (0.8% partition, 2.2% top) | partition VSS 3.26% (VDD passes); top VDD 4.38%, VSS 4.96% | p10, t18 |
| Cells, all levels | about 110,000 | 179,401 standard cells (4 x 39,941 and 19,637), 55,851 of them repair buffers | p10, t18 |
| Macros | 36 | 36 (32 x 64x256, 4 x 64x64) | |
| Bench, coverage, mutants, gate-level bench, equivalence | sign-off bars | pass at both levels | p10, t18 |
| Scan chains | every chain shifts | all 20 shift two patterns with no mismatch on the routed netlists (top's own 511, 511, 511 and 547 flops, each partition 1430, 1430, 1430 and 1429) | p10, t18 |
| Four-state reset simulation | no unknown control output | pass (44 signals, three release orders) | `66fa2f5` |
| Protocol models | pass within 5 minutes | both pass (3.48 and 2.20 million states, 169 and 176 s) | `6d6999a` |

Open items are listed in `signoff/pending` with their figures. The main ones:

- Throughput: one request that waits on the scoreboard holds up every thread of
  its EU behind it in the single issue queue, so the sustained workload gives
  about 1.24 reads per EU per cycle. Reaching 1.6 needs issue queues per
  thread, and the operands would then leave out of issue order, which the
  operand port cannot carry (design review, rows 22 and 26).
- Partition timing: the banks' write data is selected among four write-buffer
  entries by `write_active` and sent to both bank channels in the write cycle
  itself, and its routes detour across the macro columns (-42.4 ps). A repair
  on the routed partition that routed it again made setup worse (-695.8 ps),
  and was dropped.
- Slew at both levels (526 pins in the partition, 36 at the top), register
  arrival at port registers, and the partition's scan outputs, whose budget
  leaves the top's `scan_out` ports more than a cycle of path in `func`.
- IR drop at both levels, above the split of the 3% limit.
- The top's hold at the send-return inputs at the fast corner, and the M6 short
  at partition 1's edge.

## RTL freeze

The RTL is frozen at `4eb0a29`. Its last changes were the store rule (a send
without a destination takes no tag), the write-buffer gate enable taken from
registers (a setup miss of 71.5 ps after the clock tree, run p4), and reset
synchronizers on both edges with the divider running through a reset of one
domain (design review, rows 24, 25, 27 and 28). Later RTL changes need a reason
from a report, a review or a failing test. Coverage runs in CI from the freeze
on.

One change came after the freeze, at `66fa2f5`: the MODE registers take no
request from the AXI slave before its reset has reached it. Sign-off's
gate-level bench, started from all ones, showed every EU held and switched to
large mode after reset by a write that no master made (design review, row 29).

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
