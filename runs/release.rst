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

Runs t33 and t33kit: late port leaves fitted by timing, port budgets read again in the kit stage
---------------------------------------------------------------------------------------------------

Two changes at ``d791dd3``, both in the top's own scripts:

- The top's repair stage fits the leaf buffers of late port registers by
  timing (``flow/bergamot_grf/eco.tcl``, FLW-0970 to FLW-0972). In t32 the
  core reset synchronizer's leaf ``clk_port_buffer_22`` had been sized up to
  BUFx16f_L for three registers and added 57.7 ps at SS, and EU3's reset
  synchronizer sat behind a BUFx8_L that took 51.6 ps to drive one register.
  Trials on t32's sign-off databases, one corner a session, showed that a
  BUFx6f_SL in place of the BUFx16f_L and a BUFx12f_SL in place of the leaf
  that feeds it bring the core reset synchronizer from +51.9 to +19.4 ps of
  the port registers' own mean at SS. The stage now tries every BUF size in
  LVT and SLVT on each leaf whose port registers are more than 12 ps late at
  either corner, reading both corners' arrivals from the timer's path tags,
  and keeps the one that brings them nearest the mean while no other port
  register ends further off; where they stay more than 24 ps late, the
  feeding buffer is fitted the same way.
- The top's kit stage reads the port budgets again on the extracted frozen
  routes before it repairs (``flow/bergamot_grf/kit_eco.tcl``, FLW-0974). In
  t32kit the budgets had been read at load, before any parasitics, and
  counted from ``u_send_return.return_data[74]``, whose clock reaches it
  12 ps before the mean at the fast corner once the routes are extracted:
  the stage read -16.2 ps of hold on 1,296 endpoints, where sign-off read at
  least +9.1 ps at FF, and the hold buffers that it added on the EU inputs
  cost them 15.1 ps of setup at SS. Sign-off read +30.5 to +36.7 ps of hold
  at FF on the nine endpoints that missed setup.

``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` then ran at ``d791dd3``
in the build folder of the run above, from 12:04 to 13:58. The partition's
stages were up to date (their stamps name their scripts' content, which did
not change), and its two sign-off runs were made again; the top's stages were
all made again from synthesis, since the partition's views had been written
again. The top's base run repeated t32's to the figure (routed: setup -72.4
ps, hold -23.6 ps).

The repair stage, 12:29 to 12:57 at eight threads. Figures are the stage's
own estimate after each round's repair, before its new routes:

.. list-table::
   :header-rows: 1

   * - Round
     - Setup
     - Hold
     - Port registers from the mean
     - Changes
     - Nets routed again
   * - 1
     - +2.4 ps
     - -6.4 ps
     - -29.9 to +25.5 ps
     - 14 clock buffers fitted (table below), 60 cells to SLVT, 286 buffers
       for slew, 2,232 hold buffers
     - 5,091
   * - 2
     - +12.8 ps
     - -2.2 ps
     - -31.4 to +26.7 ps
     - 3 leaf buffers fitted again, 65 cells to SLVT, 32 buffers for slew,
       857 hold buffers
     - 1,857
   * - 3
     - +6.0 ps
     - +9.8 ps
     - -30.9 to +26.9 ps
     - no buffer fitted, 55 cells to SLVT, 5 buffers for slew, 60 hold
       buffers
     - 208

t32's stage read -31.3 to +55.2 ps for the port registers. Round 1's fitted
buffers (FLW-0970, FLW-0971), late by the stage's reading at the worse
corner:

.. list-table::
   :header-rows: 1

   * - Buffer
     - Change
     - Its port registers after the mean
   * - ``clk_port_buffer_22`` (core reset synchronizer, ``u_send_return.ready``)
     - BUFx16f_L to BUFx6f_SL, and its feed ``clkbuf_leaf_76_clk_band_regs``
       BUFx8_L to BUFx12f_SL
     - +51.8 to +19.1 ps
   * - ``clk_port_buffer_25`` (EU3's reset synchronizer)
     - BUFx8_L to BUFx2_SL, its feed ``clkbuf_leaf_24_clk_spine`` BUFx8_L to
       BUFx12f_SL
     - +52.7 to +31.1 ps
   * - ``clk_port_buffer_5``
     - BUFx8_L to BUFx2_SL, its feed ``clkbuf_leaf_46_clk_spine`` BUFx8_L to
       BUFx12f_SL
     - +44.2 to +20.4 ps
   * - ``clk_port_buffer_0``
     - BUFx8_L to BUFx3_SL, its feed ``wire8650`` BUFx12f_SL to BUFx6f_SL
     - +42.3 to +34.9 ps
   * - ``clk_port_buffer_1``
     - BUFx8_L to BUFx6f_SL, its feed ``clkbuf_3_7__f_clk_spine`` BUFx8_L to
       BUFx12f_SL
     - +33.4 to +15.3 ps
   * - ``clk_port_buffer_2``, ``_20``, ``_21``, ``_24``
     - BUFx8_L to BUFx3_SL, BUFx12_SL, BUFx12f_SL and BUFx6f_L
     - +22.6 to +38.8 ps before, +15.3 to +33.5 ps after

The kit stage on t33, 12:58 to 13:09 at eight threads (FLW-0561, FLW-0568,
FLW-0569):

.. list-table::
   :header-rows: 1

   * - 
     - t32kit
     - t33kit
   * - frozen design on the raised capacitance, slow setup / fast hold
     - +11.6 / -16.2 ps
     - +5.3 / -1.3 ps
   * - hold endpoints below the 10 ps margin
     - 1,296
     - 989
   * - cells added, resized
     - 1,808, 0
     - 978, 7
   * - nets routed again
     - 8,601
     - 2,034
   * - after the new routes, slow setup / fast hold
     - -6.1 / -3.3 ps
     - +2.4 / -1.5 ps

No banned cell was left to swap at either level.

The whole sign-off runs of ``make signoff``: p26 and p26kit SIGNOFF PASS as
before (27 and 28 passed). t33 and t33kit passed every check and target but
failed the pending rows, which sign-off fails once nothing falls under
them::

  FAIL  clocks       12 of 13 items passed
        fail pending/*: nothing fails under the pending row bergamot_grf:clocks: remove the row
  SIGNOFF FAIL bergamot_grf (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF FAIL bergamot_grf_eco (not signed off): 28 passed; failed: slack, clocks; not applicable: antenna, rebuilt, faults, record

The rows ``bergamot_grf:clocks``, ``bergamot_grf_eco:clocks`` and
``bergamot_grf_eco:slack`` were removed (``1077874``), and both top runs were
made again, whole, on the same databases (``signoff run -j 7 --record``,
14:53 to 15:33, side by side, beside ``make handoff``)::

  PASS  slack        36 of 36 items passed, 54 s
  PASS  clocks       13 of 13 items passed, 315 s
  SIGNOFF PASS bergamot_grf: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

  PASS  slack        36 of 36 items passed, 54 s
  PASS  clocks       13 of 13 items passed, 334 s
  SIGNOFF PASS bergamot_grf_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - t33
     - t33kit
   * - setup, func, SS / TT / FF
     - +8.8 / +134.3 / +182.3 ps
     - +8.6 / +117.2 / +166.2 ps
   * - hold, func, SS / TT / FF
     - +28.3 / +16.9 / +9.8 ps
     - +28.7 / +17.1 / +3.4 ps
   * - hold, shift, SS / TT / FF
     - +4.1 / +1.2 / +1.7 ps
     - +8.1 / +4.5 / +3.0 ps
   * - port skew on clk, SS / TT / FF (275 port registers, at most 50 ps)
     - 30.7 / 26.6 / 34.3 ps
     - 31.2 / 32.4 / 39.8 ps
   * - clock slew at TT; worst signal slew at SS
     - 37.1 ps; 243.4 ps
     - 39.7 ps; 266.8 ps
   * - IR drop VDD / VSS; power
     - 1.18% / 1.98%; 447.7 mW
     - 1.18% / 1.98%; 451.2 mW
   * - placed standard cells
     - 23,422
     - 24,400

The worst setup paths at SS are EU inputs into the partitions
(``eu2_issue_dst[3]`` into partition 2, ``eu3_issue_src1[4]`` into partition
3 after the kit update), the 30 ps that the plan keeps for the kit update
not met there; the kit update still meets them.

The project's checks (``make signoff``'s frozen and kit checks) passed on
both designs: floorplans, four-state reset, scan shift (4 and 20 chains,
the top's chains 0 to 3 of 512, 512, 512 and 550 flops), SLVT share (top
3.0% of 23,422 cells and of 24,400 after the kit update), banned cells (none
among 49,120 and 24,408 instances), macro places and grid unchanged, and
port-register clocks (top +30.7 ps at the slow corner on ``u_core_reset``,
+34.3 ps at the fast one on EU1's reset synchronizer; +39.8 ps after the kit
update). Flat timing passed in every mode and corner: on p26 and t33 func
setup +8.6 ps slow and +180.1 ps fast, hold +28.0 ps slow and +4.5 ps fast,
shift hold +4.5 ps fast; on p26kit and t33kit func setup +8.4 ps slow, hold
+2.9 ps fast, shift hold +2.5 ps fast.

.. figure:: pictures/bergamot_grf_t33_routed.png

   Run t33 after the third round of the top's repair stage (variant eco).

Run p27: the partition with the check stage's late-read rule
------------------------------------------------------------

``3b5e8d0`` changes the check stage: when the oldest queue head that meets
conditions 1 to 3 fails condition 4 or 5, no younger candidate that makes a
late read or is a load is granted in that cycle. Before it, a request whose
registers were free could wait without bound while younger requests of
other threads kept making late reads in its banks. The ``banks`` run's three
late-wait parts fail on the check stage of ``3904940`` (2,497 errors, among
them ``younger request 3279 granted in 4618, ahead of request 3278``) and
pass on ``3b5e8d0``. The sustained workload reads 1.890 reads per EU per
cycle in ``make bench`` (1.900 before) and 1.892 in sign-off's bench, and
the reference model 1.896 and 1.903 (seeds 1 and 2; 1.905 and 1.907
before).

``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` started at 00:12 on
2026-12-24 in a fresh clone of ``3b5e8d0`` with an empty build folder, on a
new machine (OpenROAD 26Q2). Synthesis gave 39,033 cells (38,097 before the
change, the same scripts), and the stages up to routing ran as before:

.. list-table::
   :header-rows: 1

   * - Stage
     - p27
   * - synthesis to placement
     - 00:12 to 00:27
   * - after the tree and its repair, SS
     - -50.8 ps (p21: -28.7 ps), 3,128 cells to SLVT
   * - after global route and its repair
     - -26.5 ps
   * - detailed route
     - no violation
   * - routed, before the repair stage
     - setup -3.6 ps, hold -15.2 ps

The worst path after the tree ran from the arrival register's queue select
through the candidate checks and the grant into the send tag queue's
``available`` register (-56.4 ps with placement parasitics).

The repair stage (``make partition-eco``'s recipe) stopped twice on the new
machine, and each stop was mended in the scripts:

- In round 1, ``repair_clock_slew`` split a leaf at its largest size
  (FLW-0585), and the next pass's timing query stopped with EST-0104
  (inconsistent parasitics state), as moved register pins had stopped the
  top's stage in t31. From ``5b0d724`` every split marks the parasitics
  stale, and the stage makes the estimate again and reads the routed SPEF
  over it after each clock step. ``make signoff`` was started again in the
  same folder at 01:46; the stages up to routing were up to date by their
  content stamps.
- In round 2, ``repair_timing -setup`` stopped with RSZ-0074 (``Failed to
  build tree from global routes for pin '_34091_/Y' and net '_10844_' ...
  found route to 1 pins, expected 2``). Repair with ``-skip_buffering``
  (``812b51f``) stopped the same way on ``_01774_``, and keeping each named
  net as it is (``1041ce5``) stopped on five nets in turn and then twice on
  one. From ``7c46b6f`` a repair that stops on RSZ-0074 runs again on
  placement estimates, and the next round judges it on its new routes. The
  partition's repair and kit stages and the top's use it.

Round 1 ran under the recipe at ``5b0d724``. Rounds 2 and following ran
from round 1's database by a copy of the recipe's loop at ``7c46b6f``: the
later mends change only what happens after a stop on RSZ-0074, which round 1
did not meet, so a clean run at ``7c46b6f`` would repeat round 1 as it ran.
Each round's report after its new routes (FLW-0550, FLW-0588):

.. list-table::
   :header-rows: 1

   * - Round
     - Setup
     - Hold
     - Port registers from the mean
     - Cells after the round
     - Nets routed again
   * - 1
     - -9.3 ps
     - -6.0 ps
     - -25.2 to +36.1 ps
     - 48,609 before, 49,023 after
     - 774, the first attempt stopped on DRT-1231
   * - 2
     - -6.2 ps
     - -1.0 ps
     - -25.9 to +41.3 ps
     - 51,525 (repair on placement estimates after RSZ-0074)
     - 4,618, the first attempt stopped on DRT-1231
   * - 3
     - -15.2 ps (TNS -117.6 ps)
     - -0.8 ps
     - -26.0 to +45.8 ps
     - not read
     - 485

The loop did not converge, so the run was stopped in round 4 at 04:41. On
round 2's database with round 3's extraction (SS, OpenSTA), two endpoints
failed::

  u_send_tag_queue.available$_SDFF_PN0_/D (SDFHx4_ASAP7_75t_L) 1290.36 1296.52   -6.16 (VIOLATED)
  u_send_tag_queue.count[2]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)  1291.46 1291.56   -0.09 (VIOLATED)

The worst path starts at ``u_issue_queue.head_valid[3]`` (clock at 402.5 ps)
and runs through 28 cells of the candidate checks and the grant into
``available``, whose clock arrives at 329.5 ps. Nothing after the repair
stage ran: the partition's views, its sign-off, its kit update, the top and
the project's checks.

Trial through the tree with the age compare taken out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No candidate older than the oldest ready head is eligible, so the hold can
apply to every late read and load (``318f020``). Yosys's ``equiv_make``,
``equiv_simple -seq 2`` and ``equiv_induct -seq 2`` against ``3b5e8d0``
prove 3,319 of 3,320 signal pairs equal, every output among them; the one
left is the arrival register's eligibility, which differs only where a valid
queue head is not older than the arrival register, which the design
specification rules out. ``make bench`` passes its twelve runs at 1.890 reads per EU per
cycle. ``make partition-cts THREADS=4`` at ``7c46b6f`` with that check stage
(04:17 to 04:45):

.. list-table::
   :header-rows: 1

   * - 
     - p27 (``3b5e8d0``, 12 threads)
     - trial (``318f020``'s check stage, 4 threads)
   * - cells after synthesis
     - 39,033
     - 38,765
   * - worst setup after the tree's repair, SS
     - -50.8 ps
     - -26.8 ps

``make signoff THREADS=12`` at ``e9c0f67``, started in a fresh clone with an
empty build folder at 04:48, gave the same figures through the tree (38,765
cells, -26.8 ps at 05:12), so the change of logic, not the thread count,
made the difference. That run was ended with this session before its
partition was routed.

.. figure:: pictures/grf_partition_p27_routed.png

   Run p27 after routing, before the repair stage (variant base).

Run p28: the partition at ``318f020``, the repair stage on the placement source
--------------------------------------------------------------------------------

``make signoff THREADS=12`` started at 04:48 on 2026-12-24 in a fresh clone
of ``e9c0f67`` with an empty build folder and was ended at 05:33 in the
partition's global route. In the same folder ``make partition-final
THREADS=12`` at ``43c924b`` went on from the global route at 05:52 (the
stages before it were up to date by their content stamps), and the routed
partition was written at 06:48. The global route's repair took setup from
-9.0 to +2.4 ps, the detailed route left no violation, and the repair stage's
first report on the routed parasitics read setup +14.1 ps and hold -7.8 ps.
The grant path into ``u_send_tag_queue.available``, which had bound p27, was
no longer among the twelve worst endpoints (the worst was
``u_issue_queue.issue_ready[2]`` at +14.1 ps).

On a database whose nets all have wires, OpenROAD 26Q2's ``repair_timing``
sets the parasitics source to detailed routing, and its buffering moves then
build trees from the incremental global routes. In p27's second and third
rounds those routes missed pins after the round before (129 and 63 RSZ-0075
warnings, then RSZ-0074). From ``6870306`` the stage keeps the placement
source for the call, so that repair builds Steiner trees while timing stays
on the routed SPEF, and the fallback to placement estimates is gone. On
p27's round-3 database setup repair then ran its passes to the end without
either message. ``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` at
``6870306`` went on in the same folder at 06:49, into the repair stage.
Each round's report after its new routes (FLW-0550, FLW-0588):

.. list-table::
   :header-rows: 1

   * - Round
     - Setup
     - Hold
     - Port registers from the mean
     - Registers moved to other leaves
     - Hold buffers
     - Nets routed again
   * - 1
     - +20.1 ps
     - -15.3 ps
     - -25.9 to +57.6 ps
     - 97
     - 92
     - 968
   * - 2
     - +8.0 ps
     - -16.3 ps
     - -38.2 to +52.3 ps
     - 147
     - 187
     - 1,742
   * - 3
     - +21.8 ps
     - -29.5 ps
     - -37.1 to +76.5 ps
     - 116
     - 58
     - 830, the first attempt stopped on DRT-1231

The round figures did not converge, and the run was stopped in round 4 at
08:01. Hold failed on scan inputs of the west edge's operand registers
(``u_read_crossbar.operand_a[28]`` SI at -16.3 ps after round 2). On the
routed database before the repair stage (SS, OpenSTA, its own SPEF) those
registers were clocked at 466 ps against a mean of about 398 ps, behind
``clkbuf_leaf_3_clk_regs``::

     97   60.3  109.5   71.6  441.5 ^ clkbuf_leaf_3_clk_regs/Y (BUFx8_ASAP7_75t_L)
               120.6   19.2  460.7 ^ u_read_crossbar.operand_a[20]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

The tree's leaves hold 10 to 14 registers. The tree stage had moved 87 late
operand registers onto that leaf, since ``pull_port_registers`` judged every
move by the leaf's arrival before any move, and the repair stage's rounds
then moved 177, 73 and 63 registers onto three other leaves in the same way.
From ``e4699be`` a leaf takes moved registers only while it holds fewer
than 16, and the tree stage reports the port registers' spread.

Run p29: the leaf capacity, from the tree on
--------------------------------------------

``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` at ``e4699be`` went on in
p28's folder at 08:02. The capacity changes a script of the tree stage, so
the partition was made again from the tree; synthesis, floorplan and
placement were up to date. The tree stage moved 105 port registers, at most
6 onto one leaf, left 78 where no leaf within 30 um had room, and read the
port registers from -33.6 to +48.6 ps around their mean with placement
parasitics. Setup after the tree was -26.8 ps, as in p28. The global
route's repair ended at +6.5 ps, and the detailed route left no violation.

The repair stage, each round's report after its new routes:

.. list-table::
   :header-rows: 1

   * - Round
     - Setup
     - Hold
     - Port registers from the mean
     - Registers moved to other leaves
     - Hold buffers
   * - routed, before the stage
     - +16.5 ps
     - -11.0 ps
     - not read
     -
     -
   * - 1
     - +19.2 ps
     - -3.8 ps
     - -27.0 to +50.3 ps
     - 14
     - 337
   * - 2
     - +7.2 ps
     - +5.6 ps
     - -32.5 to +58.3 ps
     - 65
     - 376
   * - 3
     - +12.0 ps
     - -17.5 ps
     - -32.3 to +86.2 ps
     - 13
     - 130
   * - 4
     - +4.1 ps
     - -45.7 ps
     - -32.6 to +114.9 ps
     - 42
     - 74

Rounds 1 and 2 were better than p28's, and round 2 met the stage's hold
bar. The west edge's operand registers stayed about 45 ps after the mean
(``u_read_crossbar.operand_a[15]`` at 441.7 ps against 395.8 ps in round 1),
since no leaf within reach had room. The later rounds lost ground. In round 3
the delay buffers of three write-buffer entries' gated branches were taken
out, and those entries moved from about 397 to 376 ps, which drew the mean
down. Rounds 3 and 4 also split four late leaves and sized up others
already at BUFx16f, while the lateness of those registers comes from the
branch above their leaves. The run was stopped in round 5 at 10:27. The
partition has no repaired database that meets the stage's bars, and nothing
after the repair stage ran: the partition's views, its sign-off and kit
update, the top and the project's checks.

What is left for the partition's clock: the west edge's operand registers
need an earlier branch from the tree, not moves at the leaves, and the
repair stage's clock steps must keep a round's gains (no step that moves
the mean or splits a leaf whose lateness lies above it).

.. figure:: pictures/grf_partition_p29_routed.png

   Run p29 after routing, before the repair stage (variant base), from the
   flow's final report.

Run p30: a branch of their own for late port-register leaves
-------------------------------------------------------------

The tree stage now ends with a step for leaves that still hold port
registers more than 35 ps after the port registers' mean
(``split_late_port_branches`` in flow/clock_branches.tcl, from ``dfe8766``
and ``31e9860``). On p29's tree the latest of them were operand registers at
the south-west corner: the builder's repeater ``wire20723`` fed 18 leaves
over 70 um from (28, 62) um, and the corner's leaves began 48 ps after it.
The step groups such leaves by the trunk net that feeds them and moves each
group to a new buffer at its centre, fed from the trunk driver's input or
from one of two clock nets with at most 400 registers below them that would
start the group nearest its target. It keeps the feed that leaves the least
sum of the port registers' distances past the window. The repair stage
changes the tree only in its first round (ECO_ROUND), since p29's later
rounds moved the clock on parasitics that each new route changed.

``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` ran in p29's folder in a
new clone. Synthesis, floorplan and placement were made again (the clone's
files are newer than the folder's results, and the flow's stages go by
date); the synthesized netlist has the same size as p29's, 38,765 cells.
The first try, at ``dfe8766``, chose a level-3 net as the corner's early
feed, whose new load took the port registers' excess past the window from
688 to 1,692 ps, so the corner stayed at +47.6 ps; it was stopped in the
tree stage. From ``31e9860`` the feeds are limited to nets with at most 400
registers below them, and the tree stage, which ended at 16:17:

- moved five groups of leaves (FLW-0978, FLW-0979): the corner's eight
  leaves (54 port registers, +36.5 to +46.8 ps) onto a buffer fed from
  ``clknet_5_3_0_clk_regs`` (-8.9 to +5.2 ps; fed at the driver's level
  they would have stayed at +33.5 to +47.6 ps), and one or two leaves of
  each write-buffer entry (8 or 9 port registers each, +43.1 to +48.6 ps)
  onto buffers fed from the entry's own gated nets (entries 0 and 1 at
  -7.7 ps, entry 2 at -23.9 ps, entry 3 at +22.2 ps); two leaves of entry
  3 (+43.9 to +45.4 ps) found no feed that lowered the excess and stayed;
  the excess fell from 858.4 to 167.2 ps;
- read the port registers from -34.7 to +44.2 ps around their mean with
  placement parasitics (p29: -33.6 to +48.6 ps);
- left setup at -26.8 ps and hold at +10.0 ps, as before.

The global route's repair ended at +7.2 ps, and the detailed route left no
violation. On the extracted routes, before the repair stage, setup was +23.8
ps and hold -14.7 ps, and the port registers lay from -49.6 to +39.3 ps
around their mean of 394.8 ps; the two early ones were registers on trunk
nets, which the stage moves to leaves first.

The repair stage's first round at ``31e9860``, with its clock steps at 38, 35
and 38 ps, took a delay buffer off entry 0's gated branch (its port
registers reached +39.2 ps) and sized up two leaves of entry 1 and one of
entry 2. After the round's routes setup was +20.2 ps, hold -8.4 ps, and the
port registers lay from -30.7 to +55.3 ps: entry 1's other leaves on the
trunk of the two sized-up leaves came out 47 to 55 ps late. The run was
stopped in round 2 at 17:33.

From ``5295698`` the partition's stage takes those steps only for port
registers past the 43 ps that its recipe holds it to (the top keeps 38, 35
and 38 ps), and it reports the spread before and after its clock steps. The
stage started again from the routed database at 17:35:

.. list-table::
   :header-rows: 1

   * - Report
     - Setup
     - Hold
     - Port registers from the mean
     - Hold buffers
   * - routed, before the stage
     - +23.8 ps
     - -14.7 ps
     - -49.6 to +39.3 ps
     -
   * - round 1, after its clock steps
     - +23.3 ps
     - -15.0 ps
     - -28.3 to +39.2 ps
     -
   * - round 1, after its new routes
     - +20.1 ps
     - -1.1 ps
     - -28.7 to +39.9 ps
     - 51
   * - round 2, after its new routes
     - +20.1 ps
     - +6.0 ps
     - -28.8 to +39.9 ps
     - 7

Round 1 moved the 10 registers left on trunks to leaves and took no other
clock step; round 2 (FLW-0975) kept the tree and repaired hold only. Round 2
met the stage's bars (setup at least 0, hold at least 5 ps, port registers
within 43 ps of their mean) and ended the loop at 18:19, the first
partition database on the new RTL to do so.

.. figure:: pictures/grf_partition_p30_routed.png

   Run p30 after routing, before the repair stage (variant base), from the
   flow's final report.

The recipe then wrote the changed copy's final report, and ``make signoff``
went on with the partition's views (one corner a session), its sign-off run
at three jobs beside the top's layout, and its kit update.
``signoff run -j 3 --record signoff/grf_partition.toml``, 18:19 to 19:20:
SIGNOFF PASS, 27 passed. Its figures (runs/signoff.csv):

- setup +20.4 ps at SS, +114.1 ps at TT, +161.6 ps at FF; hold +6.3 ps at
  SS, +9.8 ps at TT, +8.8 ps at FF (func; shift the same for hold);
- port registers' clock within 33.4 ps of their mean (port skew), clock
  slew 32.0 ps, clock skew 84.2 ps;
- 48,084 placed cells, 38,757 after synthesis, utilisation 50.9%, wire
  751,197 um, no router or DRC violation;
- static IR drop 0.38%, power 100.2 mW on the bench's workload;
- bench 1.892 reads per EU per cycle at 5 cycles' latency, coverage 100%
  of lines and branches, mutants 100% and control mutants 100%, gate-level
  bench 24 of 24.

The setup margin at SS (+20.4 ps) is under the 30 ps that the plan keeps
for the kit update; p26 had +30.6 ps.

The partition's kit update ran in the same ``make signoff`` (the kit stage
at three threads; ``signoff run -j 3 --record
signoff/grf_partition_eco.toml`` to 19:58): SIGNOFF PASS, 28 passed. The
stage read setup +14.8 ps and hold +9.2 ps; sign-off read setup +14.5 ps at
SS, +109.8 ps at TT, +157.4 ps at FF, hold +8.4, +12.4 and +10.0 ps, port
skew 35.9 ps, clock slew 34.0 ps, 48,143 placed cells.

Run t34: the top on p30's partition
-----------------------------------

The top's stages ran in p30's ``make signoff``, at eight threads, once the
partition's views were written: synthesis at 18:19, the detailed route
ended at 18:42 with no violation, and the final report at 18:47. On the
extracted routes, before the repair stage, setup was -143.6 ps (TNS -665.2
ps) and hold -24.3 ps, and the top's port registers lay from -34.3 to +77.1
ps around their mean of 576.1 ps.

The repair stage's first round stopped at 18:49 on EST-0104, the first
timing query after three repeaters went onto EU3's synchronized reset, a
net whose guides ran 563 um for a span of 264 um. From ``6b954c8`` the top
makes the estimate again after such repeaters, as after a split clock net,
and ``make top-eco THREADS=8`` ran the stage again from the routed database,
19:02 to about 19:40. The top names no round (ECO_ROUND), so each round took
every clock step at the top's own windows. Reports (FLW-0550, FLW-0588):

.. list-table::
   :header-rows: 1

   * - Report
     - Setup
     - Hold
     - Port registers from the mean
     - Changes
   * - round 1, after its clock steps
     - +19.1 ps
     - -13.9 ps
     - -31.0 to +37.9 ps
     - 3 registers from trunks to leaves, 1 port leaf sized up, 20 clock
       buffers of late port registers fitted, 3 repeaters, 32 cells to SLVT
   * - round 1, after its new routes
     - +19.3 ps
     - -15.6 ps
     - -33.6 to +34.9 ps
     - 49 hold buffers; 2,760 nets routed again, no violation
   * - round 2, after its new routes
     - +4.1 ps
     - -5.4 ps
     - -33.7 to +35.0 ps
     - 3 clock buffers fitted, 10 cells to SLVT, 15 hold buffers; 3,588
       nets routed again, no violation
   * - round 3, after its new routes
     - +2.8 ps
     - +4.5 ps
     - -33.4 to +35.6 ps
     - 13 cells to SLVT, 43 hold buffers; 445 nets routed again, no
       violation

Each round's first report on its own extraction read lower than the round
before's last (round 2: setup -3.8 ps, hold -31.6 ps; round 3: -1.8 and
-21.4 ps). The recipe stops after three rounds.

``signoff run -j 8 --record signoff/bergamot_grf.toml`` on t34, 19:43 to
20:35: SIGNOFF FAIL, 28 passed, failed: clocks. The port registers' clock
window failed at TT and FF on one register of 275:

.. code-block:: text

   fail port_skew/func/TT/clk: 0.056466 ns (at most 0.05), g_eu_reset[3].u_reset/sync_rst_n$_DFF_P_/CLK at 0.4482, mean 0.3917; 1 of 275 port registers over
   fail port_skew/func/FF/clk: 0.067472 ns (at most 0.05), g_eu_reset[3].u_reset/sync_rst_n$_DFF_P_/CLK at 0.386, mean 0.3185; 1 of 275 port registers over

At SS the window held. The repair stage judges the window at the slow
corner only; at its start this register read 644.8 ps against a mean of
576.1 ps with no leaf nearer the mean within reach (FLW-0561), and the
stage's fitting of its clock buffers brought it within its own 43 ps at SS.
Its lateness grows at the faster corners. Every other item passed: setup
+7.6 ps at SS, +84.9 ps at TT, +118.6 ps at FF; hold +2.5 ps worst (shift,
FF), +8.6 ps at FF in func; routing, DRC and LVS with no violation; IR drop
1.98%; bench, coverage, mutants and the gate-level bench.

The top's kit stage stopped at 20:15 in its setup repair, at its first
move, on the output port ``eu3_issue_ready[2]`` with GRT-0703 (no segment
of the net's route reaches the pin position). From ``6ce2e07`` the top's
kit repair runs with ``-skip_buffer_removal``, since the moves start with
taking a buffer out, which merges two nets' routes; whether that was the
move that stopped is not known. The stage was started again at 20:27 and
ran to its end at 20:41 without the error: on the frozen routes it read
setup -2.6 ps and hold -3.3 ps, and after its repair and routes setup -2.0
ps (TNS -6.1 ps) and hold -3.1 ps (FLW-0550), short of both bars. Its
sign-off run and the kit checks were not run.

Run t35: EU3's reset synchronizer clocked beside its first stage
----------------------------------------------------------------

t35 is the top's repair stage run again, from t34's routed database and
with p30's partition and views unchanged, after t34's sign-off had failed
the port registers' clock window at TT and FF on one register, EU3's
synchronized reset ``g_eu_reset[3].u_reset/sync_rst_n``.

That register was read on t34's sign-off database, one corner a session, with
sign-off's libraries, parasitics and constraints. Its clock came from
``clkbuf_leaf_13_clk_spine`` over 67 um (63.0 um of M3 and 10.1 um of M2 in
the routed DEF) to its own leaf buffer ``clk_port_buffer_28`` beside it: 18.4
ps of wire and 57.5 ps of slew at FF, behind a trunk wire of 38.9 ps to that
leaf. The register sat 110 um north of the synchronizer's first stage, next
to EU3's reset route, and no leaf within 47 um of it arrived earlier than
the leaf it had. Wire delay keeps its size at every corner while cell delay
shrinks, so the register stood 40.4 ps after the mean at SS, 56.5 ps at TT
and 67.5 ps at FF. A timing-only run on t34's kit update (``signoff run -j 3
--only timing`` into a folder of its own; not a sign-off) read setup -3.8 ps
at SS on the path from that register to ``eu3_issue_ready[2]``, launched 52
ps after its capture register, and hold +2.2 ps at FF, where the kit stage's
own report had read -2.0 and -3.1 ps.

Three versions of the stage ran (``make top-eco THREADS=8``):

- ``b1f238e`` and ``fe37bdd``: each port leaf buffer more than 30 ps late at
  either corner tried six nearby clock nets as its feed, timed at both
  corners with the rewired nets on the placement estimate. The first run
  estimated every net whose pins had changed, three long trunks among them,
  and saw no leaf past the window; it was stopped. The second estimated only
  the nets that had gained pins and fed the register's leaf buffer from
  ``net8717`` (-60.9 to -6.0 ps from the mean in that estimate), and the
  early-register step put three buffers in front. After the round's routes
  the register stood 56.1 ps after the mean at the slow corner and 84.0 ps
  at the fast one (read in a session of its own on the round's database).
  The placement estimate of a long clock wire did not hold once routed; the
  run was stopped and the step taken out.
- ``0da664f``: a late port register alone on its clock net whose data input
  comes from another register through buffers and inverters only moves
  beside that register and onto its clock net. Its rounds ended at setup
  -26.6, -10.1 and -35.6 ps, with the window at each corner from -35.5 to
  +29.4 ps after round 1: the moved register drove its output net alone,
  29.4 fF over 110 um (128 ps at SS), and the path to
  ``eu3_issue_ready[2]`` missed. Round 3 also moved EU1's second stage,
  which was early.
- ``23e1b6a``: as ``0da664f``, with a BUFx12f beside the moved register
  driving its loads where they stand, and early registers left to the
  early-register step. This is run t35.

The stage's reports (FLW-0550, FLW-0588 at the slow corner, FLW-0983 at
each corner's own mean):

.. list-table::
   :header-rows: 1

   * - Report
     - Setup
     - Hold
     - Port registers, slow corner
     - Port registers, each corner
     - Changes
   * - round 1, after its new routes
     - +11.1 ps
     - -19.1 ps
     - -30.6 to +13.6 ps
     - -32.8 to +30.3 ps
     - EU3's second stage moved beside its first (from 65.1 to 93.2 ps
       after the mean), 3 registers from trunks to leaves, 18 clock buffers
       fitted, 3 repeaters, 32 cells to SLVT, 48 hold buffers; 2,743 nets
       routed again, no violation
   * - round 2, after its new routes
     - +5.0 ps
     - -9.3 ps
     - -30.2 to +13.7 ps
     - -32.4 to +33.5 ps
     - 3 clock buffers fitted, 3 cells to SLVT, 4 hold buffers; 4,018 nets
       routed again, no violation
   * - round 3, after its new routes
     - +3.2 ps
     - -9.1 ps
     - -36.8 to +14.1 ps
     - -39.0 to +28.2 ps
     - 42 cells to SLVT, 12 hold buffers; 258 nets routed again, no
       violation

Hold repair left the EU inputs' worst endpoint, ``u_partition1/issue_thread[0]``,
at -9.3 ps in rounds 2 and 3 (RSZ-0064), and the recipe stopped after three
rounds.

``signoff run -j 8 --record signoff/bergamot_grf.toml`` on t35, 00:50 to
01:39: SIGNOFF FAIL, 28 passed, failed: slack. The port registers' clock
window now holds at every corner: 28.2 ps at SS (EU3's second stage, 28.2
ps before the mean), 10.4 ps at TT and 23.2 ps at FF (t34: 40.4, 56.5 and
67.5 ps). The one miss is hold at FF on one EU input, in both modes:

.. code-block:: text

   fail hold/func/FF -0.004799 ns (at least 0), eu1_issue_thread[0] to u_partition1/issue_thread[0]; 1 of 7050 endpoints miss, by 0.004799 ns in all
   fail hold/shift/FF -0.005233 ns (at least 0), eu1_issue_thread[0] to u_partition1/issue_thread[0]; 1 of 7050 endpoints miss, by 0.005233 ns in all

Timed in a session of its own on sign-off's SS parasitics, the same path
has 34.8 ps of setup slack, so one more delay cell on it (about 28 ps at SS
and 12 ps at FF for a BUFx2 in RVT) fits the window; the stage's hold repair
left it at -9.3 ps in its own two-corner reading (RSZ-0064). Every other
item passed: setup +6.3 ps at SS (``eu0_issue_dst[0]`` into partition 0),
+83.1 ps at TT and +116.7 ps at FF; the output path from EU3's second stage
to ``eu3_issue_ready[2]`` +16.4 ps at SS; hold +26.2 and +16.8 ps at SS and
TT in func; clock slew 34.2 ps; routing, DRC and LVS with no violation; IR
drop 1.98%; bench, coverage, mutants and the gate-level bench; 24,732
placed cells.

.. figure:: pictures/bergamot_grf_t35_routed.png

   Run t35 after its repair stage.
