==============================
Bergamot-GRF integration notes
==============================

Bergamot-GRF is delivered as one hard block, ``bergamot_grf``, of about
458 x 362 um in ASAP7, with four hardened partitions inside. It connects to the
four EUs on its west and east edges, and to the load/store fabric and an
AXI4-Lite master on its south edge. Its ports, their budgets and the outcomes
seen at them are in the Bergamot-GRF interface specification, and its
floorplan and clocking in the Bergamot-GRF design specification.


What the block needs
====================

Clocks
  ``clk`` at 1.0 GHz in functional mode and 100 MHz in scan shift, entering on
  the south edge at the spine. The block divides it by two for its AXI4-Lite
  slave. The AXI master runs its own 500 MHz clock from the same source, rising
  at the ``clk`` edges at which it samples ``axi_phase`` high. A reset of one
  domain alone leaves the divider and its phase running. The divider stops
  only while both resets are asserted, so the master takes the phase again
  after such a reset, at power-on for example.

Resets
  ``rst_n`` for the core domain and ``s_axi_aresetn`` for the AXI domain, both
  active low. Either can be asserted at any time and is released through a
  synchronizer inside the block. The EUs and the load/store fabric must share
  ``rst_n``, since a return for a send issued before a core reset cannot be
  told apart from the return of a new send with the same tag. The AXI master
  shares ``s_axi_aresetn``.

Load/store fabric
  One return a cycle on ``ret_valid`` and ``ret_ready``, with the tag that the
  EU received on ``operand_tag``. Each tag is returned exactly once, and never
  before the edge after the one at which the send's operands were taken.

Scan
  Twenty chains on ``scan_in[19:0]`` and ``scan_out[19:0]``, shifted with
  ``scan_en`` high at 100 MHz. Bits 3:0 are the top's own chains and bits
  ``4n+7:4n+4`` those of the partition of EU n. Chain lengths and polarities
  are those of the handed-off netlist.

Power
  ``VDD`` and ``VSS`` are pins on the block's M9 straps, with M8 straps below
  them. The block's own IR budget is 3% of the supply (0.8% inside a
  partition, 2.2% at the top), and assumes bumps on a 50 um pitch with 16 um
  pads over the block. The parent's grid drop comes on top. The block draws
  about 350 mW, an estimate that counts every macro active at its assumed
  power.

Keep-out
  A 30 x 30 um area at the northeast corner of the block is blocked on every
  layer. It is kept for the core's process monitor and thermal sensor, which
  the parent places there with their wiring.

Layers
  Signals use M1 to M7 inside the block, and M8 and M9 carry power over the
  whole block outside the keep-out. The parent routes no signal over the
  block.


Pins
====

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Edge
     - Pins
   * - West
     - EU0 (north) and EU1 (south)
   * - East
     - EU3 (north) and EU2 (south)
   * - South
     - Send returns, AXI4-Lite, ``clk``, ``rst_n``, ``s_axi_aresetn``,
       ``axi_phase``, ``scan_en`` and the scan chains, between x 4 and 223 um
   * - North
     - None

The pin order of every edge, at both levels, is written by the team in the pin
files under ``flow/``, one for each edge. The LEF abstract gives the final
positions.


Hand-off views
==============

``make handoff`` copies the views of both levels of the frozen design, from the
repaired partition and the routed top, into ``build/handoff/``, with the pin
order files of each edge. The top's own LEF and Liberty are not written yet,
and the views after the kit update come with its ECO.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - View
     - Content
   * - GDS
     - Layout of the level, with its macros and partitions
   * - LEF
     - Abstract with pins, obstructions and supply pins
   * - Liberty
     - Timing model at the slow, typical and fast corners, each written in a
       session of its own
   * - Netlist
     - Final Verilog netlist with scan
   * - SPEF
     - Parasitics at each corner
   * - SDC
     - Constraints for ``func`` and ``shift``

The top's timing views count the partitions by their own Liberty views, and its
clock tree is balanced against the insertion delay that those views state. A
parent that reads the top by its Liberty view sees the same insertion delay on
``clk``.
