Top clock tree and routing, runs t11 to t13
===========================================

These runs take ``bergamot_grf`` at 458 x 362 um, around four partitions of
219 x 160 um, from synthesis through the clock tree and routing at 3 to 6
threads. Run t13 places on the views of the placed partition (run p5) and
builds its tree on views written from partition p8 after its tree, so that the
top could start before the partition was routed.

t11 and t12: the EU ready gates
-------------------------------

With both reset edges synchronized, the core synchronizer's output gated every
EU ready port on both die edges, and placement left it 108 ps short (t11)::

    top registers to outputs  -108.0 ps  u_core_reset.sync_rst_n$_DFF_P_/QN -> eu3_issue_ready

Each EU then got a synchronizer of its own beside its ports (``4eb0a29``), and
run t12 missed by 120.5 ps on the same path: flat synthesis had merged the four
new synchronizers into the core one, since all have the same input and clock.
The flow now keeps them as modules of their own (``SYNTH_KEEP_MODULES``), and
run t13 met setup after placement with +30.7 ps, its worst path now the EU3
gate from its own synchronizer::

    top registers to outputs  40.5 ps  g_eu_reset[3].u_reset/sync_rst_n$_DFF_P_/QN -> eu3_issue_ready

t13: the tree
-------------

The tree builder balanced each partition's clock pin against the insertion
delay in its view, but in the wrong sense: the pins arrived at 751 ps at the
slow corner against 427 ps at the top's registers, and every EU input missed
hold at the partition's pin, by up to 623 ps::

    427.5 v eu2_wb_data[182] (in) ... 450.5 data arrival time
    750.7   clock network delay (propagated)  u_partition2/clk
    315.1   library hold time
    -623.3  slack (VIOLATED)

The partitions' pins now hang on a branch of their own, rooted in the middle of
the spine and fed from the clock port, and the top's own trees sit behind delay
stages at the port. A partition's registers lie about 400 ps behind its pin at
the slow corner, so the stages bring the top's registers level with them.

.. list-table::
   :header-rows: 1

   * - Partition clocks
     - Pin arrival, slow (ps)
     - Top registers, slow (ps)
     - Worst EU input hold (ps)
   * - Builder's balancing
     - 751
     - 427
     - -623.3 (slow)
   * - Branch from the port
     - 114 to 277
     - 442
     - -174.1 (fast)
   * - Branch from the middle of the spine
     - 210 to 277
     - 472
     - -118.2 (fast)
   * - Same, eight delay stages
     - 208 to 270
     - 615
     - -37.2 (fast)

The flow uses ten stages. The first attempt also joined two staging macros'
clock pins to ``axi_clk`` leaves, the nearest registers to them, which missed
hold by 695 ps; each macro now joins the leaf of the register that takes its
read data. Hold repair then needed 5,133 buffers, beyond the stock limit, for
the staging macros' 50 ps input hold and the EU inputs.

After the tree the flow's own SDC, which leaves ``scan_en`` free for hold
repair, misses setup by up to 498 ps on ``scan_en`` into the partitions and the
divider's gate at the functional period. Those paths are timed at 10 ns in
``shift`` and held constant in ``func``, so they are not sign-off paths.

Global routing after repair stopped on 288 overflowing edges (``GRT-0116``).
The global-route hook now allows the overflow that remains and leaves it to the
detailed router.

t13: routing
------------

With the overflow allowed and no timing repair on global-route parasitics,
global routing left 822 overflowing edges and detailed routing ended with no
violations after six passes::

    [INFO DRT-0199]   Number of violations = 12766.
    [INFO DRT-0199]   Number of violations = 519.
    [INFO DRT-0199]   Number of violations = 0.

The routed top has 18,223 standard cells of its own, 10,020 of them repair
buffers, most for hold. With its extracted parasitics and the partition views
of p8's tree, at the slow corner in ``func``, setup misses by 137.3 ps (TNS
-2.87 ns) in the send-return unit's credit and FIFO-pointer logic, and hold by
98.0 ps at the fast corner on EU0's writeback data into its partition::

    u_send_return.credit[0][1]$_SDFF_PN1_/D   1534.21  1671.50  -137.29 (VIOLATED)
    u_partition0/wb_data[152] (grf_partition)   440.24   342.25   -97.99 (VIOLATED)

These figures come from a session with both corners loaded. Sign-off's own
timing, clock and electrical checks were then run on the routed top alone
(``signoff run --only parasitics,corners,slack,clocks,electrical,sdc,constrained,exceptions``),
with the same partition views::

    FAIL  slack   setup/func/SS: -0.13729 ns ... 55 of 7045 endpoints miss
                  hold/func/FF: -0.038743 ns, eu0_wb_data[152] to u_partition0/wb_data[152]; 795 of 7038
                  output_hold/shift/FF: -0.087189 ns, ... to s_axi_bresp[1]; 23 of 2125
    FAIL  clocks  port_skew/func/SS/clk: 0.1106 ns (at most 0.05), g_eu_reset[2].u_reset/sync_rst_n$_DFF_P_/CLK
                  slew/func/TT: 374.78 ps (at most 60), u_send_return.return_data[192]$_DFF_P_/CLK; 36 of 2096
    FAIL  electrical  slew/func/SS: 45 pins over; worst scan_out[6] 0.4236 ns (at most 0.32)
                      port_buffers: scan_in[1], scan_out[2]
    PASS  parasitics, corners, sdc, constrained, exceptions

The GDS waits for the partition's, and no whole sign-off run was made. Each
miss above stands in ``signoff/pending``. The repair that this pass left out
(on global-route parasitics, or on the routed database by ECO) and a tree
rebuilt on the routed partition's views come next.


t14 to t16: repair at global route and the delay stages
-------------------------------------------------------

These runs place the top on the views of the placed partition p9 and build its
tree on views written after a partition's tree, one corner a session, first
p9's (t14) and then p10's (t15, t16). Repair at global route is on.

With the flow's one set of constraints, ``scan_en`` and the scan inputs were
timed at 1 GHz into every partition and every scan flop, and the tree's repair
in t14 chased them::

    final | ... | -462.762 | -46406.6 | -65170.5 | 1077 | u_partition3/scan_en

Those paths carry data only in ``shift``, at 100 MHz, where sign-off times
them, so the flow's constraints now give paths from the scan ports ten cycles
for setup, with hold on the launching edge (``-end`` on both, since the AXI
slave's flops are on ``axi_clk``; without it the hold check moved nine
``clk`` cycles and showed -7.7 ns).

On p10's views, with ten delay stages at the clock port (t15), the EU inputs
missed setup into the partitions, -84.7 ps after the tree and -141.7 ps after
repair at global route. The top's registers averaged 756 ps at the slow corner
while the partitions' pins were clocked at 211 to 224 ps, with 369 ps of tree
behind them::

    766.35   u_send_return.u_staging_fifo.entry_index[39][7]$_DFFE_PP_/CLK (port budgets count from here)
    500.00   input external delay
    1188.93  u_partition3/clk (next edge)
     47.38   library setup time
    -80.66   slack (VIOLATED)

Run t16 has three stages. The top's registers then average 622 ps (359 to
689 ps).

.. list-table::
   :header-rows: 1

   * - Run
     - Stages
     - Setup after the tree
     - Hold buffers (tree)
     - Setup at global route
     - Hold buffers (global route)
   * - t15
     - 10
     - -84.7 ps
     - 4,417
     - -141.7 ps, EU3 issue inputs
     - 1,801
   * - t16
     - 3
     - -46.4 ps, ``scan_out[7]`` alone
     - 3,669
     - -12.5 ps, 36 endpoints (TNS -0.125 ns)
     - 691

Run t16's global routes overflow on 827 edges after ten rounds, at most one a
edge, and the router cleared every violation in 22 minutes at four threads.
Each staging macro now has a BUFx12 of its own on the register tree. The flow's
final report gives 17,434 standard cells of the top's own besides taps and fill,
9,231 of them repair buffers.

t17 to t19: the routed partition's views and the AXI clock
----------------------------------------------------------

Run t17 takes the top again from synthesis at ``66fa2f5``, where the MODE
registers ignore the AXI slave until its reset has reached it (design review,
row 29), on the views of the routed partition p10, written one corner a
session. After the tree, hold at the fast corner missed by 144 ps on the MODE
registers, and repair at global route stopped at -150.6 ps. The divider's clock
gate sits near the root, so the AXI slave was clocked about 250 ps ahead of the
clk registers that take its requests::

    178.66  u_axi_slave.write_value[2]$_DFFE_PP_/CLK (axi_clk, fast corner)
    434.25  u_control_regs.issue_hold[2]$_SDFFE_PN0P_/CLK (clk)
    -89.05  slack (VIOLATED), with seven hold buffers already on the path

Run t18 (``07fe4e7``) puts delay stages after the gate until the axi_clk
branch's mean arrival matches the clk registers': 12 stages, 659.7 ps against
659.3 ps at the slow corner. Hold was then met after the tree, with setup at
-25.7 ps on ``scan_out[7]`` alone. Global routing overflowed on 1,444 edges,
and repair there left -54.8 ps on EU1's writeback valid into its partition.

The partitions' registers sit at about 581 ps (pins at 209 to 221 ps, 371 ps of
tree), 78 ps ahead of the top's. Run t19 tried the top with no delay stage, and
setup after the tree fell to -149.6 ps on the partitions' scan outputs to the
top's ports, so t18's three stages stay. The top's ``scan_out`` ports have a
500 ps output budget in ``func``, while the partition's constraints leave
only 400 ps outside it for its scan outputs, so the two budgets add up to more
than a cycle on that path whatever the stages.

Run t18's router ended after 64 passes with 2 violations, a short on M6 where a
leaf of the top's register tree meets partition 1's edge::

    violation type: Short
        srcs: inst:u_partition1 net:clknet_3_1_0_clk_regs
        bbox = (159.5410, 32.1280) - (159.6590, 32.1600) on Layer M6

t18: the whole sign-off run
---------------------------

The whole run on t18, with the views and GDS of partition p10 (variant eco),
ended ``SIGNOFF FAIL``: 21 checks passed, DRC and LVS, equivalence, the
gate-level bench from random starts and from all ones, crossings, power and
mutants (96.7% and 100%) among them::

    FAIL  structure  18 constant outputs ..., 31 unread inputs ...
    FAIL  routing    rules/Short/M6: clknet_3_1_0_clk_regs and inst:u_partition1 at 159.600 32.144 um
    FAIL  ir         drop/VDD: 4.3811 % (at most 2.2) ... drop/VSS: 4.9559 % (at most 2.2)
    FAIL  levels     grf_partition: build/signoff/grf_partition/report.json says FAIL
    OPEN  slack      setup/func/SS: -0.055929 ns ... write_request to u_control_regs.write_state[3]
                     output_setup/func/SS: -0.13764 ns, u_partition0/scan_out[3] to scan_out[7]
                     hold/func/FF: -0.042334 ns, ret_data[193] to u_send_return.input_data[193]; 566 of 7038
    OPEN  clocks     port_skew/func/SS/clk: 0.1148 ns (at most 0.05), g_eu_reset[2].u_reset/sync_rst_n
    OPEN  electrical slew/func/SS: 36 pins over; worst scan_out[6] 0.3865 ns

The clock-pin slew of 375 ps at the staging macros' leaves in t13 is gone with
their own buffers (worst clock slew 53.5 ps). The structure check failed on the
AXI bits that the narrower registers leave unused. The allow list added after
the run names them with their reason, and ``signoff run --only structure``
passes on it. The top's own checks on t18: scan shift passes through all 20
chains, and SLVT is 2.5% of its 19,637 standard cells. Flat timing and the
register arrival at port registers fail, with figures in ``signoff/pending``.
Not done in this pass: repair of the top after routing, and a whole run after
the allow list.
