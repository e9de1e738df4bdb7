=================================
Bergamot-GRF design specification
=================================

Bergamot-GRF is the register file cluster of one GPU core. It holds the
general registers of four execution units (EUs). For each EU it delivers two
256-bit operands per cycle, takes one writeback from the EU's pipes and one
send return from the core's load/store fabric per cycle, and keeps the
scoreboard that orders reads behind outstanding writes. It is built in ASAP7
for a 1.0 GHz core clock.

The top level, ``bergamot_grf``, contains four placed copies of one hardened
partition, ``grf_partition``, one per EU, in two columns around a central
spine. The send-return unit and the AXI4-Lite registers sit in a strip along
the south edge. The ports, the register map and the outcomes seen at the ports
are specified in the Bergamot-GRF interface specification.


Levels and units
================

.. list-table::
   :header-rows: 1
   :widths: 12 22 46 20

   * - Level
     - Module
     - Contents
     - Size estimate
   * - Partition
     - ``grf_partition`` (``u_partition0`` to ``u_partition3``)
     - Arrival register, four thread queues, remap and bank arbiter, eight
       banks with their write muxes, read crossbar and write bypass,
       scoreboard, write buffer, return buffer and send tag queue for one EU
     - 29,000 cells, 8 ``fakeram7_64x256``
   * - Top
     - ``bergamot_grf``
     - Four partitions, send-return unit, AXI4-Lite slave and registers, clock
       divider, reset synchronizers, port buffers
     - 8,500 own cells at ``SEND_TAGS`` = 32, 4 ``fakeregfile_64x64``

Macros, clock gates and synchronizers are instantiated only through the
wrappers ``sram_64x256`` (single port), ``sram_64x64_2p`` (two port),
``clock_gate`` and ``sync_reset``. The 64x256 macro of the kit has no write
mask, so every bank write is a whole register.

Both levels import the package ``grf_pkg``. The partition is never instantiated
with a parameter override.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Parameter
     - Value
     - Use
   * - ``SEND_TAGS``
     - 32 (32 to 96 in steps of 4), set at the first synthesis
     - Send tags of the whole core. It is the sizing parameter of the top.
   * - ``EU_TAGS``
     - ``SEND_TAGS/4`` (8)
     - Tags in each EU's pool
   * - ``TAG_BITS``
     - ``2 + $clog2(EU_TAGS)`` (5)
     - Tag width. The upper two bits are the EU.
   * - ``DATA_BITS``
     - 256
     - Register width
   * - ``INDEX_BITS``
     - 9
     - Physical register index inside a partition
   * - ``REG_BITS``
     - 8
     - Register number at the issue and writeback ports


Function
========

Each EU owns 512 registers of 256 bits (128 Kbit). In normal mode they form
four threads of 128 registers, and in large-register mode two threads of 256.
The mode of each EU is a bit of the MODE register and changes only while that
EU is held idle.

A request names a thread, two source registers and a destination, each with an
enable, and can be a send. The partition checks the scoreboard, reads the
sources from its banks or from its write buffer, and delivers the operands four
cycles after the grant. A granted destination stays pending until the EU writes
it back, or, for a send, until the load/store fabric returns the data through
the top.


Register mapping
================

Inside a partition a register is addressed by a 9-bit physical index ``p``.

.. list-table::
   :header-rows: 1
   :widths: 16 12 14 16 42

   * - Mode
     - MODE bit
     - Threads
     - Registers
     - Physical index ``p``
   * - Normal
     - 0
     - 0 to 3
     - 0 to 127
     - ``{thread[1:0], reg[6:0]}``
   * - Large
     - 1
     - 0 to 1
     - 0 to 255
     - ``{thread[0], reg[7:0]}``

The bank is ``p[2:0]``, which is always ``reg[2:0]``, and the row is
``p[8:3]``. Consecutive registers of a thread therefore fall in different banks
in both modes. The bit that a mode does not use (``reg[7]`` in normal mode,
``thread[1]`` in large mode) is ignored. Banks 0 to 3 form crossbar channel A
and banks 4 to 7 channel B, so the channel is ``p[2]``.

A request is mapped when it is taken into the arrival register and a
writeback when it is accepted, each with the mode in force at that edge. In
large mode a request goes to the queue of ``thread[0]``, so queues 2 and 3
stay empty.


Partition pipeline
==================

Cycle n of a request ends with the n-th clock edge after its acceptance. Cycle
0 is the cycle that ends with the edge at which ``issue_valid`` and the
``issue_ready`` bit of its ``issue_thread`` are both high.

.. list-table::
   :header-rows: 1
   :widths: 8 16 76

   * - Cycle
     - Stage
     - Work
   * - 0
     - Issue
     - The request is mapped and taken into the arrival register.
   * - 1
     - Check
     - The arrival register and the heads of the thread queues are the
       candidates. The oldest candidate that may go is granted, and its
       destination's pending bit is set at the edge that ends the cycle. An
       arrival that is not granted moves into its thread's queue at that edge.
       The write arbiter chooses the next cycle's bank writes.
   * - 2
     - Bank address
     - Row addresses are driven to the source banks. The writes chosen in
       cycle 1 go to banks that no read uses. Each source is matched against
       the write buffer.
   * - 3
     - Bank read
     - Bank data passes the first crossbar level of its channel and is
       registered. The matched write-buffer data is registered.
   * - 4
     - Select
     - The second crossbar level takes channel A, channel B or the bypass data
       for each operand into the output registers.
   * - 5
     - Output
     - ``operand_valid``, ``operand_thread``, ``operand_a``, ``operand_b`` and
       ``operand_tag`` are driven from the output registers.

A request granted in cycle 1 gives its operands 5 cycles after its acceptance,
and every request gives them exactly 4 cycles after its grant. Operands of one
thread leave in the order in which its requests were accepted, and operands of
different threads in the order of their grants. ``operand_thread`` names the
thread, as ``{0, thread[0]}`` in large mode.

Arrival register and thread queues
----------------------------------

Every accepted request is first taken into the arrival register, so the issue
inputs drive a single register. In the next cycle the arrival is a candidate
if its thread's queue is empty, and otherwise it waits behind that queue. If it
is not granted at the edge that ends that cycle, it moves into its thread's
queue. Each thread has a queue of two entries, which hold the mapped indices,
the enables, the send bit and a pending flag for each enabled register (see
Scoreboard). The head also holds its source banks decoded. A queue head stays
in the check stage until it is granted.

``issue_ready[t]`` is a register. It is high in a cycle when thread t holds at
most one request in its queue and the arrival register together, no hold is in
force and the partition is not in reset. A request accepted for thread t
therefore always finds a free entry when it leaves the arrival register, and a
thread whose requests are granted at once can issue in consecutive cycles. In
large mode ``issue_ready[2]`` is a copy of ``issue_ready[0]`` and
``issue_ready[3]`` of ``issue_ready[1]``, so the bit that the EU reads for
``issue_thread`` always names the queue that the request enters.

The partition keeps an age order over the arrival register and the eight queue
slots. A request is made younger than every request held when it is accepted,
and it keeps its age when it moves from the arrival register into its queue
and from the tail to the head. The arrival register is therefore always the
youngest candidate.

Check stage
-----------

A candidate is the head of a thread queue, or the arrival register when its
thread's queue is empty. A candidate may go when all of the following hold:

#. None of its enabled registers (src0, src1, dst) is pending.
#. For a load (a send with ``dst_en`` high), the send tag queue is not empty.
#. The cycle is not a drain cycle.
#. None of its enabled sources lies in the bank of the late read of the
   request granted in the previous cycle.
#. Its two enabled sources do not both lie in the channel of that late read.
#. None of its enabled sources lies in a bank that the write arbiter has chosen
   for a write or a return in the next cycle.

The oldest candidate that may go is granted, and at most one request is
granted per cycle.

The write arbiter works beside the check and decides from registers, because
the pending checks, the age order and the arbiter's choice do not fit one
cycle one after the other. It keeps free the source banks of the reserved
candidate, which is the oldest candidate that meets conditions 2 and 3 and is
not marked as held. A queue head is marked as held when, in the cycle before,
it failed condition 1 and no writeback or return clear named any of its
enabled registers at the edge that ended that cycle. A clear that names a
register that was not pending also removes the mark. An arrival that failed so passes
the mark to the head of its queue, which it becomes at that edge. The arrival
register itself is never marked. The reserved candidate is granted whenever it
also meets conditions 1, 4 and 5, since no write or return is chosen in its
banks. When it fails one of them, a younger candidate is granted only if it
meets every condition, condition 6 included, and otherwise the cycle grants
nothing. A bank is therefore never read and written in the same cycle.

When the oldest queue head that meets conditions 1 to 3 fails condition 4 or
5, no younger candidate that makes a late read or is a load is granted in that
cycle. The head then meets conditions 1 to 5 in the next cycle, unless that is
a drain cycle, so younger requests of other threads cannot keep it waiting by
renewing the late read or by taking the last tag.

Physical registers of different threads are disjoint, and one request is
granted per cycle, so a grant never changes the outcome of another
candidate's check in the same cycle. A request that depends on a granted one
belongs to the same thread and is checked in a later cycle, where it sees the
pending bit (see Scoreboard). The remap is done at the port to keep it out of
this cycle.

Late read
---------

A request whose two enabled sources lie in one bank with different indices
reads src0 in cycle 2 and src1 in cycle 3. The second read is the late read.
Its data passes both crossbar levels in cycle 4, so both operands still leave
in cycle 5. The late read holds its bank in cycle 3 and one of the two
first-level selections of its channel in cycle 4, which is why every candidate
of the next cycle is held by conditions 4 and 5 of the check stage. A request
that names the same register in both sources reads it once and gives the value
on both operands.

Write buffer and bypass
-----------------------

Writebacks enter a four-entry write buffer. ``wb_ready`` is a register, high
when an entry is free and the partition is not in reset. A writeback accepted
at edge k clears its register's pending bit at edge k+1. When a grant sets the
same bit at the same edge, the set wins.

An entry is written into its bank in a cycle in which no read uses that bank.
The reads of a cycle are the cycle-2 reads of one request and the late read of
the request before it. The arbiter decides in the check cycle, a cycle ahead of
the write, from registers. It keeps free the bank of the late read that falls
in the next cycle and the source banks of the reserved candidate of the check
stage, and condition 6 keeps every candidate off the banks it chooses. Among the entries that can be written, the
oldest goes first, so entries of one register, which share a bank, are written
in order. A bank is never read and written in the same cycle.

The arbiter's decision ends in registers: the chosen write-buffer entry and the
chosen return, each one-hot, and the write data of each bank channel. The
write-data registers of a channel are loaded at the end of the arbitration
cycle from the entry and the return that the channel writes next, so in the
write cycle the data reaches the macros' inputs from a register in its own
channel. The selection among the write-buffer entries used to lie in the write
cycle itself, and it missed setup by 42.4 ps at SS in sign-off run p10. The
bank's strobe and row come from the one-hot registers as before. The entry
stays in its buffer, and in the bypass match, until the edge that ends its
write cycle, and its slot can take a new writeback at that edge.

A source takes the newest write-buffer entry of its register as bypass data.
The match is made in cycle 2 against the entries present at the start of that
cycle, and the matched data is registered at the end of it, so the entry can
drain and its slot be reused at once. A read therefore sees every writeback
accepted at or before the edge that ends its grant cycle, and none accepted
later. An entry that drained earlier is already in the bank, and a bank is
never written in a cycle in which it is read.

Return buffer
-------------

Returns arrive on the return bus into a six-entry return buffer. The entries
are loaded directly at the partition's edge, so they are the partition-side
registers of the bus. At most one return is written per cycle, the oldest of
those whose bank no read and no write-buffer write uses in that cycle and whose
register has no entry in the write buffer. The bank must also be free of the
source banks that the arbiter keeps for a candidate. The write sets the
``ret_credit`` register, so ``ret_credit`` pulses once for each return written.
The pending bit clears at the next edge.

Drain cycles
------------

A check cycle is a drain cycle, and grants nothing, when at its start the write
buffer is full with no entry being written in that cycle, its oldest entry has
waited 8 cycles, or the oldest entry of the return buffer has waited 8 cycles
(for an entry accepted at edge k, the check cycle that ends at edge k+9).
An entry written out of a full buffer frees its slot in the same cycle, so
``wb_ready`` may be high and the check may grant in that cycle. The cycle after it has no cycle-2 read.
In that cycle a waiting return takes its bank ahead of the write buffer, after
any older write-buffer entry of the same register. The late read of the request
granted just before the drain cycle can still hold one bank in that cycle. If
the return needs that bank, the condition still holds at the next check and a
second drain cycle frees every bank.

Scoreboard
----------

The scoreboard holds one pending bit for each of the 512 physical registers. A
grant sets the destination's bit when ``dst_en`` is high. A
writeback clears it one cycle after acceptance, and a return clears it one
cycle after the bank write. A request waits in the check stage while any
register that it names is pending, so read-after-write and write-after-write
both stall. A register therefore has at most one write outstanding, and a
writeback needs no tag. Write-after-read needs no check, since a later writer
is written back only after its own operands have left, by which time the
earlier read has taken its data.

The grant registers its destination, and the bit is set from that register
one edge later. Until then every candidate compares its indices with the
registered destination, so a dependent request of the same thread that is
checked in the next cycle still stalls. A clear that lands at the same edge as
the delayed set comes from a writeback accepted at the grant edge and wins,
which is the outcome an immediate set would have given one edge earlier.

Only the arrival register looks the scoreboard up. Its three indices are
predecoded at the port into select lines of bank and low row bits, so the
lookup is three levels of AND-OR with no wide fanout. Every queue slot, head
or tail, keeps a pending flag for each enabled register instead. At every edge
a flag is set by the registered destination and cleared by a writeback or
return clear of its register, with the clear winning, exactly as the
scoreboard bit. A request that moves from the arrival register into its queue
loads its flags from the arrival's lookup with the set and clears of that edge
applied, and a tail that becomes the head brings its own flags, updated in the
same way. A flag and the scoreboard bit of its register are therefore equal
from the edge at which the flag is loaded, and a head's check has the outcome
of a direct lookup in every cycle. The arrival register keeps its lookup,
since loading flags at acceptance would put the lookup on the issue inputs.

A head's pending check reads only its flags and the compare with the
registered destination, so the pick among the heads does not wait for a
lookup. The arrival register is the youngest candidate and is granted only
when no head may go. Its grant therefore selects last, between its own fields
and those of the granted head, in the read rows and banks, the registered
request and the destination to be set. A lookup for each head used to lie in
front of the grant, and the check cycle missed setup by 110.1 ps at SS in
sign-off run p17.

Sends and send tags
-------------------

A send needs a tag. The partition keeps a queue of four tags that the top has
given it (``send_tag`` with ``send_tag_valid``, at most one a cycle). The head
of the queue is taken at grant. The tag and the physical destination are
reported to the top on ``send_grant``, ``send_grant_tag`` and
``send_grant_index``, registered, for one cycle, and the tag leaves with the
operands on ``operand_tag``. Up to four sends of one EU can be granted in
consecutive cycles, and a longer run gets at most four grants in any five
cycles. ``operand_tag`` is zero for a request that is not a send.

A send with ``dst_en`` high (a load) takes a tag, and its return writes the
destination and clears its pending bit. A send with ``dst_en`` low (a store)
gets no return from the fabric. It takes no tag, marks nothing pending and
leaves with ``operand_tag`` at zero, exactly like a read that is not a send, so
it can neither hold a tag for ever nor overwrite the register named by its
unused ``dst`` field.

Hold
----

``issue_hold`` is registered at the partition's edge. While it is high, all
four ``issue_ready`` bits are low and the queues and pipeline drain.
``hold_idle`` is a register. It is high only while the hold is high, every
``issue_ready`` bit has been low for at least one cycle, the arrival register,
all four thread queues, check stage, read pipeline, write buffer and return
buffer are empty, and no pending bit is set. It falls with the hold.
``mode_large`` is registered at the partition's edge. The top changes it only
while ``hold_idle`` is high, and at least one cycle before it drops
``issue_hold``.


Top units
=========

Send-return unit
----------------

Returns are taken at the port one a cycle and registered there. ``ret_ready``
is a register.

Tag pools
  EU n owns the tags ``{n, i}`` with ``i`` below ``EU_TAGS``. The top counts
  the tags held in each partition's queue, up when it sends one and down on
  ``send_grant``. It sends one tag a cycle to each EU while that count is below
  four and a free tag exists, the lowest free tag first.

Tag table
  Each tag has an entry with a valid bit and a physical index, written from
  ``send_grant``. An accepted return reads and clears its entry in the next
  cycle, and the tag is free again from then on. A valid entry passes the
  return, through one register stage, to the staging FIFO, so the FIFO's write
  enables and pointers come from registers. A return whose entry is not valid
  is dropped and sets ``ERROR[0]``.

Staging FIFO
  64 entries. The data is held in the four ``fakeregfile_64x64`` macros, one
  64-bit slice of the register in each, and the EU and physical index in flops
  beside them. ``ret_ready`` is low when the FIFO, with the returns in the input
  and write stages on their way into it, cannot take one more, and while the
  core is in reset. A return dropped at the lookup stops counting there. The head is
  read when its EU holds a credit. Head-of-line blocking across EUs is
  accepted, since six credits let every EU take one return a cycle.

Return bus and credits
  The macros' own output registers drive the return bus to a register at the
  middle of the spine, which fans out to the four partitions with a valid for
  each EU. Each EU starts with six credits. A FIFO read takes one, and each
  ``ret_credit`` pulse gives one back. The loop is counted below, edge by edge.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Event
   * - 0
     - The FIFO head is read. The credit count of its EU falls by one.
   * - 1
     - The spine register takes the data, the index and the valid of the EU.
   * - 2
     - The partition loads the return into its return buffer.
   * - 3
     - Earliest bank write. The ``ret_credit`` register is set.
   * - 4
     - The credit counter, which is the top-side register of ``ret_credit``,
       takes the credit back.
   * - 5
     - Earliest FIFO read that spends the returned credit.

The loop is five cycles, so six credits leave one cycle for a return to wait
for its bank. A register added anywhere on this path costs a seventh credit and
return-buffer entry.

AXI4-Lite registers
-------------------

The slave runs on ``axi_clk``. The registers MODE, STATUS and ERROR live on
``clk``, so no one-cycle event is missed and a clear acts for exactly one
``clk`` cycle. Reads and writes each pass from the slave to ``clk`` through
their own request and done pair with four phases. The slave raises a new
request only while done is low, holds it until it sees done, and drops it at
once on an AXI reset. The ``clk`` side raises done for a request and drops it
when the request falls. A read is therefore served while a write waits for a
mode change. On the ``clk`` side the write request is taken into a register,
with its address and data, before the MODE registers decide on it. The request
used to reach that decision straight from the slave, and the path missed setup
by 55.9 ps at SS in sign-off run t18. Every AXI output is driven by an
``axi_clk`` register with only the reset gates after it, because a path from a
``clk`` register would have 100 ps of the cycle left under the 900 ps output
budget. The register map is in the interface specification.

Mode change sequence
--------------------

#. A MODE write with ``wstrb[0]`` set reaches the ``clk`` side. If no bit
   changes, the write is answered at once.
#. For each EU whose bit changes, the top raises ``issue_hold`` and sets its
   bit in STATUS[7:4]. Other EUs go on issuing.
#. When every held EU shows ``hold_idle``, the top switches MODE and the
   ``mode_large`` of those EUs.
#. One cycle later the holds and STATUS[7:4] fall, and the write is answered.

Writebacks and returns are taken throughout, since the held EUs can only reach
``hold_idle`` once their pending registers have been written.

An AXI reset can withdraw the request during steps 2 to 4. The ``clk`` side
notes the withdrawal when it sees the request low, completes the change,
because the held EUs are already draining, and then returns to idle without
raising done. A request seen after the withdrawal is a new write. It waits
until the abandoned change has finished and is only then compared with MODE,
so an older change can never overwrite a newer write that was answered. A core
reset clears the ``clk`` side while the slave still holds its request, which
is therefore carried out again from step 1 against the cleared MODE.


Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 14 36 22 28

   * - Clock
     - Source
     - Period
     - Drives
   * - ``clk``
     - Port ``clk``
     - 1.0 ns in ``func``, 10 ns in ``shift``
     - Everything but the AXI4-Lite slave
   * - ``axi_clk``
     - ``clk`` through a ``clock_gate`` opened every second cycle
     - 2.0 ns in ``func``
     - AXI4-Lite slave and its two reset synchronizers

The divider is a register, ``axi_phase``, that toggles every ``clk`` cycle. It
is the enable of the clock gate, whose test enable is ``scan_en``. The gate
passes one ``clk`` pulse in two, so in ``func`` ``axi_clk`` has a 2.0 ns period
with a 0.5 ns high phase, and it rises at the ``clk`` edges before which
``axi_phase`` was high. ``axi_phase`` is also a port, so that the AXI master
can align its own 500 MHz clock.

The divider is cleared only while both resets are asserted, that is while the
synchronized core reset and ``s_axi_aresetn`` synchronized on ``clk`` are both
low. The clock therefore stops at power-on and keeps running, with its phase,
through a reset of either domain alone, so the master aligns once. Two edges
of ``clk`` after the divider starts, ``axi_clk`` rises for the first time.

.. list-table::
   :header-rows: 1
   :widths: 14 14 20 52

   * - Mode
     - ``scan_en``
     - ``clk``
     - Use
   * - ``func``
     - 0
     - 1.0 GHz
     - Normal operation
   * - ``shift``
     - 1
     - 100 MHz
     - Scan shift. The divider's clock gate passes every edge.

Every flop is a scan flop with a synchronous reset, except the two stages of
each synchronizer. Each partition has four chains and the top four of its own,
so the top has 20 chains. ``scan_in[3:0]`` and ``scan_out[3:0]`` are the top's
own chains, and bits ``4n+7`` to ``4n+4`` are partition n's. Chains are
stitched by location after placement, and no chain ends on the first stage of
a synchronizer. In the RTL the scan outputs of each level are tied low and the
partition chains are wired to the top ports.


Resets
======

.. list-table::
   :header-rows: 1
   :widths: 16 20 36 28

   * - Reset
     - Synchronizers
     - Clears
     - Keeps
   * - ``rst_n``
     - ``u_core_reset`` on ``clk``, ``u_axi_core_reset`` on ``axi_clk``
     - Pending bits, the arrival register, thread queues and age order,
       pipelines, write and return buffers, tag queues, tag pools and table,
       staging FIFO pointers, credits (to six), MODE (to 0), STATUS, ERROR,
       the ``clk`` side of both request and done pairs
     - Register contents, the AXI slave and ``axi_phase``
   * - ``s_axi_aresetn``
     - ``u_axi_reset`` on ``axi_clk``, ``u_divider_axi_reset`` on ``clk``
     - The AXI slave: held addresses and data, outstanding responses, the
       ``axi_clk`` side of both request and done pairs
     - Everything on ``clk``, MODE, STATUS, ERROR and ``axi_phase`` included

Each synchronizer is two flops with no reset of their own, and assertion
passes through them like the release, so a synchronized reset changes only
just after an edge of its clock. Other flops use a synchronous reset, because
no ASAP7 scan flop has an asynchronous one. The core synchronizer's output
drives only the ready gates, the divider, the partitions' ``rst_n`` pins and
one flop whose output resets the top's own logic. Each partition registers its
``rst_n`` once in the same way, so the top and the partitions enter and leave
reset at the same edge, one edge after the synchronizer, and a pulse that
either side sends in the cycle after the assertion (``ret_credit``,
``send_grant``) is dropped by the other side's registers, which are already in
reset. The copy of the core reset on ``axi_clk`` feeds only the slave's
ready gates, and the copy of the AXI reset on ``clk`` only the divider.

No port accepts a transfer while the logic behind it is in reset. Every ready
output is a register ANDed with a synchronized reset of its own domain, so it
changes only just after an edge of its clock and the master and the slave see
the same value at every edge. The gate closes just after the edge at which the
synchronizer's output falls, and the logic behind it is cleared one or two
edges later, so a transfer accepted up to that edge is cleared with the rest.
The partition's four ``issue_ready`` bits and ``wb_ready`` are plain register
outputs, and the top gates all four bits of each ``eu<n>_issue_ready`` and each
``eu<n>_wb_ready`` port beside the port buffers with a core reset synchronizer
of that EU's own, and ``ret_ready`` with the core synchronizer's output. Each
of these synchronizers falls at the second or third edge, like the core
synchronizer, so every gate closes no later than the partition's own registered
reset takes effect. ``awready``, ``wready`` and ``arready`` are gated by the
AXI reset and by the copy of the core reset synchronized on ``axi_clk``, since
the registers behind the slave live on ``clk``. ``bvalid`` and ``rvalid`` are
gated by the AXI reset alone, so that a response already given stays valid
through a core reset until it is taken.

While the divider is stopped the slave and its synchronizers get no clock, so
after power-on they hold no known value. The input of the AXI reset
synchronizer is therefore also held low by a ``clk`` register in the divider
for the first two ``axi_clk`` edges after the clock starts. Both stages then
hold a known reset after the second edge, and the slave is in reset at the
third and fourth edges at least. Until the third edge the slave's outputs are
its power-up state, so the MODE registers take no request from it before that
edge, which the same divider register marks. Without this, a start from all
ones gave a MODE write that nobody had made.

A core reset alone
  Requests, writebacks and returns in flight are lost. Those accepted before the
  reset may or may not have reached the banks, and the banks are otherwise
  unchanged. ``axi_clk`` keeps running and the AXI slave keeps its state, with
  its readies closed by the core reset copy. A write that it had passed to
  ``clk`` and not yet seen done is performed again after the reset, on a MODE
  that the reset has cleared, and is then answered. A read waiting for its data
  is answered after the reset.

An AXI reset alone
  Transactions in the slave are lost and the EU side is not touched. A mode
  change that the ``clk`` side has begun is completed there, and its response
  is never given. The next MODE write waits until that change is done, as
  described under Mode change sequence.

The slave sees the core reset through its own copy on ``axi_clk``, a few
cycles before or after the ``clk`` side enters or leaves reset. Either order is
safe, because a request that the slave raises is held until the ``clk`` side
answers it. The timing of the reset paths is given under Main sizes and
margins.


Sustained workload
==================

The throughput goal of 1.6 reads per EU per cycle (the project requirements,
section Function) is measured on this workload:

* All four EUs issue at once, in normal mode.
* Each EU takes its threads in turn (0, 1, 2, 3, 0 and so on). In every cycle
  it offers a request of the first thread, from the one after the thread last
  accepted, whose ``issue_ready`` bit is high, and offers nothing when all
  four bits are low.
* Every request has both sources and a destination enabled, each register drawn
  uniformly and independently over the thread's 128 registers.
* Each request is a send with probability 1/8.
* The writeback of a request that is not a send is offered exactly 8 cycles
  after its operands leave, and waits while ``wb_ready`` is low. Writebacks
  are offered in the order of their operands, so a waiting writeback also
  delays the ones behind it.
* The return of a send is offered 10 to 40 cycles after its operands leave,
  drawn uniformly. Returns due in the same cycle go one a cycle in order.

The figure is defined in the interface specification, section Verification
figures.


Floorplan
=========

Partition
---------

The partition is 233 x 172 um, with a core inset by 2.16 um on every side
(228.68 x 167.68 um). The eight macros stand in two rows of four on the south
edge of the core, the south row at y 2.16 um and the north row at y 64.8 um.
The rows are 15.84 um apart, because the north row starts on the 2.16 um grid
at least 14 um above the south row. Bank b stands beside channel b/4, west of
it for even b and east of it for odd b, and in the south row when b%4 is below
2. Columns one and three are mirrored (``MY``) so that their pins, which the
macro has on its west edge, face east. Columns one and two then face each other
across channel A, and columns three and four across channel B. Each channel
holds the write muxes, the write-data registers and the first crossbar level of
its four banks. Buses cross the macros on M5 and M6, which the macros leave
free, and through the channel between the rows.

.. list-table::
   :header-rows: 1
   :widths: 20 18 62

   * - Region, west to east
     - x (um)
     - Contents
   * - West band
     - 2.16 to 16.15
     - EU pins, arrival register and thread queues, write buffer, bypass
       registers, second crossbar level, output registers
   * - Column 1
     - 16.15 to 49.40
     - Bank 0 (south), bank 2 (north), mirrored
   * - Channel A
     - 49.40 to 79.43
     - Write muxes, write-data registers and first crossbar level of banks
       0 to 3
   * - Column 2
     - 79.43 to 112.68
     - Bank 1 (south), bank 3 (north)
   * - Middle gap
     - 112.68 to 114.80
     - Backs of columns two and three
   * - Column 3
     - 114.80 to 148.05
     - Bank 4 (south), bank 6 (north), mirrored
   * - Channel B
     - 148.05 to 178.09
     - Write muxes, write-data registers and first crossbar level of banks
       4 to 7
   * - Column 4
     - 178.09 to 211.34
     - Bank 5 (south), bank 7 (north)
   * - East band
     - 211.34 to 230.84
     - Spine pins, return buffer, spine registers, send tag queue

The flow sets a west band of 14 um, channels of 30 um and a middle gap of
2.16 um, and places each column on the 0.054 um site grid. The band above the
macros is about 58 um tall and holds the scoreboard and the check stage, with
logic of both bands that does not fit beside the macros. The EU pins are on
the west edge in the order of the west pin file, and the spine pins on the
east edge, with ``clk`` at mid height. Signals route on M2 to M6.

Each channel takes the pins of four macros, 523 each on the facing edges,
besides its logic, and every bus between the two channels and the bands
crosses a column of macros. Channels of 16 um with the macro rows 5 um apart
left 29,247 overflowing global-routing edges (run p5). Channels of 22 um cut
that to 9,202 (p6), rows 14 um apart to 5,495 (p7), and channels of 26 um with
a west band of 12 um to 5,266 (p8), where the rest lies over column two. The
per-thread queues then grew the partition from 219 x 160 um to 233 x 172 um
for 52% utilization, and the channels to 30 um for the write-data registers,
with a west band of 14 um (run p11). The runs are recorded in ``runs/``.

Top
---

The top is 486 x 386 um (1.26:1), two partitions wide and two high around
12 um channels, with 4 um port-buffer strips on the west and east edges and
the 30 um keep-out above EU3. The core is the die less one row height
(0.27 um) at the bottom. The east column is mirrored so that its EU pins face
the east edge, and it sits about 30 um lower than the west column, so the
keep-out lies above EU3. Heights are rounded to 0.192 um, so that the partitions' edge pins
stay on the top's M4 and M6 tracks.

.. list-table::
   :header-rows: 1
   :widths: 34 20 20 26

   * - Object
     - x (um)
     - y (um)
     - Orientation
   * - West port-buffer strip
     - 0 to 4
     - 0 to 386
     -
   * - EU0 (``u_partition0``)
     - 4 to 237
     - 213.89 to 385.89
     - ``R0``
   * - EU1 (``u_partition1``)
     - 4 to 237
     - 29.95 to 201.95
     - ``R0``
   * - Send-return strip
     - 4 to 237
     - 0 to 29.95
     -
   * - Spine
     - 237 to 249
     - 0 to 386
     -
   * - EU2 (``u_partition2``)
     - 249 to 482
     - 0.38 to 172.38
     - ``MY``
   * - EU3 (``u_partition3``)
     - 249 to 482
     - 183.94 to 355.94
     - ``MY``
   * - East port-buffer strip
     - 482 to 486
     - 0 to 356
     -
   * - Keep-out
     - 456 to 486
     - 356 to 386
     -

The spine and the gaps between the two partitions of each column (y 201.95
to 213.89 in the west column, y 172.38 to 183.94 in the east) are channels of
at most 12 um. The spine carries the return bus north, the clock trunk and
their repeaters. The send-return strip holds the send-return unit with its
four macros, the AXI4-Lite slave, the divider and the reset synchronizers,
beside their south-edge pins. The rows above EU3 end at its west edge, so the
area above EU3 west of the keep-out holds no cell. The keep-out is 30 x 30 um
and blocks every layer, since it holds the core's process monitor and thermal
sensor.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Edge
     - Pins
   * - West
     - EU0 along y 214 to 386 and EU1 along y 30 to 202, each in its
       partition's order
   * - East
     - EU3 along y 184 to 356 and EU2 along y 0 to 172
   * - South
     - Send returns, AXI4-Lite, resets, ``axi_phase``, ``scan_en`` and the
       top's own scan chains along the strip (x 6 to 235), ``clk`` and the
       scan ports of chains 8 to 15 at the foot of the spine (x 238 to 248).
       EU2 covers the rest of the edge.
   * - North
     - Scan ports of chains 4 to 7 and 16 to 19 at the head of the spine
       (x 238 to 248)

Signals route on M1 to M7 at the top, and M8 and M9 carry only power.


South edge pins
---------------

The send returns, the AXI4-Lite port, the resets, ``axi_phase``, ``scan_en``
and the top's own scan chains (0 to 3) are spread along the strip under EU1.
``clk`` and the scan ports of chains 8 to 15, which run through EU1's and
EU2's partitions, stand at the foot of the spine, EU1's chains to the west
of ``clk`` and EU2's to the east. The scan ports of chains 4 to 7 and 16 to
19, through EU0's and EU3's partitions, stand at the head of the spine on the
north edge, EU0's to the west and EU3's to the east: from the foot, about
380 um from those partitions' scan pins, the scan inputs missed their
500 ps budget in functional mode by 52.7 ps at SS (run t27). Each chain then
runs straight along the spine from its partition's spine edge. The top's own scan
ports get their port buffers when the chains are stitched, since the flow
buffers ports while they are still unread or tied.


Power grid
==========

In a partition, the standard-cell rows have M1 and M2 rails. M5 straps run
north to south and M6 straps east to west. The M6 straps are the partition's
``VDD`` and ``VSS`` pins, which the top joins from M7, so they stay on M6. The
grid has two parts, a cell grid over the whole core and an SRAM grid over each
``fakeram7_64x256``.

.. list-table::
   :header-rows: 1
   :widths: 22 22 14 42

   * - Straps
     - Width (um)
     - Pitch (um)
     - Extent
   * - M1 and M2 rails
     - 0.018
     - 0.54
     - Along every row
   * - M5, cell grid
     - 0.12, pair 0.072 apart
     - 2.7
     - Rows, channels and bands, stopping at the SRAM grid's halo
   * - M5, SRAM grid
     - 0.12, pair 0.072 apart
     - 5.4
     - Six pairs over each SRAM, joined to its M4 rails and to M6
   * - M6
     - 0.288, pair 0.096 apart
     - 5.4
     - Whole core width, partition pins

The SRAM grid's halo is 1.08 um in x, like the rows' halo, and 0.54 um in y.
pdngen places no via inside a halo, and a rail that lies on the halo's edge
counts as inside. The north SRAMs start at y 64.8 um, so a 1.08 um halo would
end at 63.72 um, which is a row boundary carrying ``VSS``. In run p10 that rail
lost its 28 vias to M5 under the four columns, and the cells below it in columns
two and three were fed along 71 um of rail, the span between the row ends of
channels A and B. No strap can reach that span, because the 2.16 um gap between
the backs of columns two and three lies inside both halos. ``VDD`` had no such
rail, since the other halo edges fall between rows.

The top's grid is fed from bumps on a 50 um pitch for each net, with the
``VDD`` and ``VSS`` bumps interleaved at half a pitch. For IR analysis each
bump is modelled as the source points on the M9 straps under its 16 um pad.
M9 straps run north to south and M8 straps east to west over the whole die
except the keep-out. M7 straps run north to south and join the partitions' M6
pins and the M6 straps of the top's own rows.

.. list-table::
   :header-rows: 1
   :widths: 14 30 16 16 24

   * - Layer
     - Where
     - Width (um)
     - Pair pitch (um)
     - Sheet resistance per net (ohm/sq)
   * - M9, M8
     - Whole die
     - 1.6
     - 5.2
     - 1.30
   * - M7
     - Over the partitions
     - 0.544
     - 1.6
     - 1.18
   * - M7
     - Strip, spine and port-buffer strips
     - 0.544
     - 5.4
     - 4.0
   * - M6, M5
     - Top's own rows
     - 0.288, 0.12
     - 5.4
     -
   * - M5
     - Over the staging macros
     - 0.12
     - 1.08
     -

The sizes follow from the current. A partition draws 80 mW, 127 mA at 0.63 V,
or 4.2 mA through each of its 30 pins of a net, and the whole block 0.56 A,
about 8.5 mA for each bump of a net. The static analysis draws a partition's
current from the middle of each of its M6 pins. A strap of each net therefore
stands 0.4 um either side of that middle, and the next pair 1.6 um further
out, so a pin's current crosses at most 0.4 um of M6 (0.5 ohm, about 2 mV at
4.2 mA). With M7 every 10.8 um the nearest strap was 2.7 um away, and that
piece of M6 alone cost 13 mV (run t18). M8 and M9 pairs stand 5.2 um apart at
the 1.0 um spacing that the deck asks between wide straps, which halves their
sheet resistance against a 10 um pitch. Over the staging macros, M5 straps
every 1.08 um cross the macros' M4 rails, where the top's own 5.4 um pitch
leaves one strap of each net over a macro 8.4 um wide.

Note that the top routes no signal on M7 over a partition. Global routing
gives M7 there no capacity, and keeps M2 to M6 clear for 1 um along the
partitions' north and south edges, which have no pins. Nets between the strip
and the top's own registers in the port-buffer strips (the EU ready-gate
synchronizers) must therefore run through the spine and the column gaps.

The drop is judged with the flow's own analysis (``make top-ir``), fed at the
bump points of ``make top-sources``, with the partitions at 93.5 mW and the
staging macros at 8.5 mW (the p10 and t18 sign-off power) and 10 mW for the
top's own cells. On run t18's routed database it gave 30.6 mV on ``VDD`` and
35.1 mV on ``VSS``, where sign-off read 30.7 and 34.7 mV. M8 and M9 are taken
at M7's sheet resistance, because the platform gives them none.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Grid, database
     - ``VDD`` (mV)
     - ``VSS`` (mV)
     - Limit (mV)
   * - Run t18 grid, routed database
     - 30.6 (4.4%)
     - 35.1 (5.0%)
     - 15.4 (2.2%)
   * - This grid, placed database (the top placed on the p10 views)
     - 10.0 (1.4%)
     - 12.6 (1.8%)
     - 15.4 (2.2%)

Both figures are at the typical corner's 0.7 V, at which sign-off judges the
drop. The worst ``VSS`` point lies at the staging macros, the worst ``VDD``
point at the partitions' pins. These figures are estimates until sign-off's
own IR check has run on a routed database of this grid.

Clock tree
==========

``clk`` enters on the south edge at the foot of the spine. The four
partitions' ``clk`` pins, at mid height of their spine edges, hang on a branch
of their own: a buffer in the middle of the spine fed straight from the port
drives one buffer between the north pair of pins and one between the south
pair, with the repeaters that repair puts on its wires. One buffer drove all
four pins until run t27, where partition 0's pin read 325 ps of slew at SS. A partition's registers lie
its view's insertion delay behind the pin, the mean of the slowest and the
fastest clock path in the slow view (361 ps for the p10 views). The top's own
registers lie in two regions: the strip along the south edge under the west
column, and the spine with the ends of the channels. Each region has a root
buffer of its own beside the clock port, and the builder builds a tree below
each and balances the two. Built as one tree, the root and the first four
levels sat in the west gap, 200 um from the port, and level-4 nets ran across
partition 1 on M7 to the strip, where no repeater can stand (run t31). The
top's own tree starts behind as many delay stages at the port as bring the mean arrival
of the top's registers to within 20 ps of the partitions' registers. On the p10 views that was one stage, with the top's registers at 570 ps and the
partitions' registers at 589 ps.

The registers on port paths (the send-return input registers, the EU
ready-gate and reset synchronizers, the ends of the top's scan chains and the
other registers that an input reaches or that reach an output) do not stay on
the tree's leaves. They are grouped by 20 um squares along their edge bands,
at most 24 to a group, and each group gets a leaf buffer of its own, fed from
the tree net whose arrival brings the group to the mean arrival of the clk
registers, from which the port budgets count. The feed is picked again with
the delay that each leaf showed.

The staging macros' clock pins are taken off before the tree is built. After
it, each macro gets a BUFx12 of its own beside its clock pins, fed from the
net that feeds the leaf buffer of the register that takes its read data.

``axi_clk`` is a branch below the clock gate in the strip, with the AXI slave
and its two reset synchronizers as its only sinks. Buffers after the gate
bring its mean arrival to within 15 ps of the clk registers'.

Inside a partition the tree starts at the ``clk`` pin on the spine edge and
reaches about 5,700 flops in clusters of ten sinks within 15 um on LVT buffers
up to x12. The eight banks are taken off the tree while it is built, because
the tree builder gives macros a short tree of their own. Each then gets a
BUFx12 beside its clock pin, fed from the net that feeds the nearest ungated
leaf buffer. The four write-buffer branches behind their clock gates have two
or three levels where the rest of the tree has six or seven, so buffers after
each gate bring a branch's mean arrival within 15 ps of the ungated
registers' mean.

The port budgets count from the mean clock arrival of the clock's registers
(the macros left out), from which sign-off also measures the port registers'
window, and the builder leaves some of them at the ends of its longest branches (the
operand registers were 64.6 ps late after routing in run p10, against 50 ps
allowed). After the tree is built, a port register whose clock arrives more
than 35 ps from that mean moves to the leaf net within 30 um, behind the same
clock gate or none, whose registers' arrival lies nearest the mean.

At the top, the repair stage on the routed database also fits the leaf
buffers of late port registers by timing. Sizing a late leaf up does not
serve a leaf with one to three registers: the core reset synchronizer's
BUFx16f_L added 57.7 ps at SS where a BUFx6f_SL adds about 46, and a BUFx8_L
driving one register of EU3's reset synchronizer took 51.6 ps (run t32).
Each leaf buffer whose port registers arrive more than 12 ps after their own mean
at either corner takes the buffer, among every BUF size in LVT and SLVT,
that brings them nearest the mean at both corners, as long as no other port
register ends further from the mean than the furthest before; where they
still stand more than 24 ps late, the buffer that feeds the leaf is fitted
the same way.

The constraints choose the register nearest the mean when they are read. In
a session with both corners that is the register whose distance from the
mean is smallest at its worse corner (about 5 ps on the routed top), and read
before any parasitics it can lie further off: the kit update's stage, which
read them at load, counted the inputs' hold from a register 12 ps before the
mean at the fast corner (run t32kit). Every stage therefore reads the port
budgets again once the routes are extracted.

A register that misses setup at its data input after the tree, while its
outputs have more than twice a delay buffer's 25 ps of setup slack and its
data and scan inputs keep 10 ps of hold beyond it, is clocked later by a
BUFx4 between its leaf and its clock pin, in up to three rounds. Port
registers and registers behind a clock gate are left out, since their
arrival is held to a window or balanced as a branch. This leaves the check
cycle's own loop, from the queue heads back to themselves, unchanged, and
mostly helps the bank read-address, write-data and granted registers that
the loop feeds.

The scan chains are stitched by place before the tree exists, and a chain
then hops from one leaf cluster to another at most steps. A hop whose capture
flop is clocked after its launch flop needs hold buffers, and 2,360 of them
stood on scan inputs in run p10. Once the tree is built, each chain keeps its
flops and its ends and is stitched again cluster by cluster, along the same
strips as before, so that most hops stay inside one leaf.

The routed wires do not match the placement estimate on which the tree was
balanced, so the repair stage on the routed database measures the tree again
on extracted parasitics at both levels. A gated branch more than 15 ps ahead
of the ungated registers' mean gets delay buffers after its gate, and one more
than 15 ps behind loses the delay buffers that the tree stage gave it. Port
registers more than 35 ps from their mean move to a leaf nearby as after the
tree, and the driver of any clock net with a register pin over 60 ps of slew
at SS takes the next larger buffer of its flavour. Only the nets that these
changes touch are routed again.

At the top, an endpoint repair follows the repair stage's rounds, and the kit
update's stage, on the routed database, for the few endpoints that
``repair_timing`` leaves (RSZ-0064). A hold endpoint under its target takes
BUFx2_L delay cells in front of its pin, up to three, while its setup stays
at 10 ps or more; a setup endpoint of a path launched by a register takes a
repeater halfway along the path's longest net over 40 um, up to three, each
judged on the placement estimate against the same net unbuffered. The
targets are 0 ps of setup and hold after the rounds, and 5 ps of setup and
-3 ps of hold after the kit update's stage, in the flow's two-corner reading,
which reads hold on the EU inputs about 5 ps under sign-off's and setup on
output paths a few ps over it. After the kit update's stage a failing setup
path instead loses the buffers that stand more than 40 um off its way (one
load, on a net of one load, where the straight way is 120 um or less): the
path from EU3's reset synchronizer, whose second stage the rounds move
beside its first, still runs north through the buffers that served the
stage's old place and back south, and repeaters on it gained nothing once
routed. A hold endpoint whose setup cannot pay for a delay cell there moves
buffers of its path to the next slower flavour (about 2 ps at FF for 7 ps at
SS) while its setup stays at 0 ps or more. Only the new cells move, and only
their nets are routed again.

Main sizes and margins
======================

Partition area
--------------

.. list-table::
   :header-rows: 1
   :widths: 40 14 16 30

   * - Item
     - Count
     - Each (um2)
     - Area (um2)
   * - Scan flops (``SDFHx1``)
     - 5,400
     - 0.36
     - 1,944
   * - Other cells
     - 20,000
     - 0.1
     - 2,000
   * - Macros, Liberty area
     - 8
     - 1,517
     - 12,139
   * - Macros, outline (33.25 x 46.8 um)
     - 8
     - 1,556
     - 12,449

Cells take about 4,000 um2 and the macros 12,449 um2 by outline, so the
partition would hold about 16,450 um2, and a core of 31,630 um2 at 52%. The
first placement needed about 5,060 um2 of cells (run p3), 17,500 um2 in all, so
the core is 214.7 x 155.7 um (33,420 um2) and the placed partition fills
52.6% of it (run p4). The utilization is held at 52% on the placed,
synthesized netlist with macros counted by outline.

Note that 5,400 flops and 20,000 other cells make 25,400 cells, 6% above the
24,000 of the cell budget. The first synthesis settles the count.

These figures and the outline belong to the partition with a single issue
queue. The arrival register, the seven added queue slots, the age order and
the candidate checks add about 2,000 to 4,000 cells, and the outline is derived
again for 52% from the first synthesis of the per-thread queues.

Hold buffers
------------

Each macro has 264 inputs besides its clock (256 write data, 6 address, chip
enable and write enable), so a partition has 2,112. Each needs 50 ps of hold at
every corner. At one to five delay cells (``HB1xp67``, 0.058 um2) an input this
is 2,100 to 10,600 cells and 120 to 620 um2 per partition, up to 1.9 points of
utilization and 44% of the cell budget. They come on top of the figures above
and are counted at the first synthesis.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Edge
     - Pins
     - Made up of
   * - Partition, west (EU)
     - 823
     - Issue 35, writeback 268, operands 520
   * - Partition, east (spine)
     - 302
     - Return 267, send tags 21, mode and hold 3, scan 9, ``clk``, ``rst_n``
   * - Top, west
     - 1,646
     - EU0 and EU1, 823 each
   * - Top, east
     - 1,646
     - EU2 and EU3, 823 each
   * - Top, south
     - 382
     - Returns 263, AXI4-Lite 90, clock, resets, ``axi_phase``, ``scan_en``
       and scan 29
   * - Top, north
     - 16
     - Scan of chains 4 to 7 and 16 to 19

The counts are at ``TAG_BITS`` = 5, the value at ``SEND_TAGS`` = 32, and
include the four ``issue_ready`` bits and ``operand_thread``. Over the range of
``SEND_TAGS`` an EU has 823 to 825 pins. A partition's pins are spread over
the height of its core, 167.7 um in run p26, which holds 3,493 M4 tracks at
48 nm, so 823 pins take about one track in four, or one in seven with M6 as
well. The top's south edge spreads 365 pins over 229 um of the strip under
EU1, 4,770 M5 tracks, and 17 over the 10 um at the foot of the spine, 208
tracks. The head of the spine takes the 16 north pins on the same 10 um.

Port budgets
------------

The top's budgets are those of the project requirements, section Targets. A
partition's EU-side budget adds 100 ps of top buffer and wire to the top's, so
the two always sum to one period. Spine signals are registered on both sides
and get 400 ps at the partition. All budgets are in ps in ``func``. In
``shift`` every port has 3 ns in and out.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Interface
     - Top in
     - Top out
     - Partition in
     - Partition out
   * - Issue
     - 500
     - 500
     - 600
     - 600
   * - Writeback
     - 450
     - 450
     - 550
     - 550
   * - Operands
     -
     - 400
     -
     - 500
   * - Send return
     - 550
     - 550
     -
     -
   * - AXI4-Lite (``axi_clk``)
     - 900
     - 900
     -
     -
   * - Other
     - 500
     - 500
     -
     -
   * - Spine
     -
     -
     - 400
     - 400

Every top data port is driven by ``BUFx4_ASAP7_75t_R`` and loaded with 5 fF.

Timing
------

A cycle is 1000 ps less 30 ps of setup uncertainty, so 970 ps. Closure keeps
30 ps of setup margin at SS, for the kit update's 10% rise in M2 to M7
capacitance, so paths close at 940 ps. Hold uncertainty is 8 ps.

Synthesis maps the logic in LVT, RVT and SLVT, and flops and clock buffers are
LVT. Before the partition's repair at global routing, and at both levels in
the repair stage on the routed database, every logic cell on a path with less
than 30 ps of slack moves to its SLVT twin, up to 30% and 33% of the cells
respectively, so that SLVT stays under its 35% limit. The twins differ only in their implant layers,
so a routed database keeps its wires. Registers, clock gates and clock-tree
cells keep their flavour.

Placement and global routing in the partition estimate wires with the M2 to
M6 capacitance 15% above the platform's layer values. With the platform's
values, global routing read 33 ps more slack than the extracted routes on the
median of the 1,792 endpoints under 20 ps of run p17, and 2 ps less with the
raise, so repair before routing now aims at the slack that extraction will
show. The kit update's flow applies the same raise on top of its own raised
values.

The macros' clock-to-output is 218 ps in the kit's view, which is typical only,
so 240 ps with the 10% derate. The bank read stage therefore has about 700 ps
for the first crossbar level, the channel's wiring and setup, and the late read
the same for both levels and the run from channel B to the west band. The
macros' inputs need 50 ps of setup and 50 ps of hold. These figures rest on the
typical-only macro view and are estimates.

The reset gates put the synchronized resets on paths to ready and valid
outputs. These are ordinary single-cycle paths from the synchronizer's second
stage, with no exception. The gates of the EU ports sit at the top beside the
port buffers, each with its EU's own synchronizer next to it. A single core
synchronizer reaching both die edges missed the 470 ps left by the 500 ps
output budget by 108 ps after placement (run t11). In a partition
``rst_n`` is an ordinary spine input of 400 ps that only feeds a register. The
AXI ports are gated by the AXI reset synchronizer and by a copy of the core reset
synchronized on ``axi_clk``, so that gate lies inside ``axi_clk``'s own paths and
has 1100 ps after its 900 ps output budget. An AXI ready may therefore rise in
the first cycle after its synchronizer releases. The core readies rise no
earlier than the cycle after the second edge after the release, because the
registers behind them leave reset one edge after the synchronizer. The reset
ports themselves reach only the first stages of the synchronizers, as
asynchronous data with no hold check and a maximum delay of 500 ps (3 ns in
``shift``), so a reset takes effect at the second or third edge after the port
falls wherever the first stages are placed.

The flow reads one set of constraints at each level, with ``scan_en`` free so
that shift paths also get hold repair, and so times shift paths at 1 GHz. At
the top, paths from ``scan_en`` and ``scan_in`` carry data only in ``shift``,
where the period is 10 ns, so the flow's constraints give them ten cycles for
setup and keep their hold check on the launching edge. Without that, repair
worked on ``scan_en`` to the partitions at -560 ps after the tree (run t14).
Sign-off's ``func`` and ``shift`` constraints have no such exception, because
``func`` holds ``scan_en`` at 0 and ``shift`` times these paths at 100 MHz.

IR drop and power
-----------------

The limit is 3% of the supply in all, 18.9 mV at 0.63 V, because the drops of
the two levels add. It is split into 0.8% (5.0 mV) inside a partition and 2.2%
(13.9 mV) at the top.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Consumer
     - Macros (mW)
     - Logic (mW)
     - Total (mW)
   * - One partition (8 macros at 6 mW)
     - 48
     - 32
     - 80
   * - Top's own (4 macros at 3 mW)
     - 12
     - 18
     - 30
   * - Whole block (4 partitions and top)
     - 204
     - 146
     - 350

350 mW at 0.63 V is about 0.56 A, and over 486 x 386 um (0.188 mm2) about
1.9 W/mm2. One partition draws about 127 mA through its M6 pins. The macro
figures are the assumed 6 mW and 3 mW for every macro active, and the logic
figures are estimates.

Power grid sizes
----------------

The partition's share of the drop is 0.8% of the supply, 5.0 mV at 0.63 V.
Sign-off takes the same share of its typical corner's 0.7 V. The currents
follow from the power budget above, at 0.63 V.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Load
     - Current (mA)
     - Area (um2)
     - Density (uA/um2)
   * - One SRAM, 6 mW
     - 9.5
     - 1,556
     - 6.1
   * - Logic, 32 mW
     - 51
     - 20,970
     - 2.4
   * - Partition, 80 mW
     - 127
     - 33,420
     - 3.8

The rails set the M5 pitch. An M1 rail and the M2 rail above it, both
0.018 um wide, have 70.4 and 46.2 ohm/um, or 27.9 ohm/um together. A rail
carries the current of one row height (0.27 um), 0.65 uA/um, and that uniform
load drops only 0.07 mV between straps 5.4 um apart. Point loads at the row
ends decide instead. Each bank's clock buffer (``BUFx12``) stands at the row end
beside its SRAM's clock pin and drew 18 uW in the p10 workload, about 26 uA. A
load I at a distance L from the nearest strap drops I x 27.9 ohm/um x L, which
is 0.72 mV per um, and at a row end the nearest strap can lie a whole pitch
away. A pitch of 5.4 um therefore allows 3.9 mV, and 2.7 um allows 1.9 mV, or
about 40% of the share. The cell grid's M5 pitch is 2.7 um, half the M6 pitch.

The straps themselves carry little current. Over an SRAM, an M5 strap between
two M6 straps collects 5.4 x 5.4 um2 at 6.1 uA/um2, 178 uA, and, fed from both
ends through 20.8 ohm (0.463 ohm per square, 5.4 um at 0.12 um), it drops
0.46 mV. Over the rows the same segment collects 35 uA. The straps are 0.12 um
wide, the narrowest width in the M5 width table above the minimum wire. Six
pairs at 5.4 um over each SRAM give 366 vias to its M4 rails for each net, as
in run p10. The M6 straps carry 127 mA in 29 straps per net, 4.4 mA each on
average. Inside the partition they are ideal sources, so their width serves the
top, where M7 feeds them, and it is unchanged.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 36

   * - Supply metal, both nets
     - p10 grid (um2)
     - This grid (um2)
     - Share of the core
   * - M3 via pads
     - 109
     - 219
     - 0.3% to 0.7%
   * - M4 via pads
     - 77
     - 139
     - 0.2% to 0.4%
   * - M5 straps
     - 1,490
     - 2,228
     - 4.5% to 6.7%
   * - M6 straps
     - 3,586
     - 3,586
     - 10.7%

On the 0.048 um M5 tracks a strap pair with its spacing blocks about nine
tracks, which is 15% of the tracks over the rows (8% before) and 8% over the
SRAMs, where the buses cross. On the p10 routes the new supply shapes meet
about 11,900 um of the 133,700 um of M5 signal wire, and the next routing will
move it.

.. list-table::
   :header-rows: 1
   :widths: 24 30 14 14 18

   * - Grid
     - Figure from
     - VDD
     - VSS
     - Worst point (um)
   * - p10 grid
     - Sign-off of run p10
     - 0.662%
     - 3.265%
     - VSS rail at (108.05, 63.72)
   * - Halo change only
     - Sign-off's ir check on the p10 database, grid rebuilt
     - 0.662%
     - 0.758%
     - VSS at bank 4's clock buffer (143.69, 49.14)
   * - This grid
     - Sign-off's ir check on the p10 database, grid rebuilt
     - 0.378%
     - 0.373%
     - VDD at bank 7's SRAM, VSS at bank 4's clock buffer (143.69, 49.14)

The halo change alone meets the limit with 0.04% to spare, and the 2.7 um
pitch gives the margin. The figures on a rebuilt grid are estimates. The new
straps overlap the p10 signal routes, and the cells and their power (93.5 mW)
are those of run p10. The figure of record comes from the next full run. All
figures rest on the assumed 6 mW per SRAM and its typical-only view, so they
are estimates in any case.


Throughput
----------

Without stalls an EU reads two operands a cycle. The stalls under the
sustained workload are:

* Late reads. Both sources share a bank in one request of eight, and a
  candidate of the next cycle then meets the late bank or has both sources in
  its channel with probability 0.375, so about 0.05 cycles are lost per
  request.
* Scoreboard stalls. A destination is pending for 13 cycles after a pipe grant
  (4 to the operands, 8 to the writeback, 1 to the clear) and about 35 after a
  send. At x grants per cycle each thread holds about 3.9x pending registers
  among its 128, so a request that checks three registers stalls with
  probability about 0.09x, for about 9.6 cycles on average.
* Drain cycles, and banks kept for writes, which are rare at this load.

With a single issue queue a stalled request held every thread of its EU behind
it. Solving x = 1 / (1.05 + 0.89x) gave x of about 0.63, or about 1.25 reads
per EU per cycle, and the reference model agreed (table below). Scoreboard
stalls were over 90% of the lost cycles.

With a queue per thread, a cycle is lost only when no candidate may go or a
drain cycle is forced. A stalled thread keeps its own queue full, so its ready
bit falls and the EU offers the next thread. The hand estimate was 1.7 to 1.8
reads per EU per cycle.

The reference model's throughput run (``make throughput-model``, 20,000
cycles after 500 of warm-up, built with Verilator, ``SEND_TAGS`` = 32) gives
these figures. Stall cycles are counted over all four EUs.

.. list-table::
   :header-rows: 1
   :widths: 16 12 14 14 14 14 16

   * - Issue
     - Seed
     - Reads per EU cycle
     - Grants
     - Pending stall cycles
     - Late-read stall cycles
     - Drain cycles
   * - Single queue
     - 1
     - 1.246
     - 49,834
     - 28,391
     - 2,313
     -
   * - Single queue
     - 2
     - 1.260
     - 50,403
     - 27,654
     - 2,299
     -
   * - Per thread
     - 1
     - 1.918
     - 76,712
     - 2,299
     - 405
     - 445
   * - Per thread
     - 2
     - 1.921
     - 76,844
     - 2,191
     - 404
     - 440

With queues per thread about half of the grants pass an older candidate that
may not go. No cycle is lost to banks kept for writes, since the banks kept
are those of the candidate granted.

Cells
-----

The planned size is about 29,000 logic cells per partition and 8,500 for the
top's own logic at ``SEND_TAGS`` = 32, or about 124,500 in all, besides the 36
macros. ``SEND_TAGS`` sets the tag table and the free lists, the only part of
the top that it scales, in steps of 4 between 32 and 96. It stays at 32, the
setting nearest 110,000 placed cells, and the design is still above the
requirements' 110,000 with the parameter at its limit. Repair buffers come on
top and are counted by kind in the run records. A partition error counts four
times and cannot be corrected by the parameter, so a design that is off the
estimate gets a corrected planned size, never padding or cuts.


Kit update
==========

The foundry's correlation release is taken into the frozen design as an ECO.
It bans a set of cells and raises wire capacitance on M2 to M7 by 10% at every
corner. Both are derived by script from the installed ASAP7 platform, and no
file of the kit is copied into the repository.

Banned cells
------------

A cell is banned when it is one of the following:

- an AOI or OAI cell with a drive below x1 and a stack of three or more inputs
- a scan flop of the SLVT flavour

AOI and OAI cells are those whose names begin with ``AOI`` or ``OAI``. The
drive is read from the name, where the kit writes a drive below x1 as ``xp``
followed by the digits after the point (``xp33`` is 0.33, ``xp5`` is 0.5 and
``xp67`` is 0.67). Cells of x1 and above are allowed.

The stack is the longest series chain of transistors in either network, and
it is read from the Liberty function of the output. In an AOI cell each AND
group is a series chain in the pull-down network, and the groups are in series
in the pull-up network. The stack is therefore the larger of the largest group
and the number of groups. An OAI cell is the dual, with OR groups. Liberty
gives the function multiplied out, as a sum of products of inverted inputs. In
an OAI cell each product is one OR group. In an AOI cell two inputs belong to
one AND group when they never appear in the same product, and the products
must then be exactly every choice of one input from each group. A function
that fits neither form stops the script.

.. list-table::
   :header-rows: 1

   * - Cell
     - Logic
     - Pull-down stack
     - Pull-up stack
     - Result
   * - ``AOI211xp5``
     - !((A1 A2) + B + C)
     - 2
     - 3
     - banned
   * - ``AOI22xp5``
     - !((A1 A2) + (B1 B2))
     - 2
     - 2
     - allowed
   * - ``OAI31xp33``
     - !((A1 + A2 + A3) B)
     - 2
     - 3
     - banned
   * - ``AOI211x1``
     - !((A1 A2) + B + C)
     - 2
     - 3
     - allowed, drive x1

A scan flop is a cell with an ``ff`` group whose ``next_state`` uses both a
scan enable (``SE``) and a scan input (``SI``). In the SLVT flavour these are
``SDFHx1`` to ``SDFHx4`` and ``SDFLx1`` to ``SDFLx4``.

The compound cells ``A2O1A1Ixp33``, ``A2O1A1O1Ixp25``, ``O2A1O1Ixp33`` and
``O2A1O1Ixp5`` are and-or-invert gates of more than two levels outside the AOI
and OAI families, and they are not banned. The flow's dont-use list excludes
them along with every other ``xp`` cell.

The list is taken from the LVT, RVT and SLVT libraries of the SS, TT and FF
corners, as the platform's ``config.mk`` names them. It holds 86 cells.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells
   * - AOI, drive below x1, stack 3
     - 39 (13 in each flavour)
   * - OAI, drive below x1, stack 3
     - 39 (13 in each flavour)
   * - SLVT scan flops
     - 8

``eco/banned_cells.txt`` is the committed list, written by
``make kit-banned-cells-update``. ``make kit-banned-cells`` derives it again
from the installed kit into the build folder and fails when the two differ.

``tests/banned_cells.py`` counts the instances of listed cells in a Verilog
netlist, or in a database when it runs under ``openroad -python``, prints the
count for each banned cell and fails on any. ``make banned-cells-partition``
and ``make banned-cells-top`` run it on the routed netlists, and
``make check-banned-cells-case`` shows it failing on
``tests/cases/banned_cells_one.v``, which holds ``AOI211xp5_ASAP7_75t_R`` and
its allowed twin ``AOI211x1_ASAP7_75t_R``. The ECO must end with no banned
instance at either level, and every ECO repair must mark the listed cells as
dont-use.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Instances
     - Banned instances
   * - Partition, routed (variant ``eco``, run p10)
     - 39,949
     - 0
   * - Top, routed (run t18)
     - 19,645
     - 0

The frozen design already holds no banned cell, because the flow's dont-use
list excludes every ``xp`` cell and the scan flops are LVT.

Raised wire capacitance
-----------------------

``eco/raise_capacitance.tcl`` writes two files into ``eco/kit`` under the
build folder, both made from the platform's own:

- ``rcx_patterns_raised.rules``, the extraction rules with the coupling and
  fringe capacitance of every table row of a wire on M2 to M7 multiplied by
  1.10
- ``setRC_raised.tcl``, the layer estimates with the capacitance of M2 to M7
  and of the signal and clock wire averages multiplied by 1.10

Spacing, resistance, vias and the other layers are left as they are. The
rules number metal layers by routing level, which the script counts in the
technology LEF (M2 is level 2). The averages of ``set_wire_rc`` are raised
because they stand for wires on M2 to M7. ASAP7 has one rule set for every
corner, so the one raised file serves SS, TT and FF.

``make kit-capacitance`` writes both files and compares them with the kit's.
Every capacitance of levels 2 to 7 is 1.10000 times the kit's value, and
levels 1, 8 and 9 and every resistance are unchanged.

Every ECO step that estimates or extracts parasitics must read the two raised
files in place of the platform's. The ECO's sign-off configurations list the
three corners with the raised rules, since a ``[[corner]]`` entry replaces the
kit's default corners.

.. code-block:: toml

   [[corner]]
   name = "SS"
   rcx = "build/eco/kit/rcx_patterns_raised.rules"

   [[corner]]
   name = "TT"
   rcx = "build/eco/kit/rcx_patterns_raised.rules"

   [[corner]]
   name = "FF"
   rcx = "build/eco/kit/rcx_patterns_raised.rules"
