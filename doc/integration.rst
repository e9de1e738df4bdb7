==============================
Bergamot-GRF integration notes
==============================

Bergamot-GRF is delivered as one hard block, ``bergamot_grf``, in ASAP7, with
four copies of one hardened partition, ``grf_partition``, inside. It connects
to the four EUs on its west and east edges, and to the load/store fabric and
an AXI4-Lite master on its south edge. Its ports, their budgets and the
outcomes seen at them are in the Bergamot-GRF interface specification, and
its floorplan and clocking in the Bergamot-GRF design specification.


Outline and keep-out
====================

The outline is a rectangle, wider than tall, fixed by the floorplan
settings of each level.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Level
     - Die
     - Core
   * - ``grf_partition``
     - 233 x 172 um
     - inset by 2.16 um on every side (228.68 x 167.68 um)
   * - ``bergamot_grf``
     - 486 x 386 um
     - the die, less 0.27 um at the bottom

A 30 x 30 um area in the northeast corner of the block is blocked on every
layer (x 456 to 486 um, y 356 to 386 um). It is kept for the core's process
monitor and thermal sensor, which the parent places there with their wiring.


Ports and budgets
=================

Every port is listed, with its width, clock and budget, in the interface
specification, section "Top ports", and the rules that the EUs, the fabric and
the master must keep are in its section "Rules for the surrounding logic". A
budget is the part of the period that the block takes at its port, counted
from the mean clock arrival at the block's port registers. The parent's logic
and wire must fit in the rest of the period. Every data port is assumed to be
driven by a ``BUFx4_ASAP7_75t_R`` and loaded with 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 18 38 12 12 20

   * - Interface
     - Ports (n = 0 to 3)
     - Edge
     - Clock
     - Interface specification
   * - Issue
     - ``eu<n>_issue_valid``, ``eu<n>_issue_ready[3:0]``,
       ``eu<n>_issue_thread[1:0]``, sources, destination, enables, ``send``
     - West (EU0, EU1), east (EU2, EU3)
     - ``clk``
     - Issue, for each EU n
   * - Writeback
     - ``eu<n>_wb_*``
     - West, east
     - ``clk``
     - Writeback, for each EU n
   * - Operands
     - ``eu<n>_operand_valid``, ``eu<n>_operand_thread[1:0]``,
       ``eu<n>_operand_a``, ``eu<n>_operand_b``, ``eu<n>_operand_tag``
     - West, east
     - ``clk``
     - Operands, for each EU n
   * - Send return
     - ``ret_valid``, ``ret_ready``, ``ret_tag``, ``ret_data``
     - South
     - ``clk``
     - Send return
   * - AXI4-Lite
     - ``s_axi_*``
     - South
     - ``axi_clk``
     - AXI4-Lite
   * - Clock, resets and test
     - ``clk``, ``rst_n``, ``s_axi_aresetn``, ``axi_phase``, ``scan_en``,
       ``scan_in[19:0]``, ``scan_out[19:0]``
     - South
     - ``clk``
     - Clock, resets and test

``eu<n>_issue_ready`` has one bit per thread. A request is taken at an edge at
which ``eu<n>_issue_valid`` and the ready bit of its thread are high, so the EU
must select the ready bit by ``eu<n>_issue_thread``. Operands of different
threads can leave out of acceptance order, and ``eu<n>_operand_thread`` names the
thread of each.

The pin order of every edge is written in the pin files under ``flow/``, one
for each edge of each level. EU0 lies north of EU1 on the west edge and EU3
north of EU2 on the east edge. The south edge holds the send returns, the
AXI4-Lite port, the resets, ``axi_phase``, ``scan_en`` and the top's own scan
chains along the send-return strip. ``clk`` and the scan ports of EU1's and
EU2's partitions stand at the foot of the spine on the south edge, in the
order of ``pins_spine.txt``. The scan ports of EU0's and EU3's partitions
stand at the head of the spine on the north edge, in the order of
``pins_spine_head.txt``, since from the foot their 500 ps budget in
functional mode left no room for the wire up the spine. The LEF abstract
gives the final positions.


Clocks and modes
================

``clk`` runs at 1.0 GHz in functional mode (``func``) and at 100 MHz in scan
shift (``shift``, with ``scan_en`` high), and enters on the south edge at the
spine. The block divides it by two for its AXI4-Lite slave. The AXI master
runs its own 500 MHz clock from the same source, rising at the ``clk`` edges
at which it samples ``axi_phase`` high. A reset of one domain alone leaves
the divider and its phase running. The divider stops only while both resets
are asserted, so the master takes the phase again after such a reset, at
power-on for example.

The top's Liberty view states the insertion delay from ``clk`` to the block's
registers, and the parent's tree must be balanced against it, as the top's
tree is balanced against the partitions' views.


Resets
======

``rst_n`` resets the core domain and ``s_axi_aresetn`` the AXI domain, both
active low. Either can be asserted at any time and is released through a
synchronizer inside the block. The EUs and the load/store fabric must share
``rst_n``, since a return for a send issued before a core reset cannot be
told apart from the return of a new send with the same tag. The AXI master
shares ``s_axi_aresetn``. What a reset of one domain alone does is given in
the interface specification, section "Resets".


Scan
====

There are twenty chains, shifted with ``scan_en`` high at 100 MHz. Each chain
enters on ``scan_in`` and leaves on ``scan_out`` of the same bit. ASAP7's
scan flop has only an inverted output, so a chain may invert, and the
polarity of each chain is that of the handed-off netlist.

.. list-table::
   :header-rows: 1
   :widths: 28 32 40

   * - Bits
     - Chains of
     - Flops per chain (p26, t33)
   * - 3:0
     - The top's own logic
     - 512, 512, 512, 550
   * - ``4n+7:4n+4``
     - The partition of EU n
     - 1776, 1776, 1776, 1774

The chain lengths are those of the routed netlists of runs p26 and t33, as
the project's scan-shift check counted them; the kit update adds no scan
flop.


Power
=====

``VDD`` and ``VSS`` are pins on the block's M9 straps (1.6 um wide, 5.2 um
pitch), with M8 straps below them. The block's own IR budget is 3% of the
supply, split into 0.8% inside a partition and 2.2% at the top, and assumes
bumps on a 50 um pitch with 16 um pads over the block. The parent's grid
drop comes on top. Sign-off's power check reads 447.7 mW at the top, 435.4
mW of it in macros, the partitions among them (run t33; 451.2 mW after the
kit update, t33kit), and 100.3 mW in a partition alone (run p26). The plan's estimate was about 350 mW, counting every
macro active at its assumed power (6 mW a 64x256 SRAM, 3 mW a 64x64 SRAM).

Sign-off measured 0.38% on ``VDD`` and 0.37% on ``VSS`` inside the partition
(run p26) and 1.18% on ``VDD`` and 1.98% on ``VSS`` at the top, fed from the
bump points (run t33), so 1.56% and 2.35% summed over the two levels, under
the 3% budget on each rail.


Layers
======

Signals use M7 and the layers below it inside the block (M6 and below inside
a partition), and M8 and M9 carry power over the whole block outside the
keep-out. The parent routes no signal over the block.


Hand-off views
==============

``make handoff`` writes the views of both levels into
``build/handoff/<variant>/grf_partition/`` and
``build/handoff/<variant>/bergamot_grf/``, with a ``MANIFEST`` that lists every
file with its size and its source. The databases must have been built
before (``make signoff`` builds them); the target builds no database itself. The targets
``handoff-partition-views`` and ``handoff-top-views`` write only the LEF and
Liberty views, into ``build/handoff/work/<variant>/``, where their logs are
kept too. The top's views need the partition's, so the second target runs the
first.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Variable
     - Meaning
   * - ``HANDOFF_VARIANT``
     - Name of the hand-off folder (``frozen``, or the ECO's name)
   * - ``HANDOFF_PARTITION_RESULTS``
     - Result folder of the partition, holding ``6_final.odb``, ``.gds``,
       ``.v`` and ``.spef``
   * - ``HANDOFF_TOP_RESULTS``
     - Result folder of the top, with the same files
   * - ``HANDOFF_CONSTRAINTS``
     - Folder of the SDC files (``constraints``)

``make handoff`` runs the target ``handoff-variant`` twice: for the frozen
design (variant ``frozen``), from the repaired partition and the repaired top
(``build/bergamot_grf/results/asap7/bergamot_grf/eco``, or the routed top
where its repair stage has not run), and for the kit update (variant
``kit``), from both levels' ``kit`` result folders. ``make handoff-variant``
with the variables above writes one.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - File, for each level
     - Content
   * - ``<level>.gds``
     - Layout. The top's contains the partitions' layout.
   * - ``<level>.v``
     - Final Verilog netlist with scan. The top's netlist instantiates the
       partitions by module name.
   * - ``<level>.spef``
     - Extracted parasitics of the level's own nets
   * - ``<level>.lef``
     - Abstract with pins, obstructions and supply pins
   * - ``<level>_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - Timing models at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF
       (0.77 V, 0 C), the kit's corners
   * - ``<level>.sdc``
     - The flow's constraints, with ``scan_en`` free
   * - ``<level>_func.sdc``, ``<level>_shift.sdc``
     - Sign-off constraints of ``func`` and ``shift``. Each sources
       ``<level>.sdc`` from its own folder.
   * - ``pins_<edge>.txt``
     - Pin order of one edge, as written by the team

Each Liberty view is written in an OpenROAD session of its own, because with
several corners loaded the fast view got the slow clock-to-output and hid
hold misses at the top. The views are timed on the routed database with its
parasitics and built clock tree, from the constraints without
``set_driving_cell``, because ``write_timing_model`` would otherwise add the
clock port's driver to every arc. The clock's source latency is zero in the
views, so the parent adds its own. The top's views are timed on the partition
views written in the same run of the target. The top's view constraints are a
copy of ``bergamot_grf.sdc`` with the ``set_driving_cell`` line removed, and
stay in the target's work folder.

``write_timing_model`` times each input's setup and hold check without the
SDC's timing derates, so the partition's view stated a lighter hold
requirement than the flat netlist has (``eu0_wb_data[105]`` at the slow
corner: 248.8 ps in the view, 272.1 ps with the 5% derates, run p25). Each
of the partition's views is therefore timed again in a session of its own
(``flow/grf_partition/view_checks.tcl``): it stops unless its margins without
derates match every check arc of the view within 0.5 ps, and then writes the
margins with the derates. The top's own views are not timed again this way,
so their input check arcs are those of ``write_timing_model``, without the
derates. The difference has not been measured on the top's views; on the
partition's slow view it was 18.2 to 65.8 ps per check arc (median 21.8 ps),
so the parent should time the block's inputs with that allowance or from a
flat netlist.

The Liberty views carry arcs only for ports timed against ``clk``.
``write_timing_model`` relates every arc to a clock on a port, and
``axi_clk`` is generated inside the block, so the AXI4-Lite ports have no
arcs in the top's views, and neither has a scan output whose last flop is
clocked by ``axi_clk`` (``scan_out[3]`` in run t18). The parent must time
those ports from their budgets in the interface specification and from the
handed-off SDC.

The SDC files source the port-budget procedures of the installed ``signoff``
command (``/opt/signoff/sdc.tcl``), which count each budget from the mean
clock arrival at the port registers. A parent that reads them needs that file,
or its own definition of ``at_mean_arrival``.

The pin files are taken from the checkout, and the databases from their
result folders, so a hand-off is consistent only when both come from the same
commit. The manifest names the checkout it was made from.


Hand-off of runs p26 and t33
============================

These views are of the RTL before the check stage's late-read rule
(``3b5e8d0``), whose layout is not yet signed off. Its ports, pins,
floorplan and constraints are unchanged, so the views stand for the
interface, and the new design's views replace them once it is signed off.

``make handoff THREADS=1`` was run on the databases of runs/release.rst's
``make signoff`` at ``d791dd3``: the frozen design from p26's repair stage
and t33's repair stage (``build/handoff/frozen``), and the kit update from
p26kit and t33kit (``build/handoff/kit``). It took 33 minutes (15:08 to
15:41) beside the two top sign-off runs. Each manifest lists the files
above; the frozen one names checkout ``1077874-dirty`` and the kit one
``1581a7d``, since the run read the scripts of ``1077874`` while this
page and the run records were being edited and committed (``1581a7d``
changes no script). The partition's views
were matched within 0.5 ps without derates on all 2,312 check arcs at each
corner and then written with the derates (slow +18.2 to +65.8 ps, typical
+13.5 to +49.1 ps, fast +10.8 to +40.6 ps on the frozen partition; slow
+18.9 to +67.5 ps on the kit update's).

The views state the clock insertion below, in ps from the ``clk`` pin, as the
minimum and maximum clock tree path of a rising edge (frozen design). The
partition's row holds for p26; the top's row was read from t32's views and
has not been read again from t33's.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - View
     - Slow
     - Typical
     - Fast
   * - ``grf_partition``
     - 293.8 to 403.6
     - 223.0 to 306.5
     - 180.1 to 250.3
   * - ``bergamot_grf``
     - 433.8 (minimum), 209.3 (maximum)
     - 341.3 to 493.0
     - 277.9 to 431.4

The top's slow view states a rising maximum below its minimum (its falling
edge reads 480.9 to 670.7 ps). The run p10 and t18 hand-off showed the same
on the fast view. The cause is not known, so the parent takes the top's
insertion at the slow corner from a timing report of the top rather than
from this view.
