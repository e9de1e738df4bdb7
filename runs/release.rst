Release runs: make signoff from an empty build folder
=====================================================

Runs p26 (partition) and t32 (top), and the kit updates p26kit and t32kit,
are one ``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` in a fresh clone
with an empty build folder. It started at 04:34 on 2026-12-23 at ``a4875bf``;
``528ac18`` (the top's register tree with a root per region, next section)
was pulled into the clone at 05:15, before the top's first stage began, and
changes no file that the partition's stages read. The clone's checkout is
therefore ``528ac18`` for every stage that ran.

Run p26: the partition
----------------------

The partition's stages repeat p24's and p25's on the same scripts: setup
-13.7 ps on 65 endpoints before repair at global route and 842,943 um of
global wire. Times at twelve threads, with nothing else running:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - synthesis to placement
     - 04:34 to 04:49 (global placement 5 min 30 s, its timing repair 5 min 27 s)
   * - clock tree
     - 4 min 49 s
   * - global route with its repairs
     - 14 min 2 s
   * - detailed route
     - 18 min 45 s, no violation
   * - repair stage, four rounds
     - 05:29 to 06:44
   * - final report, GDS, three views with their input checks
     - 06:44 to 06:51

The repair stage (``make partition-eco``'s recipe) ran four rounds. Round 1's
detailed route stopped twice on DRT-1231 (pins of a return-buffer and a
write-data register with no access point), as in p24 and p25; the recipe's
third attempt routed. Each round's report after its new routes (FLW-0550,
FLW-0588):

.. list-table::
   :header-rows: 1

   * - Round
     - Setup
     - Hold
     - Port registers from the mean
     - Changes
     - Nets routed again, router
   * - 1
     - +10.0 ps
     - -13.7 ps
     - -29.1 to +56.9 ps
     - 8 port registers moved to leaves nearer the mean, 11 cells to SLVT,
       80 hold buffers
     - 2,453, two attempts stopped on DRT-1231, the third clean (25 min)
   * - 2
     - +7.2 ps
     - -5.2 ps
     - -32.5 to +36.1 ps
     - 40 port registers moved, 6 leaf buffers sized up, 36 cells to SLVT,
       124 hold buffers
     - 2,455, clean (12 min)
   * - 3
     - +22.1 ps
     - +4.5 ps
     - -32.4 to +35.6 ps
     - 3 port registers moved, 48 cells to SLVT, 7 hold buffers
     - 318, clean (8 min)
   * - 4
     - +30.6 ps
     - +4.5 ps
     - -32.4 to +35.6 ps
     - 1 cell to SLVT, 4 hold buffers
     - 298, clean (7 min)

Round 4 left hold and the port registers as round 3 had, so the loop
stopped there, as p25's did by hand. Rounds 3 and 4 give p25's figures; the
first two differ from p25's, whose first rounds ran on earlier scripts.

The partition's views, one corner a session, were then timed again with the
SDC's derates (``flow/grf_partition/view_checks.tcl``). Every check arc of
each view was matched within 0.5 ps without derates (FLW-0964, 2,312 of
2,312), and the derates raised them (FLW-0965):

.. list-table::
   :header-rows: 1

   * - View
     - Change of the check arcs
     - Median
   * - slow
     - +18.2 to +65.8 ps
     - +21.8 ps
   * - typical
     - +13.5 to +49.1 ps
     - +16.3 ps
   * - fast
     - +10.8 to +40.6 ps
     - +13.2 ps

``make check-view-checks-case`` moved ``wb_data[105]``'s falling hold arc in
the slow view by 5 ps, and the check stopped on it::

  moved wb_data[105] hold fall from 248.79956 to 253.79956 ps
  [ERROR FLW-0963] 1 of 4 check arcs not matched without derates, such as {wb_data[105] hold fall: 248.80 ps here, 253.80 in the view}
  CASE PASS: the view's input checks stop on tests/cases/view_hold_moved.tcl

Run t32: the top on p26's views, with a root per register region
----------------------------------------------------------------

The top's register tree now has a root buffer for the strip under the west
column and one for the spine, beside the clock port (``528ac18``). The top's
stages at eight threads, beside the partition's sign-off run and kit update:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - synthesis to placement
     - 06:51 to 06:56
   * - clock tree
     - 1 min
   * - global route with its repairs
     - 3 min 25 s
   * - detailed route
     - 7 min 42 s, no violation
   * - repair stage, three rounds
     - 07:12 to 07:37
   * - final report and GDS
     - 4 min

The clock tree (FLW-0942) put 1,509 clock pins behind the strip's root and
552 behind the spine's, and CTS balanced the two trees (CTS-0033). The top's
registers arrived at 550.3 ps and the partitions' at 569.7 ps, so no delay
stage was added (t31: 627.0 and 624.6 ps with two stages); the port
registers stood -44.8 to +66.5 ps from the mean (FLW-0939). No clock net
joins the strip to the west gap, where six did on the same placement with
one tree.

Global routing overflowed on 131 units (M2 21, M3 1, M4 74, M6 35; t31:
1,365), with 270,282 um of wire; its setup repair stopped at -158.4 ps on
``eu3_issue_ready[1]`` in its own estimate, and hold repair added 71
buffers. The repair stage's report after each round's routes (FLW-0550,
FLW-0588):

.. list-table::
   :header-rows: 1

   * - Round
     - Setup
     - Hold
     - Port registers from the mean
     - Changes
     - Nets routed again
   * - routed (t32 base)
     - -72.4 ps
     - -23.6 ps
     -
     -
     -
   * - 1
     - +5.2 ps
     - -3.4 ps
     - -31.4 to +55.3 ps
     - 3 port registers moved to leaves nearer the mean, 1 register from a
       trunk to a leaf, one port leaf buffer sized up twice, 41 cells to
       SLVT, 286 buffers for slew, 2,212 hold buffers
     - 5,040, no violation (6.5 min)
   * - 2
     - +7.6 ps
     - -1.5 ps
     - -31.3 to +55.2 ps
     - 60 cells to SLVT, 31 buffers for slew, 656 hold buffers
     - 1,450, no violation (7.6 min)
   * - 3
     - +4.2 ps
     - -1.5 ps
     - -31.3 to +55.2 ps
     - 48 cells to SLVT, 6 buffers for slew, 185 hold buffers
     - 460, no violation (5.8 min)

The recipe stops after three rounds. In each round hold repair stopped on
``u_partition1/issue_dst[3]``, an EU input that feeds the partition through
a string of hold buffers: the partition's derated view asks 272.4 ps of hold
at the slow corner, and a BUFx2 adds about 11 ps at the fast corner and 28 ps
at the slow one, while the input's setup keeps only about 10 ps. The late
port registers are the core reset synchronizer, ``u_core_reset``, which
stands in the spine at (239.7, 73.4) um: its leaf buffer ``clk_port_buffer_22``
hangs from a leaf of the strip's tree, seven levels below the port.

Whole sign-off runs
-------------------

Each level's run came from the ``make signoff`` graph (``signoff run
--record``, the partition's at three jobs beside the top's layout, the top's
at eight).

p26, ``signoff/grf_partition.toml``: every check passed::

  SIGNOFF PASS grf_partition: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Setup +30.6 ps at SS, +126.7 ps at TT, +171.8 ps at FF; hold +16.4, +14.4
and +4.5 ps; port skew 37.6 ps at SS; clock slew 47.5 ps; IR 0.38% on VDD
and 0.37% on VSS; power 100.3 mW; 49,099 placed cells at 51.1%: p25's
figures.

p26kit, ``signoff/grf_partition_eco.toml``: the kit stage swapped no cell (no
banned cell was left to swap), added 13 and routed 282 nets again::

  SIGNOFF PASS grf_partition_eco: 28 passed; not applicable: antenna, rebuilt, levels, goals, faults, record

Setup +11.1 ps at SS, hold +5.8 ps at FF, port skew 37.9 ps, clock slew
50.2 ps.

t32, ``signoff/bergamot_grf.toml``: clocks failed on one item::

  FAIL  clocks       12 of 13 items passed, 458 s
        fail port_skew/func/SS/clk: 0.05759 ns (at most 0.05), u_core_reset.sync_rst_n$_DFF_P_/CLK at 0.585, mean 0.5274; 2 of 275 port registers over
  SIGNOFF FAIL bergamot_grf (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record

Setup +10.4 ps at SS, +127.7 ps at TT, +164.7 ps at FF in func; hold
+27.6, +16.9, +3.1 ps in func and +5.8, +0.7, +2.2 ps in shift; port skew
44.3 ps at TT and 49.6 ps at FF; clock slew 39.2 ps; worst signal slew
239.9 ps at SS; IR 1.18% on VDD and 1.98% on VSS; power 447.6 mW; 23,326
placed cells; DRC, LVS and routing clean.

t32kit, ``signoff/bergamot_grf_eco.toml -D frozen=eco``: the kit stage added
1,808 cells and routed 8,601 nets again. This run started while p26kit's was
still running, which empties its folder first, so power, IR and levels
stopped on a missing ``build/signoff/grf_partition_eco/report.json``; the
recipe now waits for the partition's run (``4cd2770``). Its other checks::

  FAIL  slack        35 of 36 items passed
        fail setup/func/SS: -0.015065 ns (at least 0), eu1_issue_src0_en to u_partition1/issue_src0_en; 9 of 7057 endpoints miss, by 0.04777 ns in all
  FAIL  clocks       11 of 13 items passed
        fail port_skew/func/SS/clk: 0.058777 ns (at most 0.05), u_core_reset.sync_rst_n$_DFF_P_/CLK at 0.6012, mean 0.5424; 2 of 275 port registers over
        fail port_skew/func/FF/clk: 0.054824 ns (at most 0.05), g_eu_reset[3].u_reset/sync_rst_n$_DFF_P_/CLK at 0.3839, mean 0.329; 1 of 275 port registers over
  FAIL  electrical   13 of 14 items passed
        fail pending/*: nothing fails under the pending row bergamot_grf_eco:electrical: remove the row

Slew passed at every corner (worst 263.2 ps at SS against 320; t31kit read
333.8 ps on the net that crossed partition 1), so the row was removed.
Hold +4.0 ps worst, clock slew 42.0 ps.

The failing path at SS::

  eu1_issue_src0_en (in), input delay 500 ps after u_send_return.write_data[3] (574.9 ps)
  seven BUFx2 hold buffers and the input buffer                 +238.8 ps
  u_partition1/issue_src0_en                                      1313.7 ps
  required (partition clock pin 1245.0 ps, -30 ps uncertainty,
  +83.6 ps from the view's setup arc)                             1298.6 ps
  slack                                                            -15.1 ps

The project's checks
--------------------

On p26 and t32 (``make signoff``'s frozen checks, with each level's sign-off
parasitics):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - floorplans, both levels
     - pass (spine 12.00 um, column gaps 11.94 and 11.55 um)
   * - four-state reset
     - pass, 44 signals known in three reset orders
   * - scan shift
     - pass: partition 4 chains (1,776, 1,776, 1,776, 1,774 flops), top 20
       chains (512, 512, 512, 550 flops and the partitions')
   * - SLVT share
     - pass: partition 16.7% of 49,099 cells, top 3.0% of 23,326, no SLVT
       scan flop
   * - port-register clocks
     - partition pass; top fail at the slow corner: ``return_out`` +57.6 ps
       (``u_core_reset.sync_rst_n``) and ``return_in`` +56.8 ps
       (``u_send_return.ready``), window 50 ps; pass at the fast corner
   * - flat timing
     - pass in every mode and corner: func setup +10.4 ps slow and +164.7 ps
       fast, hold +27.6 ps slow and +2.7 ps fast; shift hold +27.6 ps slow
       and +2.0 ps fast (p25 with t31: hold -14.3 ps)

On p26kit and t32kit (``make signoff``'s kit checks, with the kit sign-off
runs' parasitics):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - banned cells
     - pass: none of the partition's 49,120 instances and none of the top's
       25,142 is a banned cell (86 banned cells derived from the kit)
   * - macro places and grid
     - pass at both levels: no macro and no supply net differs from the
       frozen database
   * - scan shift
     - pass, 4 and 20 chains
   * - SLVT share
     - pass: partition 16.7% of 49,112 cells, top 2.7% of 25,134, no SLVT
       scan flop
   * - port-register clocks
     - partition pass; top fail: ``return_out`` +58.8 ps and ``return_in``
       +58.0 ps at the slow corner, ``issue_out`` and ``writeback_out``
       +54.8 ps at the fast corner (EU3's reset synchronizer)
   * - flat timing
     - fail: func setup -15.2 ps at the slow corner (142.5 ps in all, the
       EU inputs into the partitions that sign-off reads at -15.1 ps); hold
       passes (+27.5 ps slow, +5.8 ps fast); shift passes

``make signoff`` ended at 09:05 after 4 h 31 min::

  signoff-partition-layout: pass
  signoff-top-layout: pass
  signoff-partition: pass
  signoff-top: miss
  signoff-checks: miss
  signoff-partition-kit-layout: pass
  signoff-top-kit-layout: pass
  signoff-partition-kit: pass
  signoff-top-kit: miss
  signoff-kit-checks: miss
  missed: signoff-top signoff-checks signoff-top-kit signoff-kit-checks

.. figure:: pictures/bergamot_grf_t32_routed.png

   Run t32 after the third round of the top's repair stage (variant eco):
   the strip's register tree stays in the strip under the west column, the
   spine's in the spine and the channels' ends.

.. figure:: pictures/grf_partition_p26_routed.png

   Run p26 after the fourth round of the partition's repair stage (variant
   eco); the same floorplan as p25.

t32kit's whole run again
------------------------

With p26kit's report written and the stale slew row removed from
``signoff/pending``, the top's kit sign-off ran again on the same databases at
``4cd2770`` (``signoff run -j 8 --record --out
build/signoff/bergamot_grf_eco_rerun signoff/bergamot_grf_eco.toml -D
frozen=eco``, 09:00 to 09:42, beside ``make handoff`` and CI)::

  PASS  electrical   13 of 13 items passed, 54 s
  OPEN  slack        35 of 36 items passed, 56 s
  OPEN  clocks       11 of 13 items passed, 485 s
  PASS  power        3 of 3 items passed, 723 s
  PASS  ir           2 of 2 items passed, 952 s
  PASS  levels       1 of 1 items passed, 0 s
  SIGNOFF OPEN bergamot_grf_eco (not signed off): 28 passed; open: slack, clocks; not applicable: antenna, rebuilt, faults, record

Power 451.4 mW, IR 1.18% on VDD and 1.98% on VSS; the open items are the
pending rows ``bergamot_grf_eco:slack`` and ``bergamot_grf_eco:clocks``.
