Protocol models
===============

The read protocol of the CPU ports is model-checked with two Murphi models. ``model/protocol.m``
holds the messages between two reading CPU ports, a CPU home and a link partner, with the link
credits and a core reset. ``model/pipeline.m`` holds the split-transaction table and the reorder
buffer of one CPU port cycle by cycle. Both are run by rumur (Debian package ``rumur``).

Running
-------

``make model`` runs both outside CI. For each model it generates the verifier into ``build/model/``,
compiles it with ``cc -O2 -mcx16`` for four threads and runs it with a limit of 300 s. A missing
rumur, an error trace, a crash or the time limit fails the target, and the log stays in
``build/model/NAME.log``.

=========  ============  ===========  ========  =============
model      states        rules fired  run time  compile time
=========  ============  ===========  ========  =============
protocol   10,270,923    55,245,960   108 s     66 s
pipeline   309,133       2,021,990    26 s      4 s
=========  ============  ===========  ========  =============

Both runs end with ``No error found``. The times are from the project machine with four threads and
vary with its load.

Message-level model
-------------------

The model is the smallest system in which reads meet. CPU0 and CPU1 read, and CPU1 is also the CPU
home. CPU0 reads from the CPU home on VC 1 and VC 2 and from the link partner on VC 2. CPU1 reads
from the partner on both VCs. Both ports can miss every window. Each step of the model is one event:
a read accepted at req_in, a grant, a home taking a request, a response flit, a credit pulse, a
reorder buffer sending a flit on rsp_out, or a reset edge.

====================================  ==============  ==========================
item                                  model           design
====================================  ==============  ==========================
STT entries per CPU port              2               16
reorder buffer                        3 flits         32 line slots of 4 flits
read response                         1 or 2 flits    1 to 16 flits
request region of a CPU input buffer  1 flit          40 flits per VC
response region of the CPU home       1 flit          48 flits
req_out egress queue                  2               4
link allotment, VC 0, 1, 2            2, 1, 1         48, 40, 40
====================================  ==============  ==========================

The model holds these rules of the design:

- A read is accepted with a free STT entry and room in the reorder buffer. Its response flits carry
  the tag and go to the buffer of the tag's port without a credit, so they never wait for req_out.
- Requests to the CPU home take a credit of its req_out queue, shared by VC 1 and VC 2. The CPU home
  takes a request when it is free and may refuse req_out for any time.
- Link credits start at zero. After its reset a receiver returns its allotment, one pulse at a time,
  and only while it sees the sender's live level. It keeps one counter of owed credits per VC.
- A read that hits no window is answered at once from its own reorder buffer with zero data and err.
- Core reset clears the crossbar, its CPU link controllers and the CPU home. The partner may run on
  for a while and enters reset before the core leaves it. The two sides leave reset in either order.
  A flit that meets a side in reset is dropped.

A response carries the read's place in its port's order, renumbered from 0 when a read completes, so
states that differ only in an offset are one state. Err can be set on the first flit of a response.

For deadlock freedom the model has a drain mode, which it may enter in any state with both sides out
of reset. In it no read is issued, no reset is asserted and every home and output takes what it can.
Every rule then moves a flit or a credit forward, so a state with reads outstanding and no rule
enabled is a deadlock, which rumur reports (``--deadlock-detection stuck``).

The model checks:

- Link credits: for every VC, counter + flits held by the receiver + owed credits = allotment,
  whenever the core is out of reset. A credit beyond the allotment and a flit sent without a credit
  are errors.
- req_out credits: counter + queue occupancy = depth.
- At rsp_out, every flit is the next one of the oldest read of that port, with its own data, the
  last flag on the last flit and the OR of all its err bits there. A miss returns zero data.
- A response for an entry that has no read outstanding, or beyond the read's length, is an error.
- No deadlock in drain mode, so every issued read completes when the outputs are eventually ready.

It leaves out:

- Posted writes, the link partner as a requester (so the link's own read misses and the credits of
  the other direction), and request packets of more than one flit on req_out.
- Flit timing. A credit freed in normal running is counted by the sender in the same step, because a
  later count only slows the sender. One pulse per VC per cycle is not modelled.
- A second CPU home. The two-socket deadlock of design review R3 needs two, so this model shows only
  that responses to a CPU never wait for its req_out.
- The CPU home answers one-flit reads only, which halves the run.
- A partner that resets without the core, window remapping and the register port.

Pipeline model
--------------

The model is one CPU port with 2 STT entries and 3 line slots of 2 flits. Reads are 1 to 3 flits,
so a read takes one or two slots and the pointers wrap. One rule is one core cycle, and its
parameters are that cycle's inputs: a read header on req_in (length and whether it will miss), a
response flit from the crossbar for one entry with its err bit, and ``rsp_out_ready``. The home of
each read may answer any time after the request leaves, one flit per cycle at the port.

The tables are the ones of the design:

============================  ==========================================================
table                         contents
============================  ==========================================================
STT entry                     busy, length, base slot, flits received, running err
slot                          flits of its read in it, fill count, zero, last, err status
pointers                      reserve slot, reserved count, drain slot and flit
macros                        one word per flit, one write and one read per cycle
macro read                    the flit read in the cycle before
rsp_out queue                 3 flits, the head is the rsp_out register
req_in                        ready register and input register
route stage                   entry and miss, one cycle after reservation
============================  ==========================================================

A cycle runs in this order. The head of the rsp_out queue leaves if ready is high. The macro read of
the previous cycle enters the queue. The drain issues a macro read of the flit at the drain pointer
if it is filled and the queue has room for it. The response flit of the cycle either goes straight
into the queue or is written to the macro. The route stage sends the request or marks the miss. The
input register reserves an entry and slots. req_in accepts a header, and the ready register is
loaded. The macro model returns the old word on a read of an address written in the same cycle.

The model checks:

- Order and data at rsp_out, as in the message-level model, with the err status on the last flit.
- A flit is never written over a flit that has not been drained, and never outside its read's slots.
- A reservation never exceeds the slots, the reserved count matches the slot table, and the drain
  pointer is always in a reserved slot while any slot is reserved.
- The rsp_out queue never overflows.
- From every state a state with no read outstanding can be reached (a rumur liveness property), and
  no state stutters, so every read completes.

It leaves out writes on req_in, the crossbar side of the port and the timing of the STT lookup,
which the model takes in the cycle the flit arrives.

Findings and decisions
----------------------

Both models pass in the form above. The decisions below were made while writing them. Each one was
checked by running the model with the rule read the other way, which gave the counterexample quoted,
and each counterexample is a testbench case.

**Bypass with a macro read in flight.** "Next due and nothing older held" read as "nothing older in
the buffer" fails. The drain pointer moves on when the macro read of a flit is issued, so in the
next cycle the following flit is next due while the older one comes out of the macro, and both need
rsp_out (read of 3 flits, rsp_out held for flit 0). The design therefore lets a flit go straight
out only at the drain pointer, with no macro read in flight and room in the rsp_out queue. At most
one flit enters the queue per cycle.

**Err status and the STT entry.** The STT entry is freed when the last flit of its read arrives, or
at once for a miss, but that flit can wait in the buffer. A drain that reads err from the entry reads
a freed or reused one. The running OR of err is therefore written into the slot table, in the slot
of the read's last flit, when that flit arrives (one bit per line slot). A flit that goes straight
out takes it directly. ``rsp_out_err`` is that bit on the last flit and 0 on the others.

**Read miss at a CPU port.** Writing the zero flits of a miss into the macros takes the write port,
which a response flit from the crossbar can need in the same cycle without any way to wait. A miss
therefore writes nothing. When the miss is known its slots are marked full and zero, with the err
bit set, and the drain drives zero data.

**req_in ready.** A ready register loaded from the state at the start of the cycle lets a second
header in before the first has reserved anything (two reads of 2 slots with 3 free). The register is
loaded from the state after the cycle. A header accepted in the cycle counts as one entry and the
largest read, 4 line slots in the design, because its length is decoded only in the next cycle. So
req_in is ready with at least 1 free entry and 4 free slots, or 2 and 8 in a cycle that accepts a
header.

**rsp_out backpressure.** The macro returns data one cycle after the read address, so a drain that
counts only the flits already held overflows rsp_out when ready falls. rsp_out is a queue of 3 flits
with the rsp_out register at its head, and the drain issues a macro read only when held plus in
flight is below 3, from registered counts. That gives one flit per cycle without ``rsp_out_ready``
reaching the macro read enable in the same cycle.

**Fill counts.** The drain decides from the fill counts at the start of the cycle. A flit written in
a cycle is drained in a later one, because the macro returns the old word on a same-address read.

**Credit start-up.** Without the live-level condition a receiver that leaves reset first returns its
allotment into a sender still in reset, and the sender holds one credit less for good. The rule of
the specification passes. A receiver keeps one owed counter per VC, loaded with the allotment, raised
by every freed flit and lowered by every pulse, because a flit can leave the buffer while the
allotment is still being returned.

**Partner reset timing.** If the partner enters reset only after the core has left its own, the core
sees the partner's old live level, returns its allotment, and the partner loses it in its reset. No
change is made to the design. The interface must require that a link partner is reset with the core
and that its live level is low before ``core_rst_n`` is released.

Seen to fail
------------

Each check was seen to fail on a copy of a model with one rule changed:

========  ============================================  ==========================================
model     change                                        result
========  ============================================  ==========================================
protocol  credits returned without the live level       link credits conserved, 4 states
protocol  partner frees its buffer without a credit     link credits conserved, 2,069 states
protocol  request granted without a link credit         link credits conserved, 236 states
protocol  err of a response not ORed in the STT         wrong err status on the last flit
protocol  response written to entry 0 whatever its tag  rsp_out flit out of order or from another
                                                        read
protocol  miss leaves its flits unfilled                deadlock in drain mode
protocol  partner enters reset after the core leaves    link credits conserved
pipeline  bypass with a macro read in flight            rsp_out queue overflow
pipeline  err read from the freed STT entry             read of an undefined value
pipeline  miss writes zero flits into the macros        two writes to the macro in one cycle
pipeline  req_in ready from the start of the cycle      reservation exceeds the slots
pipeline  drain ignores the macro read in flight        rsp_out queue overflow
pipeline  drain counts the flit written this cycle      response flit outside its reserved slots
pipeline  reserve pointer moves one slot for any read   drain pointer outside the reserved slots
pipeline  miss of two slots fills only the first        deadlock (the port stutters), and with
                                                        that check off, liveness violated
========  ============================================  ==========================================
