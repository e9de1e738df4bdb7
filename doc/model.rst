Protocol models
===============

The scoreboard, write path and send-return protocol of Bergamot-GRF are
model-checked with two Murphi models, checked by rumur. The message model
(``model/grf_messages.m``) follows the messages that pass between an EU, its
partition, the top and the load/store fabric, with every unit taken as an
agent that acts on one message at a time. The pipeline model
(``model/grf_pipeline.m``) steps one partition clock by clock through its
arrival register, thread queues, check stage, bank read stages, write buffer,
return buffer and credit loop. Both are kept at the smallest size at which
requests meet on one register, one tag and one bank, and in the pipeline
model also across two threads.

Running the models
------------------

The checker is rumur (Debian package ``rumur``), and its verifiers are
compiled with ``cc -O2 -mcx16``. ``make model`` builds and runs both models
into ``build/model/`` and fails when either finds an error or runs past 300
seconds. ``make model-faults``
builds each model again with one fault injected (the constant
``INJECT_FAULT`` set by the make fragment) and fails unless every such
variant ends with a counterexample. Neither target is part of CI. The
verifiers use two threads, deadlock detection of the stuck kind, and
unpacked states. Each log is ``build/model/NAME-VARIANT.log`` and holds the
full counterexample trace.

Message model
-------------

Size: one EU and its partition, two physical registers in one bank, two send
tags, two credits, a staging FIFO of two entries, an issue queue of two and a
write buffer of two.

The EU issues four kinds of request by register name: a read, a pipe write,
a load (a send with ``dst_en`` high) and a store (a send with ``dst_en``
low, kind ``SEND_BARE``). The partition remaps the name with its current mode
when the request enters the issue queue. The model's remap swaps the two
physical registers in large mode, which stands for a name that maps to a
different physical register in each mode. The check stage grants a read, a
write or a load when its register is not pending, and a load only when the
tag queue also holds a tag. The operand read, the pending set and the tag
hand-over happen at the grant. A store names its register only in the unused
``dst`` field. It is granted at once, takes no tag, marks nothing pending and
gets no return from the fabric.

Messages and their receivers:

.. list-table::
   :header-rows: 1

   * - message
     - from, to
     - receiver expects
   * - tag (``send_tag``)
     - top, partition
     - a free tag, lowest first, and room in the tag queue
   * - send grant (``send_grant``)
     - partition, top
     - a tag that the top gave to that partition
   * - load
     - partition, fabric
     - a tag that no other load holds
   * - return (``ret_tag``, ``ret_data``)
     - fabric, top
     - an entry in the tag table, else the return is dropped and ERROR[0]
       is set
   * - return bus (``ret_valid``, ``ret_index``)
     - top, partition
     - a credit held by the top and room in the return buffer
   * - credit (``ret_credit``)
     - partition, top
     - fewer than all credits at home
   * - hold (``issue_hold`` high)
     - top, partition
     - no hold in force
   * - mode (``mode_large``)
     - top, partition
     - ``hold_idle`` high
   * - hold drop (``issue_hold`` low)
     - top, partition
     - a hold in force
   * - ``hold_idle`` high and low
     - partition, top
     - a hold raised by the top, and a high level before a low one

A message that its receiver does not expect stops the check with an error.
The fabric may also send one return whose tag no send holds.

Checks:

.. list-table::
   :header-rows: 1

   * - property
     - how it is checked
   * - ownership of registers
     - a writeback, remapped with the mode in force when it arrives, must name
       the register that its request set pending, a return must write the
       register that its load set pending, and every pending bit has a writer
   * - ownership of tags
     - a free tag is in no queue and held by no send, and a granted tag is
       held by its send alone
   * - stores
     - the grant of a store leaves the pending bit and the data flag of every
       register as they were, and no store ever holds a tag
   * - data
     - every copy of a register carries a flag that is true while it holds
       the newest write, and a read at grant must get a true flag, as must a
       read of every register in every state
   * - order
     - the data check fails if a return overtakes an older writeback of its
       register (the FIFO and the return bus are ordered queues by
       construction, so their order is not checked)
   * - credits
     - credits at the top, entries in the return buffer and credits in
       flight add up to two in every state
   * - error bit
     - ERROR[0] is set only after a return with an unknown tag
   * - progress
     - from every reachable state a state can be reached in which no bit is
       pending, in which every credit is home, and in which no mode change
       is under way (rumur ``liveness``)

The message model keeps one issue queue for the EU. Its checks concern
registers, tags and credits, which the order of grants between threads does
not change, so the thread queues are left to the pipeline model.

Left out: a second EU sharing the FIFO, the AXI4-Lite channels (a MODE write
is a single event at the top), resets, pipe latency and bank conflicts
(taken by the pipeline model), and requests with two sources. A store reads
no register, because its source reads are those of a read. A request is
accepted in one step, so the rule that ``issue_ready`` is low for a cycle
before ``hold_idle`` rises reduces to the hold being in force, and that
cycle is left to the mode bench run. A run with two full EUs was not tried,
because one EU alone takes about 2 million states, so the head-of-line
blocking of the FIFO across EUs is left to the bench.

Pipeline model
--------------

Size: two threads and five registers, so that requests meet across threads
and the write arbiter can choose between banks. Registers r0 and r1 belong to
thread 0 and share bank 0, and r2 belongs to thread 1 and lies in bank 1.
Registers r3 (thread 0) and r4 (thread 1) also lie in bank 1 and are only
read, so their pending bits stay clear and no writeback is offered for them.
The two banks stand for banks of different channels. Each thread has a queue
of two behind the one arrival register, the write buffer and the return
buffer hold two entries each with two credits, and the tag queue holds one
tag.

Each clock the environment may present one request at the issue port, one
writeback and one return from the top. Thread 0 offers three requests: a read
of r0 and r3 that writes r0, a read of r0 and r1 with no result, which takes
the late read in bank 0 and also stands for a store, and a load to r1 that
reads r0. Thread 1 offers a read of r2 and r4 that writes r2, which takes the
late read in bank 1, and a load to r2 with no source. A request is offered
only when the ready bit of its thread is high. A store enters the queue
without its send bit, exactly like a request with no destination, so it needs
no kind of its own.

The requests are chosen so that younger requests of the other thread can
keep the oldest ready head waiting on late reads. Thread 0's write of r0
reads both banks, so it meets the late read of either thread, and its load
meets the late read in bank 0 and can lose the tag to thread 1's load. Late
reads in both banks are needed, because a late read holds every request of
its bank in the next cycle, so two late reads in one bank are never granted
in consecutive cycles.

The model follows the design cycle by cycle. The arrival register, the thread
queues and the age order are kept as in the design specification, with the
age order stored as the list of threads of the queued requests in acceptance
order, which gives the same order as the age relation over the slots. The
check stage takes the queue heads and the arrival register as candidates and
applies the pending check of both sources and the destination, the tag check,
the forced-drain stall, the late-read stall and the bank condition. The
channel condition is not modelled, because each bank stands for its own
channel, so a request with both sources in the channel of a late read also
reads its bank.

The oldest queue head that meets the pending, tag and drain conditions is the
ready head. When the ready head meets the late read of the previous grant, no
younger candidate that makes a late read or is a load is granted in that
cycle. The arrival register is never the ready head, since it is younger than
every queue head.

The write arbiter runs beside the check stage and follows the registered rule
of the design specification. It keeps free the banks of the next cycle's late
read and the source banks of the reserved candidate, which is the oldest
candidate that meets the tag and drain conditions and is not marked as held.
Each thread has one held bit for its queue head. The bit is set at an edge
when the thread's candidate failed its pending check in the cycle that the
edge ends, was not granted, and neither the writeback clear nor the return
write at that edge cleared one of its enabled registers. An arrival that
failed so sets the bit for the head that it becomes, and the bit is cleared
in every other case. The reserved candidate is granted when it also meets the
pending and late-read conditions, and the model then does not test the bank
condition, so the bank check below judges the claim that its banks are free.
Otherwise the oldest candidate that meets every condition is granted.

The arbiter chooses one write-buffer entry and one return for the next cycle,
the return first in the cycle after a forced stall. Its choice is held in
registers and written in the next cycle, and the entry leaves at the edge that
ends its write cycle. A writeback clears its pending bit one cycle after
acceptance, and a return clears its pending bit when it is written and sends a
credit pulse, counted by the top one cycle later.

Writebacks come in two kinds. An owed writeback answers a granted pipe
write and may arrive in any cycle after the request's operands leave. A
stray writeback goes to a register that is not pending, in any cycle, which
the interface allows. Stray writebacks keep the write buffer busy, so they
produce the starved-return pattern of the design review. A stray writeback is
not offered while a granted read of its register is still in cycle 2 or 3,
because the order against that read is free.

Checks:

.. list-table::
   :header-rows: 1

   * - property
     - how it is checked
   * - read data
     - the early read, the late read and each bypass must deliver the copy
       whose newest-write flag is true, at the cycle in which the hardware
       takes it
   * - lost or reordered writes
     - a read of every register, through the write buffer or the bank,
       returns its newest write in every state
   * - banks
     - no bank is read and written in the same cycle
   * - held mark
     - a head marked as held never meets its pending check, so the arbiter
       never passes over a candidate that could be granted, and the oldest
       candidate that may go is still the one granted
   * - late-read wait
     - a ready head that meets a late read meets the pending, tag and
       late-read conditions in the next cycle, unless that is a drain cycle.
       The model keeps the thread of that head for one cycle to check this
   * - order per thread
     - a request is granted only when no older request of its thread waits,
       and the arrival register never moves into a full queue. Operands leave
       a fixed four cycles after the grant, so the grant order is the order
       of the operands
   * - pending bits
     - every pending bit has exactly one writer (a request in cycles 2 to 5,
       an owed writeback, a clear in flight, or a send, return or buffered
       return), and no register has two
   * - credits and tags
     - credits at the top, the return in flight, the return buffer and the
       credit pulse add up to two, tags in the queue, in flight and held by
       sends never exceed one, and every tag held outside the queue belongs
       to a load in cycles 2 to 5 or to a load that waits for its return
   * - deadlock
     - no write-buffer entry and no return waits 8 cycles or more (bounded
       wait, since rumur checks liveness only as reachability). Rumur's
       detection of stuck states is on, but the idle step is always enabled,
       so it cannot fire here. A reachability check that every request can
       be granted did not finish (see Other runs)

The forced drain starts after 2 cycles of waiting instead of the design's 8,
which keeps the age counters small.

Left out: mode changes and the hold, so large mode and its copied ready bits,
resets, threads 2 and 3, channels of more than one bank and the channel
condition with them, requests that read one register through both sources,
operand values of disabled sources, and the latency from the top's FIFO to
the partition, which the model shortens to one cycle. Because a return
may be launched in any later cycle, every arrival time of the longer path is
still covered. The top refills the tag queue one cycle after the tag becomes
free. The pending state of each queue slot is looked up directly, and the
slots' pending flags are not modelled, since the design specification shows
them equal to that lookup. The age order decides which candidate is granted,
which the checks above do not judge, so a fault that loses a tail's age is
left to the bench, which compares the grant order with the reference model.

A request that is never granted is not caught as such, because the
environment may hold back a writeback for any number of cycles, so a bounded
wait on requests would fail on the environment alone. The pending check
above gives every pending bit a writer, and only the bounded waits of the
write and return buffers are checked. The late-read wait check bounds only
the wait that younger late reads and loads can cause. A ready head that
waits for a write or return chosen in its banks, or behind the grant of an
older request, is not bounded by the model.

Decisions taken in the models
-----------------------------

These points are not fixed by the architecture plan alone and were decided
while the models were written. The specification must state them.

.. list-table::
   :header-rows: 1

   * - topic
     - decision
   * - repeated hold
     - the top raises a new ``issue_hold`` only after it has seen
       ``hold_idle`` low from the previous hold, since otherwise the level
       left high by the previous change is taken as the new acknowledge
       (variant 1 of the message model)
   * - store
     - a send with ``dst_en`` low takes no tag, marks nothing pending and
       gets no return, so the partition treats it as a request that is not a
       send. A return written for it would overwrite the register in its
       unused ``dst`` field, which no request named, and the return bus
       carries only the index, so the partition could not refuse that write
   * - drain request
     - the forced stall is requested again in every cycle in which the
       write buffer is full or an entry still waits past the threshold, so
       a stall lost to the late read of the previous grant is repeated
   * - drain priority
     - the waiting return takes the bank in the bank cycle that follows the
       stalled check cycle, which is the first cycle with no new read
   * - tag table timing
     - the top records a send grant before the send's operands leave, so a
       return never finds its tag table entry empty, and the model orders the
       fabric's return after the grant message for this reason
   * - mode writes
     - a new MODE write is taken to start only after the hold drop of the
       previous one has reached the partition, because the write response and
       the next AXI write take longer than the two spine registers
   * - stray writebacks
     - by the pipeline timing a read returns the newest of the writebacks
       accepted at or before its grant, but the model does not check a stray
       writeback against a read that is already granted
   * - arrival as a candidate
     - the arrival register competes only when its thread's queue is empty,
       since otherwise it would pass an older request of its thread
       (variant 6 of the pipeline model)
   * - ready bits
     - ``issue_ready[t]`` is high when thread t holds at most one request in
       its queue and the arrival register together, so an arrival that is not
       granted always finds a free entry (variant 7)
   * - write arbiter
     - the arbiter takes only the tag and drain conditions and the held bits,
       all from registers, and does not wait for the pending lookups. The
       reserved candidate can therefore still fail its pending or late-read
       check after a write has been chosen in another bank, so a younger
       candidate is granted only when its sources miss the banks chosen for
       the next cycle (variant 5). A return write clears the held bit like a
       writeback clear, since otherwise a head whose register a return has
       just cleared is passed over for a cycle (variant 8)
   * - write-buffer space
     - an entry chosen for the next cycle's write counts as free in the
       registered ``wb_ready``, because it leaves at the edge where a new
       writeback would take its slot, and a full buffer with an entry being
       written forces no drain

Results
-------

``make model`` was run at commit 8d3bca4, which adds the late-read wait to
the pipeline model, and at 3b5e8d0 before it. Both runs used two threads each
on one host, on which another job kept 12 of the 15 cores busy.

.. list-table::
   :header-rows: 1

   * - commit
     - model
     - states
     - time
     - result
   * - 8d3bca4
     - message
     - 3,483,216
     - 117 s
     - no error
   * - 8d3bca4
     - pipeline
     - 1,463,800
     - 159 s
     - no error
   * - 3b5e8d0
     - message
     - 3,483,216
     - 103 s
     - no error
   * - 3b5e8d0
     - pipeline
     - 1,357,587
     - 129 s
     - no error

The message model is the same in both commits, so its two times show how much
the load on the host moves a figure. The message model spends part of its
time on the liveness properties. The changes of 8d3bca4 add 8% to the states
of the pipeline model and about 25% to its time.

Earlier runs on another host gave these figures for older versions of the
pipeline model. With the held bits it had 1,357,587 states in 133 s. It had
976,001 states and took 87 s when its arbiter judged the candidates by the
check stage's own conditions on the same state. With a single issue queue,
one thread and one bank it had 2,195,102 states and took 176 s.

Injected faults
---------------

``make model-faults`` gave a counterexample for every variant below at commit
8d3bca4, in 4 min 55 s. The traces are from the logs of that run. Two threads
search in parallel, so the trace found, and its length, can change from run
to run.

.. list-table::
   :header-rows: 1

   * - variant
     - fault
     - counterexample
     - bench run
   * - message 1
     - the top raises a new hold while ``hold_idle`` is still high from the
       previous change, and switches at once
     - a mode change completes, the top writes the mode again before
       ``hold_idle`` falls, and ``mode_large`` reaches the partition while it
       is not idle
     - mode
   * - message 2
     - one credit pulse for two return writes in one cycle
     - two sends to r0 and r1 return, both wait in the return buffer and are
       written together with one credit pulse, so the credits no longer add
       up to two
     - return_burst
   * - message 3
     - a return is written while an older writeback of its register waits in
       the write buffer
     - a write of r0 is granted and written back, and its entry waits in the
       write buffer. A send to r0 is granted and returns, the return is
       written, and the waiting entry now holds older data than the bank,
       which it will overwrite
     - sends
   * - message 4
     - a store takes a tag like a load, and the fabric returns it, so the
       return writes the register in the store's ``dst`` field
     - a store with r0 in its ``dst`` field is granted and takes tag 0
     - sends
   * - message 5
     - a store marks the register in its ``dst`` field pending, without a
       tag
     - a store with r0 in its ``dst`` field is granted and sets r0 pending
     - sends
   * - pipeline 1
     - the late second read takes the bank data although cycle 2 matched a
       write-buffer entry
     - thread 0's read of r0 and r1 is granted at the edge where a stray
       writeback of r1 is accepted, cycle 2 matches it, and the late read in
       cycle 3 returns the older bank data
     - bypass
   * - pipeline 2
     - in the drain cycle the write buffer takes the bank before the waiting
       return
     - a load to r1 returns while stray writebacks of r0, in the same bank,
       arrive in nearly every cycle, the write buffer wins every drain cycle,
       and the return waits 8 cycles
     - drain
   * - pipeline 3
     - the destination pending bit is set one cycle after the grant
     - a write to r0 is granted and a second write to r0 of the same thread
       is granted in the next cycle, so r0 has two writers
     - dependent
   * - pipeline 4
     - the issue port keeps the send bit of a store
     - a store of thread 0 is granted and takes the tag, so a tag is out
       that no load holds
     - sends
   * - pipeline 5
     - a candidate younger than the reserved one is granted without the bank
       condition
     - thread 0's load to r1 is granted, and its read of r0 and r1 reaches
       the head of its queue with r1 pending. It is not yet held in its first
       cycle of waiting, so it is reserved. Thread 1's read of r2 and r4
       arrives. The arbiter keeps bank 0 for the thread 0 head and chooses a
       write-buffer entry of r2, the thread 0 head fails its pending check,
       thread 1's request is granted, and in the next cycle bank 1 is read
       and written
     - banks, with the bench's check that no bank is read and written in one
       cycle
   * - pipeline 6
     - the arrival register competes while its thread's queue holds a
       request
     - thread 0's load to r1 takes the only tag, and thread 1's load to r2
       then waits for a tag at the head of its queue. Thread 1's read of r2
       and r4 arrives and is granted ahead of it
     - dependent, and the grant order checked against the reference model in
       every run
   * - pipeline 7
     - the ready bit counts the queue but not the arrival register
     - four of thread 0's reads of r0 and r3 into r0 arrive in consecutive
       cycles. The first is granted and the second waits on r0 at the head of
       the queue. The ready bit counts only the queue, so the fourth is
       accepted while the third is still in the arrival register, and it
       finds the queue full
     - dependent
   * - pipeline 8
     - the held bit ignores return writes and is cleared only by a writeback
       clear
     - thread 1's load to r2 is granted, and two of its reads of r2 and r4
       into r2 follow. The first waits on r2 at the head of the queue and is
       marked as held. The load's return of r2 is written, the mark stays,
       and in the next cycle a held head has no pending register (found after
       12 steps and 770,860 states)
     - workload, whose grant check compares every decided grant with the
       reference model
   * - pipeline 9
     - a younger late read is granted while the ready head meets a late read
     - thread 0's two reads of r0 and r1 arrive in consecutive cycles, and
       its read of r0 and r3 into r0 waits behind the second, which meets the
       late read of the first and is granted a cycle later. The read of r0
       and r3 is then the ready head and meets that late read in bank 0.
       Thread 1's younger read of r2 and r4 is granted, and in the next cycle
       the ready head meets its late read in bank 1 (6 steps)
     - none yet, since the bench's grant check and the reference model still
       let younger late reads and loads go in that cycle
   * - pipeline 10
     - a younger load is granted while the ready head meets a late read
     - as for variant 9, with thread 0's load to r1 behind its second read
       of r0 and r1. The load is the ready head and meets the late read in
       bank 0. Thread 1's younger load to r2 is granted and takes the only
       tag, so in the next cycle the ready head has no tag (6 steps)
     - none yet, as for variant 9

A fault that takes the bypass data from its write-buffer slot in cycle 4
instead of registering it in cycle 2 was also tried, in an earlier version
of the pipeline model that kept the write buffer as a ring of slots. It gave
no counterexample within 300 seconds, and the search did not finish. The
reason was then found by hand. With one bank the write buffer drains in
order, and ``wb_ready`` is registered, so the matched slot cannot be filled
again before cycle 4. The hazard needs the out-of-order drain of several
banks, so the variant was not kept and only the bypass bench run covers
it.

Other runs
----------

Variant 4 of the message model was also run once with the check that no
store holds a tag taken out. It then ended after 7 steps on the data check,
when the store's return wrote r0, which shows that the data check alone would
also catch that fault.

A version of the pipeline model before the late-read wait was also run once
with a rumur ``liveness`` property that every request is granted and every
pending bit clears, reachable from every state. It explored 1,357,134
states without an error in about 132 s, and at the limit of 300 s about
1,190,000 of its liveness constraints were still unproved, so the run failed
on time and the property was not kept. Requests that are never granted are
therefore still left to the bench.

Larger pipeline models were cut down to stay within 300 seconds. With
eighteen request kinds over both threads and two tags the search had not
finished after 300 s. With six kinds, one tag and a write of r1 with no
source it passed with 2,211,365 states in 220 s, and with seven kinds and no
stray writebacks with 1,521,210 states in 223 s on one thread. The committed
model drops the write of r1, whose bypass the stray writebacks of r1 still
exercise.

While the late-read wait was added, thread 0's load first read r3 instead
of r0. Variant 10 then gave no counterexample and the search ended with
1,503,564 states in 201 s. The only late read in bank 1 is thread 1's read of
r2 and r4, which sets r2 pending, so thread 1's load to r2 always failed its
pending check in the cycle in which it could have taken the tag. The load
reads r0 since then, so that thread 0's own late read can make it wait.

The single-queue pipeline model was run with the design's drain threshold
of 8, without stray writebacks, and passed with 1,775,037 states in 113
seconds under a wait bound of 14. A bound of 10 failed on a write-buffer
entry and a bound of 11 passed, so in that model an entry is written within
11 cycles of its arrival. The per-thread model was run only with a threshold
of 2.
