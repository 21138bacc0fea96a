Mutation check of the top-level bench
=====================================

The first mutation run (``signoff run signoff/alewife_lrx.toml --only
mutants,coverage``, bench of commit 6f26a1e) caught 24 of 30 drawn mutants,
below the 26 that the bar asks for::

  FAIL  mutants      1 of 2 items passed, 764 s
        fail all: 80 % (at least 85), 24 of 30 caught (3 others proved equivalent)

Coverage passed in the same run. The survivors and the tests added for them:

====== ================================================== ==============================================
Mutant Change                                             Test that catches it now
====== ================================================== ==============================================
22     test mux at port 6's ring clock stuck on scan_clk  ``scan_clk`` held low except in ``ring``, where
                                                          it toggles out of phase with ``rclk``
26     reserved type in slot 4 of port 7 taken as atomic  reserved types 12 to 15 in every slot (``flush``)
31     port 4's second-oldest tag, bit 6 stuck at 1       paired responses against every table entry
                                                          with a tag and its complement (``flush``)
92     port 2's region-address test inverted              region write just before a port reset (``regions``)
====== ================================================== ==============================================

After the change (run ``mut_tb``)::

  mutants pass
     all pass 90 % (at least 85), 27 of 30 caught (3 others proved equivalent)
     control pass 95 % (at least 70), 19 of 20 caught

Four survivors remain. Mutants 9 and 14 make the fabric clear its read
pointers early and mutant 93 starts a handshake register at 1. The early clear
can only happen while both sides have stopped, and the port ignores freed rows
until it runs again, so none of the three shows at the pins; a run with
overlapping port and fabric resets in three orders was added and keeps them
alive. Mutant 12 lets an SRAM read in test mode, which no run uses. The bench
change also found a design fault (record 007).
