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

![Top level after routing and its repair stage, run t25](runs/pictures/bergamot_grf_t25_routed.png)

## Status

Run p25 rebuilt the partition from an empty build folder (routed base at
`e3aa2f4`, twelve threads) and ran its repair stage in four rounds at ten
threads (`c453dfd` to `34314e4`, records in runs/closure.rst). The stage now
judges the port registers' clock window on its new routes, takes the delay
buffers after the write buffer's clock gates out where that centres their
port registers on the mean, and repeats while the window, setup or the 5 ps
of hold for flat timing is missed, stopping when a round changes nothing.
Its whole sign-off run passed every check of the design: port-register skew
37.6 ps at SS (p24: 66.7 ps), setup +30.6 ps at SS, hold +4.5 ps at FF, clock
slew 47.5 ps at TT, power 100.3 mW. It ended SIGNOFF FAIL only because the
pending row for p24's skew no longer had anything to cover; with the row
removed, a second whole run on the same database ended SIGNOFF PASS
(`signoff run --record signoff/grf_partition.toml`, 27 passed, at
`a1fe59c`'s files). The first two rounds ran from
`make partition-eco`, the third and fourth by the recipe's own commands after
a fix to the branch balance, and the rule that ended the loop after the
fourth round was committed before the final report, so `make partition-eco`
at this commit has not been run end to end. The top is not signed off. The
RTL is re-frozen at `43d001d` (see below).

p23 is p22's routed database (RTL `43d001d`, routed with the scripts of
`915c407`) after four rounds of the repair stage on the routed database
(records in runs/closure.rst). Its clock slew, which had kept p22 at SIGNOFF
OPEN, came from four write-data registers that the tree builder left on a
trunk and from a leaf that the port-register moves had crowded. The stage now
moves such registers to a leaf, splits a clock net whose buffer is already
at its largest size, and sizes up the leaves of port registers that stay
late. The first two rounds ran from `make partition-eco` started at
`0961c28` (its second round read the scripts of `0372000`), the third and
fourth by hand with the same commands under `0372000` and `5595224`. The recipe at this commit repeats the stage while its own report
misses setup or hold, and it has not been run end to end, so it may not
retrace those rounds exactly.

The top's repair stage ran on t24's routed database against p23's views
(run t25), and its router ended with no violation, a guide fix having taken
away the two M7 shorts with VDD that t24 left. A whole sign-off run on t25
ended SIGNOFF OPEN: 26 checks passed, DRC, LVS, routing, IR (VDD 1.10%, VSS
1.85%), power, structure, equivalence, the gate-level bench, mutants and the
partition's level among them. Three checks stay open: slack (-108.8 ps of
setup at SS on the top's scan ports into the partitions' scan inputs, and
-13.3 ps of output hold at FF in shift on three AXI outputs), clocks
(port-register skew 69.1 ps at SS on the top's scan-chain heads) and
electrical (776.9 ps of slew on EU3's reset, which is led round EU3).
Two more repair stages on t24's database (runs t26 and t27) timed the
scan-input paths at one cycle, put repeaters on the reset, counted the
top's scan-chain heads among the port registers and checked the AXI
outputs' hold against `clk`. t27's timing checks read -52.7 ps of setup on
the scan-input paths, hold met everywhere, 64.3 ps of port-register skew on
one early chain head, and slew over the limit on three pins, partition 0's
clock pin among them (325.3 ps), which one buffer drives with the other
three. Neither has a whole sign-off run.

The kit update's ECO on p23 ended SIGNOFF PASS on
`signoff/grf_partition_eco.toml` (setup +8.3 ps at SS with the raised
capacitance, frozen table unchanged, no banned cell). Run again on p24
(`make partition-kit-views`), it ended SIGNOFF FAIL on the same clocks item
(port-register skew 71.5 ps at SS, 11 registers of entry 0), with setup
+11.4 ps at SS and every other check passed (27). The kit update has not
run on p25, the new frozen partition, and the top's kit update has not run.

Run t28 takes the top through the flow again with the scripts of `7f6216e`:
the scan ports of EU0's and EU3's chains at the spine head, the partitions'
clock pins driven in pairs, partition outputs on long nets buffered at
placement, and the clock stage's delay loop fixed (it lost every stage after
the first). Its tree put the partitions' registers 9.7 ps after the top's
with no delay stage (setup +15.7 ps, hold met with 3,512 buffers); global
routing overflowed on 3,864 edges and its hold repair stopped at -24.2 ps on
`u_send_return.ready` after 63 minutes. Its detailed route had not ended
(112 violations after 25 passes) when this commit was made, so t28 has no
routed database, repair stage or sign-off run yet. Its stages up to routing
read p24's views before the partition's repair stage (base variant). Run
t29 repeated t28 on p25's base views up to the same tree and global-route
figures and placed 2,729 of the overflow in the south strip round staging
macros 2 and 3; its detailed route, at five threads on its own share of the
cores, reached 222 violations in about 70 minutes (t28: 112 after 3 h 30
min) and was stopped to free the cores for p25's sign-off. Each miss stands in `signoff/pending` with its figure and
cause. The table's figures come from the runs and commits in its last
column.

| Target | Value | Measured | Run, commit |
|---|---|---|---|
| Reads per EU per cycle, sustained workload | at least 1.6 | 1.898 (sign-off bench and goal, both levels, and p23's whole run); 1.900 (`make bench`); reference model 1.905 and 1.907 | `7501ac6`, `eb3cd5a`, p23 |
| Request to operand, granted at once | at most 5 cycles | 5 (sign-off bench, p23's whole run) | p23 |
| Scoreboard check and set | one cycle | one cycle, dependent request of the same thread in the next cycle checked by the bench (`dependent` run) | `7501ac6` |
| Bench, coverage, mutants | sign-off bars | bench 15 of 15 items, coverage 100% lines and branches, mutants 29 of 30 and 19 of 20 control, gate-level bench 24 of 24 (p23's whole run); top mutants 29 of 30 and 20 of 20 control, gate-level bench 24 of 24 (t25) | p23, t25 |
| Protocol models | pass within 5 minutes | both pass (message 3,483,216 states in 123 s, pipeline 1,357,587 in 133 s), every seeded fault caught | `eb3cd5a` |
| Core clock, partition, func | 1.0 GHz, WNS >= 0 | sign-off +27.6 ps at SS, +124.2 ps at TT, +169.7 ps at FF (whole run, SIGNOFF PASS, p23); +27.8 ps at SS on the rebuild (whole run, SIGNOFF FAIL on port skew, p24); +30.6 ps at SS, +126.7 ps at TT, +171.8 ps at FF (whole run, SIGNOFF PASS, p25) | p23, `5595224`; p24, `7f6216e`; p25, `34314e4` |
| Core clock, top, func | 1.0 GHz and 500 MHz | sign-off -108.8 ps at SS and -2.6 ps at TT on the scan ports into the partitions' scan inputs, every other path met (whole run, t25); -52.7 ps at SS after the third repair stage (t27, timing checks only) | t25, t27 |
| Partition utilization | 52% | 50.9% at sign-off after routing and repair (p22); 49.8% placed on `43d001d`; core 228.6 x 167.7 um (38,335 um2 of rows), die 233 x 172 um | p22 |
| Channels between partitions | at most 12 um | 12.00 um spine, 11.94 and 11.55 um column gaps (floorplan check) | t20, CI at `bacdbe4` |
| Static IR drop | 3% (0.8% partition, 2.2% top) | partition 0.38% on VDD and 0.37% on VSS at sign-off (p23); top 1.10% on VDD and 1.85% on VSS at sign-off, fed from the bump points (t25) | p23, t25 |
| Register arrival at port registers | within 50 ps of the mean | partition port skew 45.8 ps at SS, 44.3 ps at TT, 43.4 ps at FF at sign-off, and the project's check passes on every port group at SS and FF (p23); 66.7 ps at SS on the rebuild, 8 write-data registers of entry 0 over (p24); 37.6 ps at SS, 31.3 ps at TT, 29.9 ps at FF, none over (p25); top 69.1 ps at SS (t25), 64.2 ps (t26), and the project's check fails on the top's scan-chain heads and EU3's reset synchronizer | p23, p25, t25 |
| Hold | 8 ps uncertainty, every corner | partition +11.8 ps at SS, +12.5 ps at TT, +3.3 ps at FF (whole run), under the 5 ps kept for flat timing at FF (p23), +2.6 ps at FF (p24), +16.4 ps at SS, +14.4 ps at TT, +4.5 ps at FF (p25); top +2.3 ps at FF in func and -13.3 ps at FF in shift on three AXI outputs (t25), +3.0 ps everywhere on t27 (timing checks only) | p23, t25, t27 |
| Clock slew | 60 ps at TT | partition 39.3 ps (p23's whole run), 47.5 ps (p25's whole run); 107.3 ps on 19 pins on p22; the top passes (t25) | p23, p25, t25 |
| Routing, DRC, LVS | no violations | partition routed with no violations, DRC 3 of 3 and LVS 7 of 7 pass at sign-off (p23); top the same (t25) | p23, t25 |
| SLVT share | at most 35% per level | partition 16.9% of 48,060 cells, no SLVT scan flop (p23, project's check); top 3.7% of 25,344 cells (t25) | p23, t25 |
| Cells, all levels | about 110,000 | partition 48,060 placed standard cells routed, 34,386 of them logic (p23), 38,089 after synthesis; top 25,344 (t25); 217,584 in all | p23, t25 |
| Macros | 36 | 36 (32 x 64x256, 4 x 64x64) | |
| Scan chains, four-state reset | every chain shifts, no unknown control output | partition chains shift (4 chains, 7,102 flops, p23) and the top's (20 chains, t25); the four-state check passes on the re-frozen RTL as Yosys elaborates it (44 signals, three reset orders) | p23, t25, `0244da8` |
| Flat timing | every mode and corner | fails on p23 and t25: func setup -85.1 ps at the slow corner (scan input into partition 0), hold down to -42.5 ps (func, fast corner) and -41.1 ps (shift, fast corner) | p23, t25 |

Open, by class:

- Top setup: -108.8 ps at SS in func on the nine paths from the top's scan
  ports into the partitions' scan inputs (t25). The flow gave every scan
  port path ten cycles, while func times these at the port budget. Since
  t26 they are timed at one cycle, and repair, which only sized cells on
  them, left -52.7 ps (t27).
- Top output hold in shift: -13.3 ps at FF on three AXI read-response
  outputs, which the flow timed against `axi_clk` only (t25). t27 checks
  them against `clk` as well, and hold passes there.
- Top port-register skew: 69.1 ps at SS, 60.1 ps at TT and 58.7 ps at FF
  against 50 (t25), on the top's scan-chain heads, which the flow's list of
  port registers left out, and on EU3's reset synchronizer. t27 moved the
  late head; the early one (64.3 ps at SS) lay inside the stage's window in
  its own estimate.
- Top slew: 776.9 ps at SS on EU3's synchronized reset, which is led round
  EU3 (about 530 um) from one buffer (t25). t26's repeaters took it off the
  list. On t27 three pins stay over: 337.2 ps after partition 1's
  `scan_out[0]` and 325.3 ps on partition 0's clock pin, because one BUFx12
  drives all four partitions' clock pins.
- Flat timing fails on p23 and t25 (figures in `signoff/pending`), with the
  top's misses above and hold down to -42.5 ps.
- Hold inside the partition is 4.5 ps at FF on bank 2's write data (p25),
  under the 5 ps that the plan keeps for flat timing; the repair stage's
  hold repair left that endpoint unchanged in its last two rounds.
- The kit update on p25 has not run; on p24 it failed port-register skew
  (71.5 ps). p25's setup at SS is +30.6 ps, and the update took 19.3 ps of
  setup and added 3.8 ps of skew on p23.
- The top's runs t28 and t29 on the new scripts stopped in detailed
  routing; the top's figures in the table are from t25 and t27, on the old
  pin places. Global routing overflows in the south strip round staging
  macros 2 and 3 (t29).
- Not done: `make signoff` end to end (the partition's half ran from an
  empty build folder as p24 and p25), `make partition-eco` end to end at
  this commit, the top's kit update, `make handoff` on these databases, and
  release 1.0.
- Cells: 48,060 standard cells in the routed partition and 25,344 at the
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
