====================================
Bergamot-GRF interface specification
====================================

Bergamot-GRF is seen by four execution units (EUs), by the core's load/store
fabric and by an AXI4-Lite master. Each EU issues read requests, takes its
operands and writes results back. The fabric takes the data of sends and
returns it with a tag. The AXI4-Lite master sets the register mode of each EU.
This specification gives what each of them sees at the ports of the top level,
``bergamot_grf``, and what the top and each partition, ``grf_partition``, see
of each other. The structure behind the ports is in the Bergamot-GRF design
specification.

Every port is synchronous to ``clk`` except the AXI4-Lite ports, which are
synchronous to the internal ``axi_clk``, and the two resets. A transfer on a
valid and ready pair takes place at a rising edge at which both are high, and
the transfer is then accepted at that edge. Latencies are counted in rising
edges of ``clk``. In the tables, n is the EU (0 to 3) and budgets are in ps in
``func``. In ``shift`` every port has 3 ns in and out.


Top ports
=========

Clock, resets and test
----------------------

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 12 10 42

   * - Name
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     -
     - Core clock, 1.0 GHz in ``func``, 100 MHz in ``shift``
   * - ``rst_n``
     - in
     - 1
     - none
     -
     - Core reset, active low, asynchronous (see Resets)
   * - ``s_axi_aresetn``
     - in
     - 1
     - none
     -
     - AXI4-Lite reset, active low, asynchronous (see Resets)
   * - ``axi_phase``
     - out
     - 1
     - ``clk``
     - 500
     - Divider state. ``axi_clk`` rises at every ``clk`` edge at which
       ``axi_phase`` is sampled high. It toggles in every cycle except while
       both resets are asserted.
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - 500
     - Scan shift enable, low in ``func``
   * - ``scan_in``
     - in
     - 20
     - ``clk``
     - 3,000 (``shift``)
     - Chain inputs. Bits 3:0 are the top's chains, bits ``4n+7:4n+4`` those
       of partition n.
   * - ``scan_out``
     - out
     - 20
     - ``clk``
     - 3,000 (``shift``)
     - Chain outputs, in the same order

Issue, for each EU n
--------------------

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 10 10 38

   * - Name
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``eu<n>_issue_valid``
     - in
     - 1
     - ``clk``
     - 500
     - A request is offered
   * - ``eu<n>_issue_ready``
     - out
     - 4
     - ``clk``
     - 500
     - Bit t is high when a request of thread t can be accepted. Registered,
       and gated by the core reset. In large-register mode bits 3:2 copy
       bits 1:0.
   * - ``eu<n>_issue_thread``
     - in
     - 2
     - ``clk``
     - 500
     - Thread. Bit 1 is ignored in large-register mode.
   * - ``eu<n>_issue_src0``
     - in
     - 8
     - ``clk``
     - 500
     - First source register. Bit 7 is ignored in normal mode.
   * - ``eu<n>_issue_src1``
     - in
     - 8
     - ``clk``
     - 500
     - Second source register. Bit 7 is ignored in normal mode.
   * - ``eu<n>_issue_dst``
     - in
     - 8
     - ``clk``
     - 500
     - Destination register. Bit 7 is ignored in normal mode.
   * - ``eu<n>_issue_src0_en``
     - in
     - 1
     - ``clk``
     - 500
     - src0 is read. When low, ``operand_a`` is zero.
   * - ``eu<n>_issue_src1_en``
     - in
     - 1
     - ``clk``
     - 500
     - src1 is read. When low, ``operand_b`` is zero.
   * - ``eu<n>_issue_dst_en``
     - in
     - 1
     - ``clk``
     - 500
     - dst will be written back and is marked pending at grant
   * - ``eu<n>_issue_send``
     - in
     - 1
     - ``clk``
     - 500
     - The request is a send. It takes a tag, and its return writes dst.

Writeback, for each EU n
------------------------

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 10 10 38

   * - Name
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``eu<n>_wb_valid``
     - in
     - 1
     - ``clk``
     - 450
     - A writeback is offered
   * - ``eu<n>_wb_ready``
     - out
     - 1
     - ``clk``
     - 450
     - A writeback can be accepted. Registered, and gated by the core reset.
   * - ``eu<n>_wb_thread``
     - in
     - 2
     - ``clk``
     - 450
     - Thread. Bit 1 is ignored in large-register mode.
   * - ``eu<n>_wb_reg``
     - in
     - 8
     - ``clk``
     - 450
     - Register. Bit 7 is ignored in normal mode.
   * - ``eu<n>_wb_data``
     - in
     - 256
     - ``clk``
     - 450
     - Data

Operands, for each EU n
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 26 8 12 10 10 34

   * - Name
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``eu<n>_operand_valid``
     - out
     - 1
     - ``clk``
     - 400
     - High for one cycle for each granted request
   * - ``eu<n>_operand_thread``
     - out
     - 2
     - ``clk``
     - 400
     - Thread of the request. In large-register mode ``{0, thread[0]}``.
   * - ``eu<n>_operand_a``
     - out
     - 256
     - ``clk``
     - 400
     - Value of src0, or zero when src0 is disabled
   * - ``eu<n>_operand_b``
     - out
     - 256
     - ``clk``
     - 400
     - Value of src1, or zero when src1 is disabled
   * - ``eu<n>_operand_tag``
     - out
     - ``TAG_BITS``
     - ``clk``
     - 400
     - Tag of a send, zero for any other request

A request transfers at an edge at which ``eu<n>_issue_valid`` and the bit of
``eu<n>_issue_ready`` selected by ``eu<n>_issue_thread`` are both high. The
other ready bits have no effect on it.

The operand outputs have no defined value while ``operand_valid`` is low. There
is no ready: the EU takes operands whenever they are valid.

Send return
-----------

.. list-table::
   :header-rows: 1
   :widths: 20 8 12 10 10 40

   * - Name
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``ret_valid``
     - in
     - 1
     - ``clk``
     - 550
     - A return is offered
   * - ``ret_ready``
     - out
     - 1
     - ``clk``
     - 550
     - A return can be accepted. Registered, and gated by the core reset.
   * - ``ret_tag``
     - in
     - ``TAG_BITS``
     - ``clk``
     - 550
     - Tag of the send, as given on ``operand_tag``
   * - ``ret_data``
     - in
     - 256
     - ``clk``
     - 550
     - Data for the send's destination

AXI4-Lite
---------

All AXI4-Lite ports are timed against ``axi_clk``, with 900 ps in and out. The
slave has no protection ports.

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 58

   * - Name
     - Dir
     - Width
     - Meaning
   * - ``s_axi_awvalid``, ``s_axi_awready``
     - in, out
     - 1, 1
     - Write address handshake. ``awready`` is gated by both resets.
   * - ``s_axi_awaddr``
     - in
     - 4
     - Byte address of the write
   * - ``s_axi_wvalid``, ``s_axi_wready``
     - in, out
     - 1, 1
     - Write data handshake. ``wready`` is gated by both resets.
   * - ``s_axi_wdata``
     - in
     - 32
     - Write data
   * - ``s_axi_wstrb``
     - in
     - 4
     - Byte strobes. Only bit 0 has an effect.
   * - ``s_axi_bvalid``, ``s_axi_bready``
     - out, in
     - 1, 1
     - Write response handshake. ``bvalid`` is gated by the AXI reset only.
   * - ``s_axi_bresp``
     - out
     - 2
     - ``OKAY`` (00) or ``SLVERR`` (10)
   * - ``s_axi_arvalid``, ``s_axi_arready``
     - in, out
     - 1, 1
     - Read address handshake. ``arready`` is gated by both resets.
   * - ``s_axi_araddr``
     - in
     - 4
     - Byte address of the read
   * - ``s_axi_rvalid``, ``s_axi_rready``
     - out, in
     - 1, 1
     - Read data handshake. ``rvalid`` is gated by the AXI reset only.
   * - ``s_axi_rdata``
     - out
     - 32
     - Read data
   * - ``s_axi_rresp``
     - out
     - 2
     - ``OKAY`` (00) or ``SLVERR`` (10)


Partition ports
===============

The EU side of a partition carries the issue, writeback and operand ports of
one EU under the same names without the ``eu<n>_`` prefix, with the same
meaning and width (``issue_ready[3:0]``, ``operand_thread[1:0]``). Their
partition budgets are 600 ps for the issue ports (in and out), 550 ps for the
writeback ports (in and out) and 500 ps for the operands.

The spine side is registered on both sides and every signal has 400 ps.

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 58

   * - Name
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - Core clock, at mid height of the spine edge
   * - ``rst_n``
     - in
     - 1
     - The top's synchronized core reset. It falls and rises just after a
       ``clk`` edge.
   * - ``ret_valid``
     - in
     - 1
     - A return for this EU is on the return bus
   * - ``ret_index``
     - in
     - 9
     - Physical register of the return
   * - ``ret_data``
     - in
     - 256
     - Data of the return, shared by all four partitions
   * - ``ret_credit``
     - out
     - 1
     - One-cycle pulse for each return written to a bank
   * - ``send_tag``
     - in
     - ``TAG_BITS``
     - A tag for the partition's tag queue
   * - ``send_tag_valid``
     - in
     - 1
     - ``send_tag`` is valid in this cycle
   * - ``send_grant``
     - out
     - 1
     - One-cycle pulse for each send granted
   * - ``send_grant_tag``
     - out
     - ``TAG_BITS``
     - Tag taken by that send
   * - ``send_grant_index``
     - out
     - 9
     - Physical destination of that send
   * - ``mode_large``
     - in
     - 1
     - Large-register mode
   * - ``issue_hold``
     - in
     - 1
     - Hold issue for a mode change
   * - ``hold_idle``
     - out
     - 1
     - The partition is idle under the hold
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable
   * - ``scan_in``
     - in
     - 4
     - Chain inputs
   * - ``scan_out``
     - out
     - 4
     - Chain outputs

The top keeps these rules at the spine:

* It sends a tag only while the partition holds fewer than four, counting the
  tags on their way and those not yet reported on ``send_grant``.
* It sends a return only while the EU holds a credit. Each EU starts with six,
  one is spent for each return sent and one comes back with each
  ``ret_credit`` pulse.
* It changes ``mode_large`` only while ``hold_idle`` is high, and at least one
  cycle before it drops ``issue_hold``.


Register map
============

Addresses are byte offsets on 4 address bits, and registers are 32 bits wide.

.. list-table::
   :header-rows: 1
   :widths: 10 12 10 22 46

   * - Offset
     - Name
     - Access
     - Reset value
     - Function
   * - 0x0
     - ID
     - RO
     - 0x4752_2001 at ``SEND_TAGS`` = 32
     - ``{16'h4752, SEND_TAGS[7:0], 8'h01}``
   * - 0x4
     - MODE
     - RW
     - 0x0000_0000
     - Large-register mode per EU
   * - 0x8
     - STATUS
     - RO
     - 0x0000_000F
     - Idle and mode change per EU
   * - 0xC
     - ERROR
     - W1C
     - 0x0000_0000
     - Sticky error flags

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - Register
     - Bits
     - Meaning
   * - MODE
     - 3:0
     - Bit n is 1 when EU n is in large-register mode. A write that changes a
       bit waits until that EU is idle (see Mode changes).
   * - STATUS
     - 3:0
     - Bit n is 1 when EU n has no send granted whose return has not been
       written, no return staged or on its way to the partition, and all six
       credits home.
   * - STATUS
     - 7:4
     - Bit 4+n is 1 while a mode change of EU n is in progress.
   * - ERROR
     - 0
     - Set when a return is accepted whose tag is not outstanding. Cleared by
       writing 1. An event in the cycle of the clear wins.

Bits not listed read as zero and ignore writes. Only byte 0 of MODE and ERROR
can be written, so a write takes effect only when ``wstrb[0]`` is set. A write
to ID or STATUS, and any access whose address has bits 1:0 other than zero,
gets ``SLVERR`` and has no effect, and such a read returns zero. Every other
access gets ``OKAY``. MODE, STATUS and ERROR are cleared by the core reset
only. STATUS can lag the ports by a few cycles, so it is read after the ports
have been quiet for 16 cycles when an exact value is needed.


Operation
=========

Requests and operands
---------------------

A request is mapped to a physical register of its EU by the mode in force at
its acceptance (see the design specification, section Register mapping). In
large-register mode a request of thread 2 or 3 is a request of thread 0 or 1.

Each thread holds at most two requests that wait for their grant.
``issue_ready[t]`` is high in a cycle when thread t holds at most one, and
low while the EU is held for a mode change or the core is in reset. A thread
whose requests are granted at once can issue in every cycle.

In every cycle at most one request of the EU is granted. The candidates are
the oldest waiting request of each thread, and the one granted is the oldest
in acceptance order that may go by the conditions of the design
specification, section Check stage. A request may go when none of its enabled
registers is pending, a load finds a tag, no drain cycle is forced, it does not
meet the late read of the previous grant, and its sources miss the banks
written in the next cycle. Its operands leave exactly four cycles after the
grant, with ``operand_valid`` high for one cycle and ``operand_thread`` naming
the thread. Operands of one thread therefore leave in the order in which its
requests were accepted, and operands of different threads in grant order. A
request that waits holds up only the later requests of its own thread. Of the
requests that find their registers free and, for a load, a tag, the oldest is
granted in that cycle or the next, whatever the other threads issue. Only a
drain cycle, a write or return chosen in one of its banks, or the grant of an
older request can hold it longer.

Latency. A request that is accepted when its EU is otherwise empty gives its
operands exactly 5 cycles after acceptance: ``operand_valid`` is sampled high
at the fifth edge after the edge that accepted it. Otherwise empty means that
every earlier request of the EU has given its operands, that no writeback or
return of the EU has been accepted in the 16 cycles before (edges E-16 to E-1,
where E accepts the request), and that none of the request's enabled registers
is waiting for a writeback, including one accepted at E, or is the destination
of a send whose return was accepted fewer than 64 cycles before or not at all.
A send also needs a tag of its EU that is not outstanding. Other requests can
wait longer, for the reasons given in the design specification, section Check
stage.

Throughput. On the sustained workload of the design specification, the four EUs
must average at least 1.6 reads per EU per cycle.

A granted request with ``dst_en`` high marks its destination pending. A pending register clears one cycle after its writeback
is accepted, or after its return has been written.

Writebacks
----------

A writeback is mapped by the mode in force at its acceptance and written into
the EU's register. It clears the register's pending bit one edge after its
acceptance. ``wb_ready`` falls when the four-entry write buffer is full and
rises when an entry drains.

Sends and returns
-----------------

A send takes a tag from its EU's pool: ``{n, i}`` with ``i`` below
``EU_TAGS``. The tag leaves on ``operand_tag`` with the operands and stays
outstanding until a return with that tag is accepted. While all of an EU's tags
are outstanding its loads wait, with the later requests of their threads.

A return is taken at the port, one a cycle. If its tag is outstanding, the
return is staged, written into the send's destination register and clears its
pending bit. If not, it is accepted, dropped and ``ERROR[0]`` is set.
``ret_ready`` falls only when the 64-entry staging FIFO, counting the returns
on their way into it, is full, or while the core is in reset.

Mode changes
------------

A MODE write that changes the bit of EU n lowers all four bits of
``eu<n>_issue_ready`` and waits until EU n is idle: every request it has
accepted has given its operands and every register made pending has been
written back or returned. The mode then changes, the ready bits rise again and
the write is answered with ``OKAY``. Requests accepted before that idle
interval use the old mode, and requests accepted after it the new one. No
request is accepted during it. Writebacks and returns are accepted throughout,
and other EUs go on issuing. A write that changes several bits waits until all
those EUs are idle and changes them together.

AXI4-Lite transactions
----------------------

The slave holds one write address, one write datum and one read address.
``awready`` and ``wready`` are high while nothing of that channel is held, and
each held item stays until the write response is accepted. The write is
performed when both halves are held. A write that changes no mode bit is
answered within 4 ``axi_clk`` cycles after both its halves are accepted,
unless it waits for a change withdrawn by an AXI reset or for a core reset to
end. ``arready`` is high while no read is held, and the read stays held until
its data is accepted. A read and a write are handled independently, so a read
is answered while a write waits for a mode change.

Resets
------

Both resets are asynchronous inputs. Each is synchronized by two flops on
every clock that it reaches, on assertion as well as on release, so that every
ready and valid output changes only just after an edge of its own clock and
the two sides of a port always see the same value at an edge. A reset takes
effect at the second or third edge of the domain's clock after its port falls,
and the ready outputs of that domain fall just after that edge. Edges are
counted from the fall, so edge 1 is the first rising edge after it. A ready
output can still be sampled high at edges 1 and 2, can be either at edge 3 and
is low from edge 4. A transfer accepted at one of those edges counts as
accepted before the reset.

``rst_n`` must be held low for at least 4 ``clk`` cycles, and
``s_axi_aresetn`` for at least 4 ``axi_clk`` cycles (8 ``clk`` cycles).

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Port
     - After ``rst_n`` falls
     - After ``s_axi_aresetn`` falls
   * - ``eu<n>_issue_ready``, ``eu<n>_wb_ready``, ``ret_ready``
     - Low from ``clk`` edge 4
     - Unaffected
   * - ``eu<n>_operand_valid``
     - Low from ``clk`` edge 6
     - Unaffected
   * - ``axi_phase``
     - Unaffected
     - Unaffected
   * - ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``
     - Low from ``axi_clk`` edge 4
     - Low from ``axi_clk`` edge 4
   * - ``s_axi_bvalid``, ``s_axi_rvalid``
     - Unaffected. A response already given stays valid until it is taken.
     - Low from ``axi_clk`` edge 4. The response is lost.
   * - Other outputs
     - Not defined while their valid is low
     - Not defined while their valid is low

All four ``issue_ready`` bits, ``wb_ready`` and ``ret_ready`` rise within 8
``clk`` cycles after ``rst_n`` rises. The AXI ready outputs rise within 8
``axi_clk`` cycles after the last reset that closed them has ended. A transfer
offered in the first cycle in which a ready is high after a reset is accepted
and handled like any other.

Clock at power-on
  ``axi_phase`` is held at 0, and ``axi_clk`` is stopped, only while both
  resets are asserted. After power-on, ``axi_clk`` first rises at the fourth or
  fifth ``clk`` edge after the first of the two ports rises, and the AXI
  master takes its phase from ``axi_phase`` then. The AXI slave gets no clock
  while it is stopped, so its outputs are defined only from just after the
  second ``axi_clk`` edge. The slave is held in reset at the third and fourth
  edges at least, and its readies rise within 16 ``clk`` cycles after both
  resets have ended. The master must keep its valids low at the first two
  ``axi_clk`` edges and ignore ``bvalid`` and ``rvalid`` there. If both resets
  are asserted together again later, the clock stops and restarts in the same
  way, and the master takes the phase again.

A core reset alone
  Pending bits, tags, staged returns and credits are cleared, MODE is 0 and
  ERROR is 0. Register contents are kept. Only a writeback or return that is
  not yet in its bank when the reset takes effect may be lost. Every accepted
  write of EU n is in its bank once the EU's ports have been quiet for 16
  cycles and STATUS bit n reads 1. Operands of
  requests in flight are lost, waiting requests of every thread included, and
  ``operand_valid`` sampled high up to ``clk`` edge 5 belongs to lost requests.
  ``axi_clk`` keeps running and ``axi_phase`` keeps its phase, so the AXI
  master does not realign. The AXI slave keeps its state and its responses. A
  write or read that it holds is carried out on ``clk`` when the reset has
  ended. A MODE or ERROR write with ``wstrb[0]`` set whose ``bvalid`` is first
  sampled high at or before ``clk`` edge 10 was performed before the reset, and
  the reset has cleared its effect. A write answered later was performed after
  the reset, against MODE = 0, and is answered ``OKAY``, so MODE then holds the
  written value. In the same way a read answered at or before edge 8 returns a
  value from before the reset, and a later one a value from after it.

An AXI reset alone
  Nothing on ``clk`` changes, MODE, STATUS and ERROR included, and ``axi_clk``
  keeps running. The slave drops its held addresses, data and responses. A
  write that had not been answered may or may not take effect, and a read has
  no effect. A mode change that the ``clk`` side has begun is completed, and
  its response is never given. A MODE or ERROR write with ``wstrb[0]`` set
  accepted after the reset waits until that change has finished and is only
  then performed, so the last MODE write that was answered decides MODE. For example, with
  MODE[0] at 0 and a long send outstanding on EU0, a write of MODE[0] = 1
  waits for EU0. If ``s_axi_aresetn`` alone is pulsed and a write of MODE[0] =
  0 follows, that write waits until the send has returned and the abandoned
  change has set MODE[0] to 1, then changes it back to 0 and is answered
  ``OKAY``.


Ordering and conflicts
======================

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - A read of a register with writebacks in the write buffer
     - The read returns the data of the last writeback to that register
       accepted at or before the edge that ends its grant cycle, or the value
       left by earlier writes if there is none. No later writeback is seen.
       For a request granted at once, that edge is the first after its
       acceptance.
   * - Both sources in one bank, with different registers
     - Both operands leave 5 cycles after acceptance as usual. The next request
       waits one cycle if one of its sources lies in that bank or both lie in
       that bank's channel (banks 0 to 3 or 4 to 7).
   * - The same register in both sources
     - It is read once, and ``operand_a`` and ``operand_b`` carry the same
       value.
   * - A source or the destination pending (read-after-write,
       write-after-write)
     - The request waits, and so do the later requests of its thread.
       Requests of other threads can be granted meanwhile. It is granted no
       earlier than the second edge after the writeback is accepted, or some
       cycles after the return is accepted (at least six).
   * - A dependent request in the cycle after its producer
     - It sees the producer's grant and waits. Registers of different threads
       are disjoint, so the producer is always of the same thread.
   * - Requests of several threads that may all go
     - The one accepted first is granted, and the others wait at least one
       cycle. A request keeps the age of its acceptance while it waits.
   * - A request that waits and a later request of another thread
     - The later request is granted first if the older one may not go, and
       its operands leave first.
   * - A request offered for a thread whose ready bit is low
     - It is not accepted. A request of another thread can be accepted in the
       same cycle if its ready bit is high.
   * - Threads 2 and 3 in large-register mode
     - A request of thread 2 or 3 is a request of thread 0 or 1. It is accepted
       when ``issue_ready`` bit 2 or 3, a copy of bit 0 or 1, is high, gives
       exactly one set of operands, and ``operand_thread`` is 0 or 1.
   * - A bank write and a read of the same bank
     - Never in one cycle. A write-buffer entry or a return waits while the
       oldest request that may go reads its bank, up to the drain limit of
       the design specification, section Drain cycles.
   * - A request that reads its own destination
     - It reads the value from before its own write.
   * - Two writebacks to one register
     - They are written in the order of acceptance. A read sees the last one
       accepted at or before the edge that ends its grant cycle.
   * - A writeback and a return to one register
     - A send's destination is pending from its grant until its return is
       written, so every allowed writeback to it is accepted before the grant.
       The return is written after it and its data stays.
   * - A writeback to a register that is not pending
     - It is written like any other, with no error, and the pending bit is
       unchanged, provided the writeback rule of the EU below is kept.
   * - A writeback to a register that is pending for a send
     - Not allowed. The bit would clear and reads could pass before the return.
   * - A writeback while the EU is held for a mode change
     - One that clears a pending bit uses the old mode. One to a register that
       is not pending, accepted between the MODE write's acceptance and its
       response, is written under the old or the new mapping, which one is not
       specified.
   * - A send with ``dst_en`` low (a store)
     - Handled as a request that is not a send. It takes no tag, nothing is
       marked pending, ``operand_tag`` is zero and the fabric must send no
       return for it.
   * - A source with its enable low
     - The operand is zero. The source is not checked and reads no bank.
   * - ``dst_en`` low on a request that is not a send
     - Nothing is marked pending, and no writeback is expected.
   * - Unused thread or register bits
     - Ignored: ``thread[1]`` in large-register mode, bit 7 of the register
       numbers in normal mode, and every field of a disabled register.
   * - Two sends of one EU
     - Each gets a tag of the EU's pool that no outstanding send holds. Which
       free tag is given is not specified.
   * - A send while all of its EU's tags are outstanding
     - It waits, with the later requests of its thread, until a return of that
       EU has freed a tag. Requests of other threads can be granted meanwhile.
   * - Returns of several EUs
     - Each return is written to its own EU. Returns of one EU can be written
       out of order, and a return whose EU has no credit holds the returns of
       other EUs behind it in the staging FIFO. ``ret_ready`` stays high until
       the FIFO is full.
   * - A return with a tag that is not outstanding
     - Accepted, dropped, and ``ERROR[0]`` is set. This covers a tag never
       given out, a tag already returned, and a local index at or above
       ``EU_TAGS``.
   * - A return before its send's operands have left
     - Not allowed. The tag may not yet be outstanding, and the return is then
       dropped as unknown and the send's register stays pending.
   * - A return for a send issued before a core reset
     - Not allowed, because the fabric shares the core reset. Such a return
       would be dropped as unknown, or written to the register of a new send
       that holds the same tag.
   * - A MODE write while the EU is busy
     - The EU stops issuing and the write waits until the EU is idle. Reads
       are answered meanwhile.
   * - A MODE or ERROR write with ``wstrb[0]`` low, or a write that gets
       ``SLVERR``
     - Answered by the slave at once, with no effect, even while a change
       withdrawn by an AXI reset is still finishing.
   * - A MODE write of the current value
     - Answered with ``OKAY`` without holding any EU. It is answered at once
       unless a change withdrawn by an AXI reset is still finishing, in which
       case it waits for that change and is then compared. An ERROR write with
       ``wstrb[0]`` set waits for such a change too.
   * - An AXI read and write at the same time
     - Independent, and either can finish first. A read of a register that the
       write changes returns the old or the new value.
   * - AW before W, or W before AW
     - Either order is accepted. The write is performed when both are held.
   * - A second write or read while one is outstanding
     - Not accepted until the response of the first has been taken.
   * - An ERROR clear and a new event in the same cycle
     - The event wins and ``ERROR[0]`` stays set. An unknown-tag return
       accepted at least 8 cycles before the clearing write has both AW and W
       accepted is cleared by it, and one accepted after ``bvalid`` rises stays
       recorded. For one in between either outcome is correct.


Rules for the surrounding logic
===============================

The EU:

* Holds a writeback stable while ``wb_valid`` is high and ``wb_ready`` is
  low. A request need not be held. The partition takes it only at an edge at
  which the ready bit of its thread is high, so the EU may offer a request of
  another thread, or none, in the next cycle.
* Matches operands to its requests by ``operand_thread``, in the order of
  acceptance within each thread.
* Sends one writeback for each accepted request with ``dst_en`` high that is
  not a send, after that request's operands have left.
* Sends no writeback to a register from the acceptance of a request that
  writes it until that request's own writeback, and never to the destination
  of an outstanding send.
* Shares ``rst_n``, and ignores operands from the assertion of a core reset.

The load/store fabric:

* Offers one return a cycle and holds it while ``ret_ready`` is low.
* Returns each tag given on ``operand_tag`` exactly once, and never before the
  edge after the one at which the send's operands were taken.
* Shares ``rst_n``, and drops the sends outstanding at a core reset.

The AXI4-Lite master:

* Runs a 500 MHz clock from the same source as ``clk`` that rises at the
  ``clk`` edges at which it samples ``axi_phase`` high. It takes that phase
  when ``axi_clk`` starts after both resets, and keeps it through a reset of
  one domain alone.
* Shares ``s_axi_aresetn``, and keeps its valids low at the first two
  ``axi_clk`` edges after the clock starts.


Verification figures
====================

The testbench prints two figures.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Line
     - Bound
     - Definition
   * - ``FIGURE reads_per_eu_cycle``
     - at least 1.6
     - Enabled sources delivered with ``operand_valid`` over all four EUs,
       divided by 4 and by the cycles of the window. The window starts 500
       cycles after the first request of the sustained workload and lasts at
       least 4,000 cycles.
   * - ``FIGURE read_latency_cycles``
     - at most 5
     - The largest latency, in edges from acceptance to ``operand_valid``,
       over requests accepted when their EU is otherwise empty (see
       Requests and operands)
