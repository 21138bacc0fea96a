Design faults found by the benches
==================================

Two faults were found after the first benches passed, both fixed in the RTL at
their cause.

Credit after a halt
-------------------

The partition bench (``+test=restart``) saw credit on ``nbr_credit_slots`` one
or two port cycles after ``q_port_halt`` rose::

  credit ... returned while q_port_halt is high

In the worst case the fabric's clear was seen for exactly two cycles, the port
ran for one cycle, saw a late fabric request and halted again, and the initial
credit (63 on each channel) left two cycles into the new halt. The credit unit
was enabled by the decode stage's copy of the accept signal, two stages behind
the queue state. It is now also gated by the queue's next state, and its start
of a new credit count follows the gated signal (commit da6ff9e). ``restart``
passes seeds 1 to 8 after the change.

Status flags set again by a port reset
--------------------------------------

The top bench's ``regions`` run saw STATUS bit 5 come back after a port reset
although it had been cleared. Event toggles towards the ring were reset by the
port reset, so a toggle at 1 fell to 0 and the ring node took the edge as an
event. The toggles now follow the ring reset, synchronized into the port
clock, and a port reset leaves them as they are (commit 4276d85).

=================== ================= ================
Run                 Before            After
=================== ================= ================
partition restart   fail (seed 1)     pass (seeds 1-8)
top bench, 11 runs  11 pass           11 pass
=================== ================= ================
