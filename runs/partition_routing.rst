Partition clock tree and routing, runs p4 to p8
================================================

These runs take ``grf_partition`` from the placed database through the clock
tree, and then through global routing. Runs p4 and p5 use the committed flow
at 8 threads. Runs p6 to p8 are floorplan trials in work folders of their own,
each a copy of the committed flow with the macro placement changed, at 4
threads. Global routing was judged with the platform's layer adjustment of
0.25 on M2 to M6 and three rounds of overflow removal with congestion allowed,
so that each trial ends in minutes and reports where it overflows.

p4: the larger outline and the first tree
-----------------------------------------

The outline grew from 207 x 154 um to 219 x 160 um, and the placed partition
fills 52.6% of the core (32,726 cells, WNS -0.5 ps with ideal clocks, 6.9%
SLVT). The stock tree of x24 buffers put the register arrivals between 373
and 566 ps at the slow corner. The four write-buffer clock gates then missed
setup on their enables by 312 ps, and by 71.5 ps after repair::

    Clock clk
     449.31 source latency u_write_buffer.entry_valid[0]$_SDFF_PN0_/CLK ^
    -170.91 target latency u_write_buffer.g_entry[3].u_data.u_gate.u_icg/CLK ^
      30.00 clock uncertainty
    --------------
     308.40 setup skew

A gate is clocked ahead of its 256 flops by the subtree below it, and its
enable began at ``wb_valid``, which arrives 550 ps into the cycle. The gate
enable now comes from registers alone (``6c8c950``): the next free slot takes
``wb_data`` in every cycle and turns valid only on a writeback. Hold repair
added 6,645 buffers, mostly on scan inputs.

Tree settings, judged on the p4 placement
-----------------------------------------

Register arrivals at the slow corner with placement parasitics, after the tree
alone. All use LVT buffers and M5's resistance for the clock wires.

.. list-table::
   :header-rows: 1

   * - Trial
     - Buffers
     - Clusters
     - Arrival min to max (ps)
     - 10% to 90% (ps)
   * - Stock
     - x24
     - default
     - 373 to 566
     - 454 to 513
   * - a
     - x12
     - default
     - 384 to 508
     - 403 to 473
   * - c
     - x4, x8, x12
     - 16 within 25 um
     - 347 to 492
     - 394 to 457
   * - d
     - x24
     - default, balanced levels
     - 385 to 533
     - 422 to 503
   * - f
     - x4, x8, x12
     - 10 within 15 um
     - 374 to 491
     - 416 to 457
   * - g
     - x8, x12, x16
     - 16 within 25 um, 40 um apart
     - 335 to 505
     - 373 to 464

Trial f is in the flow. Balanced levels changed nothing on x12 buffers.

p5 to p8: the bank channels
---------------------------

With the gate fixed (p5), setup after the tree and repair was +10.1 ps, the
repair margin, and hold repair took 4,837 buffers. Global routing then
overflowed in the two bank channels and over the macros beside them. The flow's
own global route was stopped after 19 of 30 rounds and 60 minutes, most of
them spent dropping the clock nets' non-default rules one net a round::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_clk_regs

Each channel takes the pins of four macros, 523 each, on the edges that face
it, besides the write muxes and the first crossbar level, and every bus
between the channels and the bands crosses a column of macros, where only M6
runs east to west. The trials widened the channels, opened a channel between
the macro rows and narrowed the west band.

.. list-table::
   :header-rows: 1

   * - Run
     - West band
     - Channels
     - Row gap
     - Hold buffers
     - Overflow
     - Global route
   * - p5
     - 19 um
     - 16 um
     - 5 um
     - 4,837
     - 29,247
     - 15 min
   * - p6
     - 14 um
     - 22 um
     - 5 um
     - 4,205
     - 9,202
     - 16 min
   * - p7
     - 14 um
     - 22 um
     - 14 um
     - 4,126
     - 5,495
     - 11 min
   * - p8
     - 12 um
     - 26 um
     - 14 um
     - 3,693
     - 5,266
     - 2 min

Run p8 also builds the tree without non-default rules, which took global
routing from 11 minutes to 2. Its overflow lies over column two and the east
half of channel A, mostly on M6 (2,461) and east to west (3,735 of 5,266). The
p8 floorplan is in the flow (``019fecd``). The floorplan check holds the
channels to 26 +- 1 um.

p8: global and detailed routing
--------------------------------

The flow's own global route with ten rounds of overflow removal left 606
overflowing edges, 217 of them on M6::

    M6    571086    213593    37.40%    2 /  1 / 217
    Total 3238729  1335272    41.23%    9 / 10 / 606

Its timing repair on global-route parasitics was stopped after an hour: it had
brought setup from -308 ps to -121 ps, mostly on the macros' write data
(``u_bank_array.g_bank[3].u_bank.u_macro/wd_in[15]``), where the buses from the
write buffer and the return buffer cross the channels. A first attempt also
stopped on ``EST-0005`` after the flow's antenna step, which ASAP7 does not
need. The run was then repeated with neither step, and global routing gave
1121 ps of negative slack on the same paths::

    [INFO FLW-0009] Clock clk slack -1121.330

Detailed routing started from that database with 27,088 violations after its
first pass and was still converging when this record was written, so the
partition has no routed database, GDS or sign-off run yet.

Not checked here: setup and hold after routing, and the clock arrival at port
registers, which the project's own check gives as 120 ps of spread on the p8
tree with placement parasitics (write-buffer data 62.5 ps early, operand
registers 57.5 ps late, against a window of 30 ps).

p9 and p10: the banks' clock and repair at global route
-------------------------------------------------------

Run p9 rebuilt the partition from synthesis at ``2d262ae`` with repair at
global route turned back on, working the worst fifth of the failing endpoints.
Placement took 13 minutes and the tree 2, with 3,690 hold buffers and +11 ps
of setup. Global routing left 654 overflowing edges after ten rounds. Repair
on its parasitics took setup from -528.4 ps to -163.8 ps, 516 endpoints still
failing, all on the banks' write data. Hold repair then started at -232 ps on
the same pins and had fixed little after 30 minutes, when the run was stopped::

    0* | ... | -528.397 | -9815.7 | -121225.7 | 3186 | u_bank_array.g_bank\[6\].u_bank.u_macro/wd_in[27]
    70 | ... | -214.341 | -69865.297 | u_bank_array.g_bank[5].u_bank.u_macro/wd_in[122]

The tree builder had put the eight macros on a short tree of their own near the
root. At the slow corner with placement parasitics they were clocked at 336 ps
against a mean of 387 ps for the registers, and the write data, which starts
at ``write_active`` in the write arbiter and reaches both channels, had to meet
setup at the early clock and hold at the late one. The hold buffers were also
mostly on scan inputs (1,339) and on the return buffer's inputs (982), a buffer
or two each.

Run p10 starts from p9's placement (``5efb412``). The banks' clock pins are
taken off before the tree, and each bank then gets a BUFx12 beside its pin, fed
from the net that feeds the nearest ungated leaf buffer. The write-buffer
branches behind their clock gates get one delay stage each, which brings their
mean arrival to 368 ps against 369 ps for the ungated registers.

.. list-table::
   :header-rows: 1

   * - Step
     - p9
     - p10
   * - Hold buffers after the tree
     - 3,690
     - 2,750
   * - Overflow after ten rounds
     - 654
     - 566
   * - Setup at global route before repair
     - -528.4 ps
     - -369.9 ps
   * - Setup after repair
     - -163.8 ps, 516 endpoints
     - -2.6 ps, 11 endpoints (TNS -5.1 ps)
   * - Hold repair at global route
     - stopped after 30 minutes at -214 ps
     - 935 buffers, hold met

The global-route stage of p10 took 88 minutes at two threads, 12 of them for
buffering long nets (859 buffers) and most of the rest for hold repair.

p10: detailed routing and the repair stage
------------------------------------------

Run p10's router took the violations from 28,753 after its first pass to 0
after its seventh, in 22 minutes at 11 threads, most of the first pass's on M2
(8,394 end-of-line keep-outs). The finished partition has 39,941 standard
cells, 11,120 of them repair buffers, and fills 55.0% of the core with them.

Its whole sign-off run (``signoff run``, at ``a36ddf4``'s configuration with
the base database) missed setup by 43.6 ps on the banks' write data, from
``write_active`` in the write arbiter, and hold by 4.1 ps on six writeback
inputs at the fast corner. It had 526 slew misses at the slow corner, and the
register arrivals at the operand registers were 64.6 ps off the mean (50
allowed). The eight bank clock buffers were named like their nets, so the
parasitics file gave those nets no driver and every netlist reader stopped::

    FAIL  parasitics   SS: 8 of 42432 loaded nets have no or partial parasitics ... clk_bank_u_bank_array_g_bank_0__u_bank_u_macro
    error equiv        run : yosys exited with 1: ... Cannot add cell `\clk_bank_u_bank_array_g_bank_0__u_bank_u_macro'
                       because a signal with the same name was already created

The same run's gate-level bench, started from all ones, found the MODE fault
of the design review's row 29, which the RTL bench then showed too.

A repair stage on the routed database was then tried. It renamed the eight
buffers, extracted parasitics and repaired on them: 41 buffers for 102 slew
misses, 103 cells resized for setup and 197 hold buffers, with 1,753 nets
changed. Routing again only the changed nets failed, since the router routes
every net that has a global route and met the old wires (1.3 million
violations 30% into its first pass). Taking every signal wire off and routing
the whole partition again from new global routes (619 overflowing edges) went
from 26,814 violations to 0 in nine passes, 25 minutes at 10 threads, but the
new routes detoured elsewhere, and sign-off found the result much worse::

    fail setup/func/SS: -0.6958 ns ... u_write_arbiter.return_active[0]$_SDFF_PN0_/QN to
         u_bank_array.g_bank[0].u_bank.u_macro/wd_in[69]; 178 of 13554 endpoints miss
    fail slew/func/SS: 518 pins over; worst place10461/A 2.132 ns (at most 0.32)
    fail capacitance/func/SS: 16 pins over; worst wire18674/Y 58.55 fF (at most 23.04)

The repair had been computed on the old wires, and buffers that
``repair_design`` added without parasitics for their new nets (``EST-0027``,
wire load models) drove the new routes. That sign-off run was stopped.
The stage (``make partition-eco``) now only renames the buffers, and its copy
of the routed partition (variant ``eco``) is the one that sign-off, the views
and the top use. A repair on the routed partition needs the changed nets
routed in place, which this pass did not reach.
