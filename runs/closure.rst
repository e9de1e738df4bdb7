Closure of the re-frozen partition
==================================

Runs p14 to p16 take the re-frozen RTL (``13707df``) from the missed global
route of run p13 towards a routed partition, and run t21 builds the top on
the partition's tree views. Each fix below comes from a path or a map of the
run before it.

Wire estimate against global routing
------------------------------------

Placement repair and the tree's repair judge wires by the platform's signal
estimate. On run p13's tree database, the worst 1,334 register endpoints were
timed with that estimate, with M2, M3 and M4 taken as the signal layer, and
after a global route in the same session:

.. list-table::
   :header-rows: 1

   * - Estimate
     - Global route minus estimate, median (ps)
     - 10th and 90th percentile (ps)
   * - Platform (between M3 and M4)
     - -53.7
     - -68.9, -28.4
   * - M2
     - -10.1
     - -29.2, +8.9
   * - M3
     - -68.0
     - -84.8, -45.4
   * - M4
     - -47.9
     - -75.6, -24.1

The platform's estimate read about 54 ps more slack than global routing, so
placement repair stopped short by that much. The partition now estimates
signal wires at M2 (``flow/grf_partition/wire_rc.tcl``, the flow's layer
parasitics file) from placement to global routing.

Run p14: granted registers, scan hops and larger scan flops
-----------------------------------------------------------

Three fixes from run p13's global route went in at ``a83292b``:

* The check stage's granted registers stand at their multiplexers after global
  placement, as the write-data registers do. The placer had put
  ``granted_thread`` beside the crossbar's thread registers at the west edge,
  100 um from its multiplexer (110 ps of wire at 329 ps of slew).
* Scan hops longer than 15 um get a buffer beside the launching register, so
  that the register's functional net no longer carries the hop. The scoreboard
  bit behind the grant drove a 47 um hop and reached 204 ps of slew. Of 7,462
  hops, 119 were over 15 um.
* Repair may size registers up to the x2 to x4 scan flops of their own flavour.
  The platform bars every scan flop so that synthesis maps none, which left
  every register at x1. SLVT scan flops stay barred.

Run p14 placed at +34.8 ps with the platform's estimate and was stopped for
the estimate above.

Run p15: the M2 estimate
------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - TNS (ns)
     - Notes
   * - Placed (ideal clocks, M2 estimate)
     - +9.2
     - 0
     - 1,061 write-data and granted registers at their multiplexers
   * - Tree (placement parasitics)
     - -40.2
     - -16.0
     - 2,341 hold buffers, 152 scan-hop buffers, 153 port registers moved
   * - Global route, after slew repair
     - -223.4
     - -196.3
     - 2,625 endpoints, overflow on 372 edges
   * - Global route, repair stopped
     - -172.5
     - -122.7
     - after 1,730 passes on the same endpoint

Repair on global-route parasitics stalled, so the run was stopped. A global
route of its tree database in a session of its own showed where the time went::

  u_read_crossbar.slot_data[669]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1403.58 1689.76 -286.18 (VIOLATED)
  u_write_buffer.write_data[273]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1412.54 1614.47 -201.92 (VIOLATED)
  ...
     2   35.9   24.1   33.7  580.9 v place22239/Y (BUFx6f_ASAP7_75t_L)
     2    1.8   31.3  182.5  763.4 v _40790_/Y (OA21x2_ASAP7_75t_SL)

``place22239`` drives two loads 100 um east in a straight line, and the
global route gave its net 35.9 fF, about twice the length, and 182 ps. The
congestion report put 241 of its 315 overflowing cells between x = 40 and
120 um and y = 20 and 80 um, across columns one and two and the row gap. Over the banks only M5 and M6 carry signals, and the platform holds
back a quarter of each. Long nets were led round the hot spots on M2 and M3,
whose resistance is two to four times that of M4 to M6.

The same tree database was routed again with three changes: M5 and M6 keep
15% instead of 25% (the router needs little of them for pin access), the worst
tenth of the nets by slack go first through the congestion rounds, and layers
are assigned by resistance. Before any repair it read -116.9 ps (TNS
-67.1 ns) against -286.2 ps, and the write-data and crossbar paths left the
list. What leads is the check cycle's own logic: a queue slot's select through
the scoreboard, the grant and the queue update, 22 levels, with 20 ps of
clock skew between its ends.

Run p16: global route with the new settings
-------------------------------------------

Run p16 starts from p15's tree database (the tree's inputs are unchanged).

.. list-table::
   :header-rows: 1

   * - Global route
     - p15
     - p16
   * - Overflowing edges
     - 372
     - 63
   * - Wire length (um)
     - 1,173,463
     - 1,147,264
   * - After slew repair: WNS (ps), TNS (ns), endpoints
     - -223.4, -196.3, 2,625
     - -96.1, -47.5, 1,483
   * - Repair on global-route parasitics
     - stalled at -172.5 ps after 1,730 passes
     - -50.7 ps, TNS -16.8 ns after 480 passes (stopped)

Run p16 held -50.7 ps on one issue input (``issue_valid`` to a thread's ready
bit) from its 141st pass and was stopped after 480. Its copy p16b, from the
same tree database, stops setup repair at global route after 150 passes
(``-max_iterations``), leaving the rest to the repair stage on the routed
database, and gives the incremental routes resistance-aware layers too. It
ended setup repair at -64.0 ps (TNS -21.8 ns, 1,480 endpoints) in 222 passes.
Hold at global route then failed on 1,926 endpoints (worst -47.7 ps, TNS
-29.2 ns), which the tree's repair had met on placement parasitics. The worst
were scan inputs of the return buffer's gated entries. Repair left
``u_return_buffer.entry_data[1245]``'s scan input at -18.7 ps, with 72 hold
buffers. Setup and hold repair at global route took 2,889 s.

Run p16b: detailed routing and sign-off
---------------------------------------

The router took the violations from 45,553 after its first pass to one after
25 passes, in 37 minutes at 12 threads. Most of the early passes' were on M2
to M4 (end-of-line keep-outs on M2, spacing on M3). The one left is an M3
spacing fault between bank 5 and a read-data net of bank 4::

  violation type: Metal Spacing
    srcs: inst:u_bank_array.g_bank\[5\].u_bank.u_macro net:u_bank_array.g_bank\[4\].u_bank.read_data\[112\]
    bbox = (188.0280, 48.9600) - (188.0460, 48.9730) on Layer M3

The finished partition has 58,345 standard cells (16,908 of them timing
repair buffers, 1,131 clock buffers, 7,462 registers) beside 4,954 taps and
the eight banks.

A whole sign-off run took the routed database straight from the router
(``signoff run signoff/grf_partition.toml -D variant=base``, at ``289528b``'s
configuration). Its main lines::

  FAIL  parasitics   0 of 3 items passed
        fail SS: 8 of 60639 loaded nets have no or partial parasitics (unrouted or open?): clk_bank_u_bank_array_g_bank_0__u_bank_u_macro, ...
  OPEN  slack        29 of 36 items passed
        fail setup/func/SS: -0.1138 ns (at least 0), u_check_stage.pending[431]$_SDFF_PN0_/QN to u_issue_queue.tail_valid[3]$_SDFF_PN0_/D; 1523 of 17040 endpoints miss, by 69.55 ns in all
        fail hold/func/FF: -0.033302 ns (at least 0), u_return_buffer.write_data[487]$_DFF_P_/QN to u_return_buffer.entry_data[1245]$_DFFE_PP_/SI; 141 of 17040 endpoints miss
  OPEN  electrical   7 of 13 items passed
        fail slew/func/SS: 20 pins over; worst _64535_/C 0.4572 ns (at most 0.32)
  ERROR equiv        0 of 1 items passed
        error run: yosys exited with 1: ... Cannot add cell `\clk_bank_u_bank_array_g_bank_0__u_bank_u_macro' because a signal with the same name was already created

The eight bank clock buffers still carried their nets' names, which run p10
had shown to stop every netlist reader. Only the repair stage renamed them,
and this run took the database before it, so the checks that read the netlist
(rtl, structure, crossings, equiv, power, ir) could not run and the bank clock
nets had no parasitics. The tree now names those buffers apart
(``289528b``), which takes effect from the next tree.

Setup misses by 113.8 ps at SS in ``func`` on the check cycle: a scoreboard
bit through the candidates' checks, the grant and a thread queue's update, 22
levels and 58 ps of launch-to-capture skew at the derated corner (16 ps of it
given back as common path). Global routing had read -64.0 ps after repair. Hold
misses on the return buffer's gated entries, by 33.3 ps at FF (141
endpoints), from the channel's write-data registers into scan inputs. Slew is
down from 526 pins at SS (p10) to 20. The port registers spread 87.8 ps at SS
against 50: the write buffer's gated entries, which the tree's repair had put
within 15 ps of the other registers' mean on placement parasitics, arrive up
to 88 ps early once routed::

  fail port_skew/func/SS/clk: 0.087772 ns (at most 0.05), u_write_buffer.g_entry[0].u_data.data_out[55]$_DFF_P_/CLK at 0.3109, mean 0.3986; 934 of 3453 port registers over

DRC passed (3 of 3 items) and LVS passed (7 of 7). The run ended::

  SIGNOFF FAIL grf_partition (not signed off): 15 passed; failed: gatesim, equiv, rtl, structure, crossings, routing, power, parasitics; open: ir, slack, clocks, electrical

p16b's routed database is no longer on disk. The next ``make`` after the
tree's hook changed (``289528b``) cleared the stages from the tree on, as the
content stamps do, and the repair stage had not started. The figures above
come from the sign-off run's reports; the partition's base views written from
the routed database remain.

Run t21: the top on the partition's tree views
----------------------------------------------

The top was floorplanned and placed again on views written from p15's tree
database (``VIEW_STAGE=cts``, one corner a session), so that its tree could be
balanced to the partition's insertion and routed while the partition routed.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Notes
   * - Placed, ideal clocks
     - -49.4
     - three endpoints, worst ``scan_out[19]`` in ``func``
   * - Tree, first try
     - -364.1
     - 7,110 hold buffers; EU0's reset synchronizer clocked 650 ps late
   * - Tree, with the fix below
     - -114.4
     - 7,053 hold buffers; port registers -49.7 to +53.3 ps from the mean
   * - Global route, after repair
     - -27.6
     - ``scan_out[7]`` in ``func``; 2,008 overflowing edges; hold +0.8 ps
   * - Detailed route
     - not timed
     - 37 minutes at four threads; four shorts left on two nets

The port registers' leaf buffers are fed from the tree net that lands them
nearest the mean. EU0's reset synchronizer at the west edge had no tree net
within 80 um, and the second search, by arrival alone within 500 um, took a
leaf 480 um away. That group now takes the nearest tree net instead.

The router left a short on M6 where ``net15461`` reaches a pin of partition 1
beside the partition's obstruction, and one on M2 and M3 where EU3's reset
synchronizer meets the keep-out's edge. The repair stage on the routed
database now routes every net named in the router's report again.

Run t22: the top on the routed partition's views
------------------------------------------------

New partition views are prerequisites of every stage in the flow's own
makefile, so ``make top-final`` on p16b's base views built the top again from
its synthesis.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Notes
   * - Placed, ideal clocks
     - +1.3
     -
   * - Tree
     - -47.5
     - no delay stage (top registers at 661.9 ps, the partitions' at 647.7 ps,
       353.0 ps inside); 5,094 hold buffers against 7,053 on the tree views;
       port registers -47.2 to +32.1 ps from the mean
   * - Global route, after repair
     - -54.7
     - ``scan_out[7]`` in ``func``, two endpoints; 705 hold buffers, one
       input register of the send-return unit left at -12.4 ps

Its detailed route was stopped after the first pass (13,756 violations), to
leave the machine to the check run, and was then run again from the same
global route at five threads beside the partition's runs. After 64 passes it
left 19 violations: 16 shorts and two spacing faults on M6 and M7 where tree
and signal nets meet partition 1's obstruction at its south edge (y 33 to
39 um) and a reset synchronizer's net at the keep-out, and one cut-spacing
fault. The flow's final report reads static drop of 1.11% on VDD and 2.45% on
VSS. The GDS merge took p17's partition GDS, since p16b's was no longer on
disk; both partitions have the same outline, pins and obstructions.

The repair stage on the routed top (with p16b's views) read the extracted
routes at -76.1 ps of setup (``scan_out`` in ``func``) and -39.1 ps of hold.
It balanced the AXI branch behind the divider's gate (three delay buffers,
667.6 to 744.1 ps against the clk registers' 744.1 ps), moved two port
registers, sized up four clock drivers for slew and moved 3,282 cells to
SLVT (17.5%). Repair then left setup at -63.5 ps on ``scan_out[6]`` (16
endpoints, TNS -88.9 ps) and hold at +3.0 ps with 35 buffers. Its first try
stopped in ``port_register_pins`` on a cell with no database instance, and
its second in the router with DRT-0222 on a clock buffer whose net had been
changed before the incremental global route started; both are fixed. The
third try routed again 4,883 nets and held 34 violations at the partitions'
edges from its ninth pass to its eleventh. It was stopped, because the stage then ended
with an error on any violation left and would have written nothing; it now
writes the database and leaves the violations to sign-off's routing check.
The top has no repaired database and no sign-off run on the re-frozen RTL.

Run p17: SLVT on the near-critical paths
-----------------------------------------

Run p17 routes p16b's placement again with the renamed bank clock buffers, and
moves logic to SLVT where the paths are short of margin. Flops and clock
buffers are LVT, and the placed partition had 9% of its cells in SLVT against
a limit of 35%. On p16b's placed database, every logic cell on a path with
less than 30 ps of slack was moved to its SLVT twin (``flow/vt_swap.tcl``):

.. list-table::
   :header-rows: 1

   * - Endpoints (placed, p16b)
     - Under 10 ps
     - Under 30 ps
     - Under 60 ps
   * - Before the swap
     - 3
     - 565
     - 1,603
   * - After it (2,243 cells, SLVT 16.9%)
     - 0
     - 21
     - 175

The worst endpoint, an issue input into a thread's ready bit, moved by 1 ps
only, because its input delay is counted from a port register's clock and the
capturing register is clocked early. The twins differ from the LVT and RVT
cells only in their implant layers (the LEF macros are equal apart from the
VT obstruction layers), so a routed database keeps its wires.

The swap was first placed inside global routing's repair, on global-route
parasitics. Both tries stopped at the first repair pass with
``[ERROR EST-0104] inconsistent parasitics state``: the swapped cells leave
their nets flagged for a new estimate, and a new global-route estimate does
not clear the flags. The swap now runs before global routing on the
placement estimate, which is made again afterwards, and moved 3,651 cells
(SLVT 18.4%).

.. list-table::
   :header-rows: 1

   * - Global route
     - Before repair
     - After repair
     - Hold after repair
   * - p16 and p16b, no swap
     - -116.9 ps, TNS -67.1 ns
     - -64.0 ps, TNS -21.8 ns
     - -18.7 ps (1,926 endpoints, 72 buffers)
   * - p17, swap before global routing
     - -96.7 ps, TNS -45.4 ns, 1,537 endpoints
     - -52.5 ps, TNS -15.1 ns, 1,081 endpoints
     - -0.7 ps (805 endpoints, 51 buffers)

The swap gained 20 ps before repair and 12 ps after it. Global routing read
the swapped paths much slower than the placement estimate had, so the cells
chosen on the estimate were not all the ones that global routing found
short. The repair stage on the routed database therefore swaps again, on the
extracted parasitics, up to 33% of the cells.

Global route against the extracted routes
-----------------------------------------

p17's detailed route ended with no violations after 25 passes (50 minutes at
ten threads), and its extracted parasitics read -110.1 ps (TNS -64.2 ns), 58 ps
below global routing's -52.5 ps after repair. p16b had shown the same gap
(-64.0 to -113.8 ps). In a session on p17's routed database with its
extracted SPEF, global routing was run again with the flow's settings and
the 1,792 endpoints under 20 ps of extracted slack were compared:

.. list-table::
   :header-rows: 1

   * - Global-route estimate, M2 to M6 capacitance
     - Estimate minus extracted, median (ps)
     - 10th and 90th percentile (ps)
     - Worst slack (ps)
   * - Platform values
     - +33.4
     - +20.5, +56.4
     - -52.8
   * - Raised by 15%
     - -2.1
     - -14.5, +17.4
     - -93.6
   * - Raised by 30%
     - -38.4
     - -52.4, -24.4
     - -153.0

The platform's layer values come from a correlation on other designs (aes,
cva6, ibex and riscv32i, by its own comment). Here M2 and M3 are half full,
and timing on the extracted routes matches layer capacitance about 15% above
those values. Repair at global routing therefore
aims 33 ps short on the median endpoint, and the placement estimate, which
follows global routing within 10 ps, does the same: on p16b's placed
database, M2 with 15% more capacitance moves placed timing from +9.5 to
-23.2 ps. Raising the layer capacitance for placement and global routing is
the next change to the flow; it was not run here.

Run p17: sign-off on the routed base database
---------------------------------------------

A whole sign-off run took p17's routed database straight from the router
(``signoff run signoff/grf_partition.toml -D variant=base``, at ``aa1d85d``'s
configuration). The bank clock buffers no longer share their nets' names, so
every netlist reader ran. Equivalence, RTL, structure, crossings, power,
parasitics, gate-level simulation, routing and IR each failed only on its
stale pending row ("nothing fails under the pending row ...: remove the
row"), and those rows are removed. Its main lines::

  OPEN  slack        29 of 36 items passed
        fail setup/func/SS: -0.11007 ns (at least 0), u_issue_queue.candidate_src0_select[99]$_DFFE_PP_/QN to u_bank_array.g_bank[5].read_address[3]$_DFF_P_/D; 1511 of 17040 endpoints miss, by 63.93 ns in all
        fail hold/func/FF: -0.014389 ns (at least 0), wb_data[15] to u_write_buffer.g_entry[1].u_data.data_out[15]$_DFF_P_/D; 76 of 17040 endpoints miss
  OPEN  clocks       6 of 10 items passed
        fail port_skew/func/SS/clk: 0.071537 ns (at most 0.05), u_write_buffer.g_entry[0].u_data.data_out[55]$_DFF_P_/CLK at 0.3162, mean 0.3878; 13 of 3453 port registers over
        fail slew/func/TT: 119.94 ps (at most 60), u_write_buffer.g_entry[1].u_data.data_out[156]$_DFF_P_/CLK; 18 of 7462 pins over
  OPEN  electrical   7 of 13 items passed
        fail slew/func/SS: 21 pins over; worst u_read_crossbar.slot_data[633]$_DFF_P_/D 0.4344 ns (at most 0.32)
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  FAIL  record       14 of 15 items passed
        fail listed: 1 figures are not in runs/signoff.csv (--record writes them): power_mw

Static IR drop at sign-off is 0.38% on VDD and 0.37% on VSS, against the
partition's 0.8%. Port-register skew fell from 87.8 ps (934 registers over)
to 71.5 ps (13 over), and the register clock slew over 60 ps at TT sits on
the leaves behind the write buffer's gates. The run took 58 minutes at four
jobs beside two routing runs. A second run with ``--only slack,power
--record`` then wrote the setup, hold and power figures (102.1 mW) to
``runs/signoff.csv``. The whole run ended::

  SIGNOFF FAIL grf_partition (not signed off): 15 passed; failed: gatesim, equiv, rtl, structure, crossings, routing, power, ir, parasitics, record; open: slack, clocks, electrical

Run p17: the repair stage on the routed database
------------------------------------------------

The stage (``make partition-eco``) ran twice on p17's routed database, with
``aa1d85d``'s script and then with the router retry that ``3e6deda``
commits; the move of every change into the incremental global route came
after both. On the extracted routes it read:

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS (ps)
     - Setup TNS (ns)
     - Hold WNS (ps)
   * - Routed, extracted
     - -110.1
     - -64.2
     - -1.9
   * - Gated branches, port registers, clock drivers, 1,076 cells to SLVT (20.2%)
     - -96.1
     - -42.7
     - -30.1
   * - Repair (323 of 1,618 endpoints, 79 buffers, 368 resized, 218 hold buffers)
     - -68.8
     - -13.6
     - +10.0

One write-buffer branch took a delay buffer (390.0 to 408.8 ps against the
ungated mean of 414.0 ps), 15 port registers moved and three leaf buffers
behind the write buffer's gates were sized up. The 4,384 changed nets then
lost their wires. In the first run the router stopped 2.5 minutes into its
first pass with DRT-1231 on the scan-enable pins of
``u_write_buffer.g_entry[2].u_data.data_out[233]`` and
``u_return_buffer.write_data[27]``, which the repair had not touched. In the
second the nets of those two cells lost their wires as well and the router
started again, and it then held 6,515 violations from its second pass to its
25th (2,954 shorts, 2,459 end-of-line keep-outs and 488 spacing faults, on
M2 to M6 over many nets). The count did not move at all, so the router was
not working on them. The likely cause is that the new and moved cells sit
under wires that the stage kept, which the router does not take up. The
stage then ended with an error and wrote nothing, so p17 has no repaired
database. The next try destroys every signal wire and routes again from the
incremental global route, the form that ``signoff help closing`` (asap7)
reports as routed in 20 minutes with slack within 7 ps on another block.

The repair stage on p17 again: a clean route
--------------------------------------------

The 6,515 violations were not the kept wires. The first attempt had printed
"Completing 30% with 6515 violations" before it stopped with DRT-1231, and
the second attempt ran in the same session: its own count went 25,593,
8,328, 7,559, 6,579, 6,529, 6,516 and then stayed at 6,515, and 5,340 of the
6,515 report boxes lie in the tiles of the first attempt's first batch. They
were that attempt's markers. At ``6b19ed3`` each router attempt runs in a
session of its own on a copy of the database, a swap between threshold-
voltage twins (same footprint and pins) no longer costs a net its wires, and
the nets that reach a scan-enable pin are routed again with the changed
ones, since every DRT-1231 stop (three of three) came on such a pin with
kept wires. If an attempt ends with violations, every signal wire is
destroyed and the nets are routed again from their guides; that did not
happen here.

On p17's base database (run with the route changes but before the
scan-enable release, so the router still stopped twice):

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (p17 repair stage)
     - After
   * - Nets that lost their wires
     - 4,384
     - 957
   * - Router attempts
     - 2, the second in the same session
     - 3: DRT-1231 after 452 s and after 1,227 s, then 18,579 to 0
       violations in eight passes (1,801 s, 14.1 GB)
   * - Router violations at the end
     - 6,515 (no database)
     - 0
   * - Setup WNS, extracted, after the stage
     - (none)
     - -96.6 ps (TNS -52.4 ns)
   * - Hold WNS, extracted, after the stage
     - (none)
     - -2.7 ps in the stage; -15.0 ps in a new session on the same database
       and parasitics (``u_write_buffer.g_entry[0].u_data.data_out``), not
       explained

The stage took 1 h 24 min, 28 minutes of it in the two stopped attempts. Five
slew violators are left at SS (worst ``u_read_crossbar.slot_data[633]`` at
432.9 ps). The repair ran with the raised layer capacitance of ``b47f09f``
for the new nets and reached -86.1 ps where p17's first run had reached
-68.8 ps on the platform's values.

A sign-off run of the timing, clock and electrical checks on the stage's
database (``signoff run signoff/grf_partition.toml -D variant=p17eco --only
slack,clocks,electrical``, 27 minutes at four jobs) read::

  OPEN  slack        29 of 36 items passed
        fail setup/func/SS: -0.096616 ns (at least 0), u_issue_queue.candidate_src1_bank[32]$_DFF_P_/QN to u_write_buffer.write_data[59]$_DFF_P_/D; 1437 of 17040 endpoints miss, by 52.19 ns in all
        fail hold/func/FF: -0.014854 ns (at least 0), wb_data[196] to u_write_buffer.g_entry[0].u_data.data_out[196]$_DFF_P_/D; 96 of 17040 endpoints miss, by 0.5121 ns in all
  OPEN  clocks       8 of 10 items passed
        fail slew/func/TT: 125.7 ps (at most 60), u_write_buffer.g_entry[0].u_data.data_out[156]$_DFF_P_/CLK; 2 of 7462 pins over
  OPEN  electrical   7 of 13 items passed
        fail slew/func/SS: 5 pins over; worst u_read_crossbar.slot_data[633]$_DFF_P_/D 0.4329 ns (at most 0.32)

Against p17's base database, the port-register skew now passes (71.5 ps and
13 registers over before), the clock slew over 60 ps fell from 18 pins to 2,
slew from 21 pins to 5, and setup from -110.1 to -96.6 ps. Hold stays at
-11.6 ps at SS and -14.9 ps at FF on the write-data port registers of entry 0.
The hold path shows the cause of the stage's own -2.7 ps: the port budgets
count from the register nearest the mean clock arrival, which the
constraints choose when they are read, and the stage read them only at load,
before its clock steps moved the mean. At sign-off that register was
``u_write_buffer.g_entry[1].u_data.data_out[21]`` at 222.9 ps (FF), entry 0's
register sat 34.7 ps after it, and the port path had 30 ps. The stage now
drops the port delays and reads the constraints again after its clock steps
and before its last report (``c3a6836``).

Run p19: the raised layer capacitance on p17's RTL
--------------------------------------------------

p19 placed p17's RTL again with the M2 to M6 capacitance raised by 15% in
placement and global routing (``b47f09f``). The useful-skew step after the
tree delayed no register there: its pin lookup did not match bracketed
register names, which the same commit fixes. On p17's tree database the
corrected step delayed 139 registers and moved TNS from -76.2 to -73.8 ns,
with WNS unchanged.

.. list-table::
   :header-rows: 1

   * - Stage
     - p17 (platform values)
     - p19 (raised by 15%)
   * - Placement repair, final WNS
     - +9.2 ps
     - +3.9 ps (50 ps margin not reached, 1,518 endpoints under it)
   * - Tree, WNS and TNS
     - -40.2 ps, -16.0 ns
     - -39.5 ps, -18.8 ns; 1,727 hold buffers
   * - SLVT swap before global routing
     - 3,651 cells (18.4%)
     - 3,129 cells (17.3%), -45.4 ps
   * - Global route, before and during repair
     - -96.7 ps, then -52.5 ps after repair
     - -124.1 ps (a crossbar slew), -40.1 ps after 80 passes

The same WNS as p17 now stands on estimates that match the extracted routes,
where p17's stood 33 ps above them. p19 was stopped in its global-route
repair once the pending flags (below) had placed, since its RTL was then
superseded.

The check cycle in the RTL: pending flags
-----------------------------------------

Of the 1,533 endpoints under 30 ps in p17's extracted timing, 835 had their
worst path from a head's predecoded select register through the scoreboard
lookup (about 440 ps) and the grant (about 240 ps), and 664 from the arrival
register's bank bits through the write-bank conflict and the reservation
into the write buffer. The heads' select registers were also the loop's
endpoints (-81 to -93 ps), so clock skew could not help there. ``43d001d``
gives every queue slot a pending flag for each enabled register, updated
with the scoreboard bit at every edge and loaded from the arrival's own
lookup or the tail's flags, as the specification's "Scoreboard" section
allows; only the arrival register still looks the scoreboard up, and its
grant is the last choice. The bench's twelve runs pass with unchanged
figures, sign-off's design, bench, coverage and mutant checks pass (mutants
29 of 30 and 19 of 20 control, the same two survivors in the write arbiter
as before), and a side-by-side simulation of the old and new partitions over
24 million cycles of random traffic matched in every cycle.

.. list-table::
   :header-rows: 1

   * - Placed figure
     - p19 (``5e9b691``)
     - ``43d001d``
   * - Cells after synthesis
     - 45,573
     - 38,097
   * - Placement repair, WNS before and after
     - -218.8 ps, +3.9 ps
     - -167.8 ps, +27.9 ps
   * - Endpoints under the repair's 50 ps margin
     - 1,518
     - 445
   * - Instances after repair_design
     - 58,813
     - 48,490
   * - Placed utilization
     - 53.1%
     - 49.8%

The new worst check-cycle path at placement (+31.8 ps with the raised
estimate) starts at a head's source-bank register and runs through the
write-bank compare, the reservation, the conflict and the grant into a
bank's read address: the reservation family of p17's second group.

Trial p18abc: ABC's delay-mapping script
----------------------------------------

The check cycle is 22 levels of logic, so synthesis was tried with the
flow's other ABC script (``ABC_AREA = 1``, which maps with ``map -B 0.9``
against the 1000 ps clock) in place of the default ``&if`` and ``&nf``
script. The trial ran synthesis, floorplan and placement on the same RTL and
floorplan in a scratch work area:

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Cells after synthesis
     - Placed WNS (ps)
     - Placed TNS (ns)
   * - Default script (p15)
     - 45,113
     - +9.2
     - 0
   * - ``map -B 0.9`` (p18abc)
     - 50,256
     - -45.5
     - -13.4

Placement repair ended at -93.8 ps with 2,309 endpoints failing, and the
placed timing report read -45.5 ps. The default script stays.

Run p20: the pending flags through global routing
-------------------------------------------------

p20 took ``43d001d`` through the flow at ``c3a6836`` (placement from the
RTL's first placement above). It was stopped in detailed routing when its
machine was shut down, and its work area was lost with it, so the figures
below come from the flow's logs as they were read during the run.

.. list-table::
   :header-rows: 1

   * - Stage
     - p19 (``5e9b691``)
     - p20 (``43d001d``)
   * - Tree, WNS and TNS
     - -39.5 ps, -18.8 ns
     - -28.7 ps, -3.5 ns; 114 registers clocked later by the useful-skew
       step, 56 port registers moved, 1,735 hold buffers
   * - SLVT swap before global routing
     - 3,129 cells (17.3%)
     - 3,100 cells (17.2% of 46,598)
   * - Global route, before repair
     - -124.1 ps
     - -124.0 ps on the read crossbar's ``slot_data`` (TNS -3.0 ns, 313
       endpoints)
   * - Global route, after repair
     - -40.1 ps after 80 passes (stopped)
     - -37.5 ps (TNS -0.78 ns, 75 endpoints) on
       ``u_return_buffer.entry_data[814]``; -5.9 ps had been reached at
       pass 140
   * - Hold after repair
     - (not reached)
     - -69.7 ps on the scan input of
       ``u_write_buffer.g_entry[2].u_data.data_out[81]`` (61 hold buffers,
       repair reported it could not fix it)

Global routing left 46 overflowing edges and the stage took 60 minutes.
The check cycle no longer sets the worst paths: before repair they ran
through the read crossbar, and a timing run with placement parasitics on
the global-routed database read -73.0 ps from ``slot_bypass_b[2]`` to
``slot_data[645]`` through two wire-repair buffers of 80 to 98 ps each, that
is, crossbar nets that global routing led far round. After the flow's last
incremental global route, its own metric read -197.6 ps, which was not
explained before the work area was lost. Run p21 repeats p20 from synthesis
on a new machine.

Run t22b: partition crossings on M7
-----------------------------------

t22's tree database (with p16b's views) was routed again with ``dd2233f``,
which gives every net that global routing sends across a partition a guide
on M7 over it. Global-route timing was unchanged (setup -54.7 ps on
``scan_out[7]``, hold -12.4 ps). The router took 44 minutes at four threads
and ended after 60 passes with 2 violations, both on the net of
``g_eu_reset[3].u_reset`` at the northeast keep-out, where the strip between
EU3's top edge and the die's north edge is closed 64 nm above EU3 by the
keep-out's blockage. The synchronizer had been placed in the area above EU3
west of the keep-out, which that strip cuts off from the east side. The
floorplan now blocks placement in that area.

Runs p21 and p22: the M5 and M6 reserve
---------------------------------------

p21 repeated p20 from synthesis on a new machine at ``bacdbe4`` and gave the
same figures at every stage up to global routing: 38,097 cells after
synthesis, +27.9 ps after placement repair (445 endpoints under its 50 ps
margin), -28.7 ps after the tree with 1,735 hold buffers, 3,100 cells moved
to SLVT. Its global route overflowed on 46 edges and read -124.0 ps before
repair, on the read crossbar.

The crossbar's routes were measured on a copy of p21's placed database,
routed with the flow's settings and a gcell dump of each layer. The 12,126
crossbar nets ran 14% over their Steiner length (42.2 mm in all), 329 of
them over 1.5 times. The worst ran from one bank channel to the other by way
of the logic band above the banks, for example a bypass select net of 270.7
um for a 92.9 um span, and bank 0's read nets went round the bank's corner
along the partition's edge. For 28 of the 30 worst, a straight route had
free capacity in every gcell it crossed. Over the banks only M5 and M6 are
free, the supply straps take part of them, and the 15% held back on both
layers made the crossing dearer than the way round. One setting was changed
at a time on the same copy:

.. list-table::
   :header-rows: 1

   * - M5 and M6 held back
     - Overflowing edges
     - Wire length (um)
     - Crossbar nets over 1.5 times
     - Worst crossbar slack, no repair (ps)
   * - 15% each (flow)
     - 31
     - 897,098
     - 329
     - -59.9
   * - 5% each
     - 2
     - 847,787
     - 193
     - +59.0
   * - M5 15%, M6 none
     - 1
     - 848,875
     - 179
     - +116.6
   * - M5 none, M6 15%
     - 0
     - 844,314
     - 179
     - +68.8
   * - None
     - 0
     - 813,159
     - 30
     - +105.1

Layer-assignment by resistance made no difference to the routes. p22 takes
p21's tree database through global routing with nothing held back on M5 and
M6 (``37c5db5``):

.. list-table::
   :header-rows: 1

   * - Global route
     - p21 (15% held back)
     - p22 (none)
   * - Overflowing edges
     - 46
     - 0
   * - Wire length
     - 925,845 um
     - 842,943 um
   * - Setup before repair
     - -124.0 ps, 313 endpoints
     - -13.7 ps, 65 endpoints
   * - Setup after repair
     - -37.5 ps (75 endpoints), -197.6 ps after the flow's last
       incremental routes
     - +2.2 ps
   * - Hold before and after repair
     - -107.1 ps on 858 endpoints, -69.7 ps left (61 buffers)
     - -12.7 ps on 270 endpoints, +2.3 ps (195 buffers)
   * - Stage time
     - 64 minutes (12 threads)
     - 31 minutes (8 threads)

p21's hold misses were on the write buffer's entry 2. A global route of the
tree database in a separate session put that gated branch 87 ps later than
the placement estimate at the fast corner, 63 ps of it at the buffer that
drives the gated branches' root.

Run p22: detailed routing and the repair stage
----------------------------------------------

p22's detailed route ended with no violations after 25 passes (37 minutes at
eight threads, 13.6 GB). On the extracted routes it read +22.3 ps of setup
and -32.6 ps of hold, where p21, routed with the reserve, read -151.8 ps and
-68.4 ps.

The repair stage stopped on p21 and on p22's first try at its first step,
the gated branches: taking out a late branch's delay buffer with
``remove_buffers`` merges two routed nets inside the incremental global
route, which then ends with::

  [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

At ``915c407`` the loads move to the buffer's input net by hand, and that net
loses its wires and is routed again. The stage then ran through:

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - Routed, extracted
     - +22.3
     - -32.6
   * - Three of the write buffer's four gated branches 23 to 31 ps late, one
       delay buffer out of each; 33 port registers moved; one leaf buffer
       sized up for clock slew; 11 cells to SLVT (17.3% of 46,858)
     - +24.8
     - -21.8
   * - Repair: 4 slew buffers, 9 cells resized, 79 hold buffers
     - (estimate)
     - (estimate)
   * - New route of 2,302 nets, extracted, port budgets read again
     - +28.1
     - -8.5

The router stopped twice with DRT-1231, on the D pins of
``u_return_buffer.entry_data[678]`` and
``u_write_buffer.g_entry[2].u_data.data_out[90]`` (595 s and 650 s), and each
time the nets of that cell lost their wires. Its third attempt went from
8,072 violations to none in seven passes (850 s). The stage took 49 minutes.
Each stop came on a new pin, so the cells that block a pin are more likely
its neighbours than the cell itself.

Run p22: sign-off after the first round
---------------------------------------

A whole sign-off run took the stage's database (``signoff run -j 4 --record
signoff/grf_partition.toml``, 41 minutes beside two other runs). Every check
ran, and all but three passed, among them setup at every corner, DRC, LVS,
routing, IR (0.38%), power (100.2 mW), port-register skew (35.1 ps), the
bench at gate level, equivalence, crossings, coverage and mutants::

  FAIL  electrical   13 of 14 items passed, 546 s
        fail pending/*: nothing fails under the pending row grf_partition:electrical: remove the row
  OPEN  slack        30 of 36 items passed, 546 s
        fail hold/func/SS: -0.008024 ns (at least 0), wb_data[196] to u_write_buffer.g_entry[3].u_data.data_out[196]$_DFF_P_/D; 3 of 16320 endpoints miss, by 0.01997 ns in all
        fail hold/func/TT: -0.001922 ns (at least 0), wb_data[196] to u_write_buffer.g_entry[3].u_data.data_out[196]$_DFF_P_/D; 1 of 16320 endpoints miss, by 0.001922 ns in all
        fail hold/func/FF: -0.00176 ns (at least 0), wb_data[196] to u_write_buffer.g_entry[3].u_data.data_out[196]$_DFF_P_/D; 3 of 16320 endpoints miss, by 0.003975 ns in all
  OPEN  clocks       8 of 10 items passed, 2452 s
        fail slew/func/TT: 107.34 ps (at most 60), u_write_buffer.g_entry[2].u_data.data_out[41]$_DFF_P_/CLK; 25 of 7102 pins over
  SIGNOFF FAIL grf_partition (not signed off): 24 passed; failed: electrical; open: slack, clocks; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Setup was +28.7 ps at SS, +124.5 ps at TT and +170.3 ps at FF. The hold
misses sit on the write buffer's entry 3, the one gated branch that the stage
left as it was (399 ps against a mean of 388 ps, inside its 15 ps
tolerance). The clock slew misses are on leaves of the write buffer's
branches that took port registers moved by the stage. The project's own
checks on the same database: the scan chains shift (4 chains, 7,102 flops),
SLVT is 16.9% of 47,902 cells with no SLVT scan flop, and every port group's
clock arrival lies within 50 ps of the mean at SS and FF (widest the write
data inputs, +35.1 ps).

The stage was then run a second time on its own output (variant eco2, the
same script, 411 nets routed again, 45 hold buffers): its extraction read
+27.8 ps of setup and +4.6 ps of hold, and the router finished its first
attempt with no violations (1,032 s). ``make partition-eco`` now runs both
rounds in one variant.

A whole sign-off run on the second round's database (``signoff run -j 8
--record -D variant=eco2 --out build/signoff/grf_partition_eco2``, 25
minutes) passed every check but one::

  PASS  electrical   13 of 13 items passed, 194 s
  PASS  slack        36 of 36 items passed, 195 s
  OPEN  clocks       8 of 10 items passed, 1466 s
        fail slew/func/TT: 107.32 ps (at most 60), u_write_buffer.g_entry[2].u_data.data_out[41]$_DFF_P_/CLK; 19 of 7102 pins over
  SIGNOFF OPEN grf_partition (not signed off): 26 passed; open: clocks; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - First round (variant eco)
     - Second round (variant eco2)
   * - Setup at SS, TT and FF (ps)
     - +28.7, +124.5, +170.3
     - +27.8, +124.8, +170.0
   * - Hold at SS, TT and FF (ps)
     - -8.0, -1.9, -1.8
     - +6.7, +10.6, +4.6
   * - Register clock pins over 60 ps at TT
     - 25 (107.3 ps)
     - 19 (107.3 ps)
   * - Port-register skew at SS
     - 35.1 ps
     - 35.1 ps
   * - Static IR drop
     - 0.38%
     - 0.38%
   * - Placed standard cells
     - 47,902
     - 47,962
   * - Verdict
     - FAIL (a stale pending row), slack and clocks open
     - OPEN, clocks alone

An earlier start of the same run, begun before the stale pending rows were
removed, failed on them at its slack and electrical checks and was stopped.

Kit update on p22's first-round database
----------------------------------------

``make partition-kit`` ran the kit update's stage on the first round's
database (variant eco) as the frozen design, with the raised layer values in
the stage's own timing and the raised extraction rules for its parasitics.
The make run was stopped by mistake after the stage had written its database,
so its final report and GDS were made by the recipe's last line by hand, and
its stamp is not written.

.. list-table::
   :header-rows: 1

   * - Figure
     - Kit update
   * - Banned instances swapped
     - 0 (the frozen netlist holds none, since the flow bars every cell
       below x1 drive and keeps every flop LVT)
   * - Repair
     - 42 cells added, 10 resized, none removed
   * - Nets routed again
     - 379, one router attempt with no violations (1,086 s)
   * - Setup and hold at SS, raised capacitance
     - +3.8 ps, +12.7 ps
   * - Setup and hold at FF, raised capacitance
     - +153.5 ps, +5.8 ps

The banned-cell check finds none of the 47,952 instances of the kit
netlist banned, and none of the 47,970 of the second round's netlist, and it
fails on its bad input (one banned cell of two). A sign-off run of the kit
configuration (``signoff/grf_partition_eco.toml``, extracted with the raised
rules) failed at its slack check with three write-data port registers of
entry 3 short of hold at SS, the same registers as the frozen database's::

  FAIL  slack        34 of 36 items passed, 407 s
        fail hold/func/SS: -0.003701 ns (at least 0), wb_data[250] to u_write_buffer.g_entry[3].u_data.data_out[250]$_DFF_P_/D; 3 of 16320 endpoints miss, by 0.004661 ns in all

Its other lines::

  PASS  frozen       6 of 6 items passed, 201 s
  FAIL  clocks       8 of 10 items passed, 2651 s
        fail slew/func/TT: 115.91 ps (at most 60), u_write_buffer.g_entry[2].u_data.data_out[41]$_DFF_P_/CLK; 28 of 7102 pins over
  ERROR record       0 of 1 items passed, 0 s
        error run: runs/signoff.csv has no row for grf_partition_eco: run once with --record, and commit it
  SIGNOFF FAIL grf_partition_eco (not signed off): 26 passed; failed: slack, clocks, record; not applicable: antenna, rebuilt, levels, goals, faults

The frozen table (ports, logic, clock tree, pins, pin order and outline)
passes, as do DRC, LVS, equivalence, electrical, IR and the bench at gate
level. The run was made without ``--record``, so the configuration has no
row in ``runs/signoff.csv``. The kit update has still to run on the second
round's database.

.. figure:: pictures/grf_partition_p22_routed.png

   Run p22 after the repair stage (variant eco).

Runs t23 and t24: the top at the keep-out and under EU1
-------------------------------------------------------

t23 tried the top's keep-out fix on views of p21's tree database (views of
the placed partition carry its whole ideal clock net on the clock pin, 3,023
fF, and the top's tree then put the partitions' registers 16 ns late, so
those views serve the floorplan only). A placement blockage over the area
above EU3 left tap cells in its rows, and detailed placement failed its
check (DPL-0033), so the rows above EU3 now end at its west edge. Global
routing still sent EU3's reset net through the 64 nm gap between EU3 and the
keep-out; zeroing that gap's capacity only turned the route into overflow.
The crossing step therefore treats a guide in the gap as a partition
crossing and leads the net round EU3. On t23's global route that moved the
one net, and the router's passes ended 12,646, 757, 523, 138, 78 and 71
with none of them at the keep-out.

t24 took the top through the flow on p22's routed views (base variant) at
``7fd91b3``'s top scripts, at four threads. The tree met setup (+14.0 ps)
and hold with 3,105 hold buffers. Global routing overflowed on 4,208 edges,
most of them in the strip under EU1, and after repair read -34.8 ps on
``u_partition1/wb_thread[1]`` with 3,758 more hold buffers (50 minutes). The
router's passes read 13,213, 630, 498, 141, 88, 70 and 70. Of the 70, 64 lay
over and beside staging macro 2 (x 160 to 180 um, y 0 to 40 um) on M4 to M6,
and 6 where the tree leaf ``clknet_5_1__leaf_clk_regs`` meets the west
partitions' edges. Each staging macro is 28 um tall in a strip of 28.5 um, so
it blocks M1 to M4 across the strip, and the send-return unit's logic and
hold buffers gather round macro 2. The router cleared them slowly (17 after
pass 8, 8 from pass 12 to 26, 2 from pass 29) and ended after 51 passes and
69 minutes with two, both on M7::

  violation type: Short
  	srcs: net:VDD net:clknet_5_1__leaf_clk_regs
  	bbox = (35.0720, 29.6210) - (35.1040, 29.6880) on Layer M7

and the same at y 201.8 um. The flow's final report read 0.92% of static
drop on VDD. The top's repair stage, which routes nets left in violations
again, has not run on t24, and t24 has no sign-off run.

.. figure:: pictures/grf_partition_p16b_routed.png

   Run p16b routed: the banks in two rows of four on the south side, the
   logic in the band above them and in the channels, the EU pins on the west
   edge and the spine pins on the east edge.


.. figure:: pictures/grf_partition_p17_routed.png

   Run p17 routed (base database, no router violations): the same floorplan
   as p16b, with the eight banks in two rows of four on the south side.
