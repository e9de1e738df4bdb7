==========================
Bergamot-GRF design review
==========================

The architecture plan was reviewed against the project requirements before
design work began. The review worked concrete cases through the plan (area and
pin counts against the floorplan, timing budgets across the levels and
corners, the clock and power plans, and the design's own hazards) and kept only
faults that it could show with a failing case. Rows 1 to 16 are its findings.
Rows 17 to 23 were found later, while the specification was written, by
working further cases through it in the same way. Rows 24 to 28 came from a
second reading of the plan against the requirements, with nothing run; each
was then tested on the design as it stood. Row 29 came from a failing
gate-level run. Rows 30 to 35 are the review of the revision that gave each
thread its own issue queue, made by working cases through the requirements,
the revised plan and the specification as built, with nothing run; each was
then tested on the revised RTL. Row 36 came from the sign-off report of the
routed partition. No requirement was eased.

Each row gives the failing case, its severity, the fix now in the
specification or the reason for none, and the bench run, model or check that
covers it. Bench runs are runs of ``bergamot_grf_tb``. The message model and
the pipeline model are the Murphi models run by ``make model``. The status
column gives the state of the cover at the commit that last changed this table.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 28 20 8

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Cover
     - Status
   * - 1
     - Returns for one EU at one a cycle. The top's FIFO read, the spine
       register, the partition's edge, the bank write and the credit register
       make a five-cycle loop, so two credits give 0.4 returns a cycle, and the
       in-order FIFO head then blocks the other EUs. A cycle count gave 0.76
       returns a cycle over all EUs, below the one a cycle that the return port
       must take.
     - Serious
     - Six-entry return buffer and six credits per EU.
     - ``return_burst`` run: every return to one EU at one a cycle, with
       ``ret_ready`` high throughout
     - passing
   * - 2
     - Two returns wait for banks 1 and 2, a read frees both in the same cycle,
       both are written and one credit comes back. After two such cycles the
       EU has no credit and the FIFO stops for all EUs.
     - Serious
     - At most one return write per EU per cycle, and one ``ret_credit``
       pulse per write.
     - Every run: all credits home when idle (STATUS[3:0] reads all ones at
       the end)
     - passing
   * - 3
     - A read of r5 matches a write-buffer entry in cycle 2, the entry drains
       in cycle 3, a writeback of r7 takes its slot, and cycle 4 forwards r7's
       data as r5.
     - Serious
     - The matched data is registered at the end of cycle 2.
     - ``bypass`` run, pipeline model
     - bench run passing; the pipeline model does not reach this case
   * - 4
     - Request N reads r1 and r9 (both bank 1), request N+1 reads two banks of
       channel A in the next cycle, and the channel's first level must make
       three selections in one cycle.
     - Serious
     - The next request is held for a cycle when both its sources lie in the
       channel of the late read.
     - ``banks`` run with that bank pattern
     - passing
   * - 5
     - Two sends from one EU in consecutive cycles with one tag allocated
       ahead. The tag comes back after four cycles, so a run of sends issues
       one every four cycles and the throughput estimate falls to about 1.63.
     - Serious (throughput)
     - A queue of four tags in each partition, refilled by the top one a
       cycle.
     - ``workload`` run with back-to-back sends, ``sends`` run
     - passing
   * - 6
     - The top raises the hold while an EU that has been idle for some time
       still issues in the next two cycles. The old idle lets the top switch,
       a thread 2 destination is remapped in large mode, the writeback hits
       another register and the pending bit stays set for good.
     - Serious
     - ``hold_idle`` is an acknowledge. It is raised only after
       ``issue_ready`` has been low for a cycle and every unit is empty, and
       the top switches only on it.
     - ``mode`` run: MODE written while the EU keeps issuing. Message model.
     - passing
   * - 7
     - ``rst_n`` falls mid-cycle with ``eu0_issue_valid`` high. The registered
       ``issue_ready`` stays high to the next edge, the EU counts the request
       as accepted and the same edge clears the queue. The writeback and return
       ports do the same, and the AXI ports for up to 2 ns.
     - Serious
     - Ready outputs are gated by the synchronized reset of their domain, so
       the logic behind a port is never in reset while its ready is high.
       Both edges of each reset are synchronized (row 25), so the gate
       changes only just after an edge of its own clock.
     - ``core_reset`` and ``axi_reset`` runs with valid held high across the
       reset, four-state reset simulation
     - passing
   * - 8
     - Every grant reads bank 0 and the write buffer always holds bank-0
       entries. The forced no-grant cycle still gives bank 0 to the write
       buffer, so a bank-0 return waits for ever, its EU runs out of credits
       and the FIFO head blocks all EUs.
     - Serious
     - After a drain cycle a waiting return takes its bank first, after any
       older write-buffer entry of the same register.
     - ``drain`` run with that pattern, pipeline model (progress)
     - passing
   * - 9
     - A send holds tag 0 when ``rst_n`` pulses. After the reset tag 0 goes to
       a new send to r40, and the stale return writes r40.
     - Serious
     - No design fix, since a reused tag cannot be told apart. The interface
       requires the load/store fabric to share the core reset, and a return
       whose tag is not outstanding is dropped and flagged.
     - ``core_reset`` run drops its outstanding sends. The unknown-tag case
       of the ``axi`` run checks ``ERROR[0]``.
     - passing
   * - 10
     - An unknown-tag return accepted at a ``clk`` edge at which ``axi_clk``
       does not rise is never recorded, and a clear held for one AXI cycle can
       wipe an event.
     - Minor
     - MODE, STATUS and ERROR live on ``clk``. A clear lasts one ``clk`` cycle
       and a new event wins over it.
     - ``axi`` run with unknown tags on both phases of ``axi_clk``
     - passing
   * - 11
     - 2.3 W/mm2 fed by one source point per bump at a 50 um pitch scales the
       2.7% seen on this kit at 1.6 W/mm2 to about 3.8%.
     - Serious
     - Each bump is modelled as the source points on the M9 straps under its
       16 um pad (about 1.8% expected). The 3% is split into 0.8% inside a
       partition and 2.2% at the top.
     - ``signoff`` ir at both levels
     - not yet run
   * - 12
     - 207 + 30 + 207 um filled the die width, so the 1,638 ports on each side
       edge had no buffer rows and no pin layer outside the partitions'
       blockages.
     - Serious
     - Port-buffer strips of 4 um on the west and east edges, and a die of
       about 434 x 350 um.
     - Floorplan check script (pin sides, strips), ``signoff`` electrical at
       the top
     - floorplan checks passing at both levels (runs p3 and t9); electrical not yet run
   * - 13
     - With random registers over all 512 and an 8-cycle writeback latency a
       cycle model gave 1.60 reads a cycle, and 1.38 to 1.49 if the write
       buffer writes only its oldest entry.
     - Serious
     - The write buffer writes the oldest entry whose bank is free. The
       specification defines the sustained workload and the reference model
       gives its figure. See also row 22.
     - ``workload`` run, ``FIGURE reads_per_eu_cycle`` against 1.6
     - failing: 1.215 reads per EU per cycle (row 26)
   * - 14
     - A 30 um spine separates EU0 from EU3 and EU1 from EU2, beyond the 12 um
       channel limit.
     - Serious
     - The spine is a 12 um channel. The send-return unit and the AXI4-Lite
       slave sit in the 207 x 30 um strip under EU1.
     - Floorplan check script (channel widths)
     - passing: spine 12.00 um, column gaps 11.89 and 11.50 um (top floorplan check, run t9)
   * - 15
     - The kit update bans SLVT scan flops, and swapping them to LVT costs
       about 20 ps on a flop-to-flop path.
     - Minor
     - Flops are LVT from the first synthesis, and SLVT is used only in
       combinational logic.
     - Cell-flavour script (SLVT share) at every level, ECO run
     - not yet written; placed SLVT share 7.9% in the partition (run p3)
   * - 16
     - ``SEND_TAGS`` moves the top by about 1,000 cells, while a partition
       error counts four times and hold buffers on the 2,112 macro inputs add
       thousands.
     - Minor
     - Cells are counted at the first synthesis with hold buffers in mind. A
       design still off the estimate gets a corrected planned size, never
       padding or cuts.
     - First synthesis run record in ``runs/``
     - written
   * - 17
     - A send with ``dst_en`` low to r9 holds a tag and marks nothing. A pipe
       request then writes r9 and sets its pending bit. The send's return comes
       back with only its index, so the partition clears r9's bit, and a
       reader of r9 is granted before the pipe writeback and reads the return's
       data. The same send also leaves no pending bit behind, so a mode change
       can finish while its return is on its way.
     - Serious
     - A send with ``dst_en`` low (a store) takes no tag and gets no return,
       so it touches no register (row 24 gives the case that settled this).
     - ``sends`` run (stores with a writer and a reader of the register named
       by their ``dst`` field), message model
     - passing
   * - 18
     - The credit loop counted register by register. With an edge register
       ahead of the return buffer, and the top-side register of
       ``ret_credit`` ahead of the credit counter, the loop is seven cycles.
       Six credits then carry six returns in seven cycles for one EU, no cycle
       is left for a bank wait, and at one return a cycle the FIFO fills.
     - Serious
     - The loop is fixed at five cycles. The macros' output registers feed the
       spine register, the return buffer is loaded at the partition's edge,
       and the credit counter is the top-side register of ``ret_credit``. A
       register added on this path needs a seventh credit and return-buffer
       entry.
     - ``return_burst`` run, pipeline model
     - passing
   * - 19
     - In a partition, ``rst_n`` to ``issue_ready`` crosses the block, and the
       spine budget (400 ps in) plus the issue budget (600 ps out) leave
       -30 ps before any gate. At the top, the core reset synchronizer
       reaches ``s_axi_awready``, whose 900 ps output budget leaves 70 ps from
       a ``clk`` edge to the next ``axi_clk`` edge.
     - Serious
     - The gates stay single-cycle paths with no exception. The partition's
       readies are plain registers, and the top gates its EU ready ports
       with the synchronized core reset beside the port buffers. The AXI
       ports are gated by a copy of the core reset synchronized on
       ``axi_clk``, so that path has 1100 ps. Each reset port reaches only
       the first stages of its synchronizers, a path bounded by a maximum
       delay.
     - ``signoff`` timing at both levels, ``signoff run --early``
     - early checks passing at both levels; the whole sign-off runs (p10,
       t18) pass the constraint checks and miss slack elsewhere (listed)
   * - 20
     - A writeback to r5, which is not pending, is accepted at edge k. A
       request with destination r5, accepted at edge k-1, is granted at edge
       k, and the writeback clears the new pending bit at edge k+1. A reader
       of r5 then passes the check before that request's own writeback.
     - Minor
     - The EU sends no writeback to a register from the acceptance of a
       request that writes it until that request's own writeback. A set and a
       clear of one bit at the same edge leave it set, which covers a
       writeback accepted at the same edge as the request.
     - ``dependent`` run, pipeline model
     - passing
   * - 21
     - The AXI master aligns its clock to ``axi_phase`` once. A core reset
       holds ``axi_phase`` at 0 and the divider restarts at the release, so
       ``axi_clk`` can resume on the other parity of ``clk`` edges, and the
       master then samples the AXI outputs 1 ns off their budget.
     - Serious
     - The divider stops only while both resets are asserted, so a reset of
       one domain alone leaves ``axi_clk`` and its phase as they were. After
       a stop the master takes its phase from ``axi_phase`` again.
     - ``core_reset`` run (``axi_phase`` checked through the reset, an AXI
       access in the first AXI cycle after it), ``axi`` run
     - passing
   * - 22
     - The sustained workload as defined: four threads in turn, 128 registers
       a thread, three registers checked per request, a destination pending
       13 cycles after a pipe grant and about 35 after a send. Each thread
       then holds about four pending registers, about one request in
       seventeen stalls for about ten cycles, and the in-order issue queue
       holds every thread behind it. The count gives about 1.25 reads per EU
       per cycle against the goal of 1.6, and the reference model's
       throughput run gives 1.246 and 1.260 for seeds 1 and 2. The plan's
       estimate of 1.7 left out the stalls that one thread passes to the
       others.
     - Serious
     - Each thread has its own issue queue and ready bit, and the check
       stage grants the oldest request of any thread that may go, so a
       stalled thread no longer holds the others (reviewed again in rows 30
       to 35).
     - ``workload`` run, ``FIGURE reads_per_eu_cycle`` against 1.6
     - passing: 1.892 at sign-off at both levels, 1.890 in ``make bench``
       (``7c46b6f``)
   * - 23
     - 50 ps of hold at each of the 2,112 macro inputs takes one to five delay
       cells an input, 2,100 to 10,600 cells and 120 to 620 um2 per partition,
       which the 52% outline leaves out. The placed utilization then rises to
       about 54%.
     - Minor
     - The 52% is held on the placed, synthesized netlist before hold repair.
       Hold buffers are counted at the first synthesis and its run record
       gives the utilization after them.
     - Floorplan check script (utilization), first synthesis run record
     - passing: the outline grew to 219 x 160 um, 52.6% in run p4
   * - 24
     - A store is a send with ``dst_en`` low. It takes a tag, and only a
       return frees the tag. If the fabric returns nothing for stores, 16
       stores use up an EU's pool and the next send waits for ever. If it
       returns an acknowledgement, its 256 bits overwrite the register named
       by the unused ``dst`` field.
     - Serious
     - A store takes no tag, marks nothing pending and leaves with
       ``operand_tag`` at zero, and the interface requires the fabric to send
       no return for it.
     - ``sends`` run (more stores than tags with no return, a reader of the
       store's ``dst`` register), message model (a store holds no tag and
       changes no register), pipeline model
     - passing
   * - 25
     - ``rst_n`` alone falls 300 ps before an ``axi_clk`` edge while
       ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_wvalid`` and
       ``s_axi_wready`` are high. The asynchronous gate drops the readies
       inside the cycle, the master still sees them high after 900 ps of
       wire and counts the write, and the slave records nothing. An
       ``s_axi_aresetn`` falling near an edge can also clear only some of
       the slave's flops.
     - Serious
     - Both resets are synchronized on assertion as well as release by two
       plain flops, and every ready is a register gated by a flop-driven
       reset of its own domain. The interface gives the minimum reset pulses
       and the edges at which a reset takes effect.
     - ``core_reset`` and ``axi_reset`` runs (every ready and AXI valid
       changes only just after an edge of its clock, with resets falling in
       mid-cycle), four-state reset simulation
     - passing
   * - 26
     - The plan's workload with a 4-cycle pipe and a 20-cycle fabric: about
       0.16 cycles of scoreboard stall a request from pipe results and 0.31
       from sends, plus 0.05 from banks, give about 1.4 reads per EU per
       cycle. The 1.6 goal allows 0.25 cycles of stall a request, and one
       blocked thread stops the other three.
     - Serious
     - As row 22. Operands now carry ``operand_thread``, and those of one
       thread leave in acceptance order, so the EU can match them to its
       per-thread instruction order.
     - ``workload`` run, ``FIGURE reads_per_eu_cycle`` against 1.6
     - passing: 1.892 reads per EU per cycle (``7c46b6f``)
   * - 27
     - MODE[0] is 0 and EU0 has a send outstanding. A write of MODE[0]=1
       raises the hold, ``s_axi_aresetn`` alone is pulsed, and a write of
       MODE[0]=0 matches the current value and is answered at once. The
       return then lets the old change finish, and EU0 runs in large mode
       although the last answered write asked for normal mode.
     - Serious
     - A change whose request is withdrawn by an AXI reset still completes,
       with its response discarded. A later MODE write is compared only once
       no change is under way, so the last answered write decides MODE.
     - ``axi_reset`` run with that sequence
     - passing
   * - 28
     - A read has finished with ``s_axi_rvalid`` high and ``s_axi_rready``
       low when ``rst_n`` alone is asserted. The plan gated the AXI valids
       with both resets, so ``s_axi_rvalid`` fell without a transfer (and
       ``s_axi_bvalid`` likewise), which only ARESETn may cause. A MODE
       write under way at that reset had no defined response or MODE value.
     - Serious
     - Only the AXI readies are gated by the core reset, and ``axi_clk``
       runs through a core reset alone, so an issued response stays valid
       until taken. MODE is 0 after a core reset. A MODE write under way at
       the reset is carried out after it against MODE = 0 and answered OKAY.
     - ``core_reset`` run (responses held across the reset, MODE write
       interrupted by it)
     - passing
   * - 29
     - Both resets are asserted at power-on, so the divider is stopped and the
       AXI slave powers up with ``write_request`` high and a MODE write of
       all ones in its registers. The MODE registers leave reset before the
       slave's reset reaches it, take that request, hold every EU and switch
       all four to large mode, a write that no master made.
     - Serious
     - The divider counts to the third ``axi_clk`` edge after it starts, where
       the slave's reset first reaches its registers, and the MODE registers
       take no request from the slave before it.
     - sign-off ``gatesim`` from all ones at both levels; the RTL bench from
       all ones (``+verilator+rand+reset+1``)
     - passing on the RTL from all ones (all twelve runs, ``66fa2f5``)
   * - 30
     - EU0 is in large mode and offers thread 3, which is thread 1 with the
       ignored bit set. With ready bit 3 held low the request never
       transfers and the EU stops. If the request is queued under thread 1
       while the EU still sees ready bit 3 low, it is queued twice, and its
       second copy sets a pending bit that no writeback clears, so
       ``hold_idle`` never rises.
     - Serious
     - In large mode a request enters the queue of ``thread[0]``, ready bit
       t+2 is a copy of ready bit t, and ``operand_thread`` is
       ``{0, thread[0]}``.
     - ``mode`` run: large mode offering all four thread values, exactly one
       operand per request with ``operand_thread`` checked, then a MODE write
       that completes, so the EU went idle
     - passing (``eb3cd5a``)
   * - 31
     - The arbiter keeps free only the oldest head's banks 1 and 2 and gives
       bank 3 to a write-buffer entry. The oldest head then fails its pending
       check, a younger head that reads bank 3 is granted, and in the next
       cycle the read and the write both drive single-port bank 3.
     - Serious
     - A candidate other than the reserved one is granted only if its source
       banks miss the banks chosen for the next cycle's writes and returns.
       The reserved candidate is decided from registers (the held mark), and
       the reference model follows the same rule.
     - Bench assertion that no bank is read and written in one cycle
       (``make bench`` only, since it reads the macro pins; sign-off's bench
       cannot), a ``banks`` run with the pattern, pipeline model (fault 5
       gives this case)
     - passing: ``make bench`` and the pipeline model (``eb3cd5a``); the
       assertion has never been seen to fire on a faulty design
   * - 32
     - ``issue_src0`` into the queue head had 5 ps to spare at placement with
       one head. Four heads load each index bit four times, and one more
       buffer stage (15 to 20 ps at SS) makes the input path fail, while the
       arbiter path already misses by 42 ps.
     - Serious
     - Every request enters one arrival register, a candidate in the next
       cycle, so each issue input drives one register. The check cycle keeps
       predecoded bank and select fields in every slot.
     - Placed timing at SS of the issue inputs and the check cycle (run p11)
     - passing at placement: setup -0.3 ps overall, the issue inputs and the
       check cycle met (run p11, ``67c3a7f``); routed figures in the run
       record
   * - 33
     - T1's request waits from cycle 10 to 30 while T0's later request is
       granted in cycle 12. A workload whose pipe returns writebacks in
       acceptance order keeps T0's destination pending 18 cycles longer, and
       the model and the bench can choose different orders.
     - Minor
     - The sustained workload's pipe returns writebacks in the order of
       their operands.
     - Workload definition, ``make throughput-model``, ``workload`` run
     - passing: model 1.896 and 1.903 (seeds 1 and 2), bench 1.890 (``3caec8b``)
   * - 34
     - T0 holds A and, behind it, B (accepted at edge 5); T1's C is accepted
       at edge 6. After A's grant an age order over heads alone ranks B as
       newest and grants C first.
     - Minor
     - The age order covers every queue slot and is set at acceptance, so a
       tail that becomes a head keeps its age.
     - Bench check of every grant against the oldest candidate that may go
       (the reference model's held marks and the arbiter's choice included)
     - passing in all twelve runs (``eb3cd5a``)
   * - 35
     - Three more heads with predecoded fields, three tails and nine more
       pending lookups come to about 4,000 cells, twice the plan's first
       figure of 2,000.
     - Minor
     - The count and the outline are taken at the first synthesis of the
       change.
     - First synthesis of the revision, floorplan check (utilization)
     - 45,113 cells after synthesis against 30,952 (about 14,200 more: 1,024
       write-data flops, about 700 queue-slot flops, twelve more pending
       lookups and the candidate selects), so the partition grows to a
       233 x 172 um die and fills 52.0% of its core at placement (run p11)
   * - 36
     - Sign-off of run p17's routed partition (``func``, SS) misses setup by
       110.1 ps on the check cycle, at 1,511 endpoints. The worst path runs
       from the predecoded select register of queue head 3 through its
       scoreboard lookup (about 440 ps), the eligibility and the grant (about
       240 ps) and the read-row multiplexer into the read address of bank 5.
       Of the 1,533 endpoints within 30 ps of failing, the worst path of 835
       starts at a head's select register and that of 664 at the arrival
       register's bank bits, through the write-bank conflict and the
       reservation into the write buffer's write data (-88.8 ps). The heads'
       select registers are endpoints of the same loop (-81 to -93 ps), so
       clock skew cannot help.
     - Serious
     - Every queue slot keeps a pending flag for each enabled register,
       updated at every edge like its scoreboard bit and loaded from the
       arrival register's lookup or from the tail's flags. Only the arrival
       register looks the scoreboard up, and the heads carry no select
       lines. The arrival is the youngest candidate, so its grant selects
       last in the read rows, the registered request and the destination.
       The outcome is the same in every cycle.
     - ``make bench``, with every run's log compared with that of
       ``5e9b691``. Sign-off's design, bench, coverage and mutants.
       Placement with its setup repair (``make partition-place``) and
       placed timing (``make partition-timing``) against run p19
     - open: the RTL checks pass on ``eeab08b``, and the partition has been
       placed but not routed or signed off. ``make bench`` passes 12 of 12
       at 1.900 reads per EU per cycle, every log as on ``5e9b691``.
       Sign-off's bench passes 15 of 15 (1.898), coverage is 100% of lines
       and branches, and mutants 29 of 30 and 19 of 20 are caught. The two
       survivors, in the write arbiter, also survive on ``5e9b691``. The
       placement repair ended at +27.9 ps against +3.9 ps for p19, with 445
       endpoints under its 50 ps margin against 1,518. Synthesis gives
       38,097 cells against 45,573 (p19), and the placed partition fills
       49.8% of its core against 53.1%
   * - 37
     - EU0 in normal mode. Thread 1 issues r16 and r24 (both in bank 0) and
       thread 2 r20 and r28 (both in bank 4) in turn, every one a late read,
       and thread 0's request R reads r8 (bank 0) and r12 (bank 4) with both
       registers free. Each cycle grants a younger late read, whose bank
       fails R on condition 4 in the next cycle, so R is never granted and
       thread 0 stops. A load that waits so can also lose the last tag to a
       younger load.
     - Serious
     - When the oldest queue head that meets conditions 1 to 3 fails
       condition 4 or 5, no younger late read or load is granted in that
       cycle, so the head meets conditions 1 to 5 in the next one unless it
       is a drain cycle. The interface specification states the bound.
     - The ``banks`` run's three late-wait parts (a bank, a channel and a
       load waiting for the last tag), the grant checks against the
       reference model in every run, and faults 9 and 10 of the pipeline
       model
     - open: the late-wait parts fail on the check stage of ``3904940`` and
       pass on ``3b5e8d0``, and sign-off's function checks pass at both
       levels (``7c46b6f``). The new RTL is not yet signed off: its partition
       routes with no violation and setup margin, and its repair stage does
       not converge on the clock (runs p27 to p29)
