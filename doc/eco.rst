Tag drop ECO
============

Release 1.1 specifies a link round trip of at most 16 ns, and it holds only
for a shorter one (interface, Port reset). The chip's longest link, through a
retimer, has a round trip of 64 ns in either rate. On such a
link a tag that the neighbor entered before it saw ``nbr_credit_restart`` rise
can reach the pin after the port's reset has ended. Release 1.1 keeps it, the
neighbor has discarded it, and every later response mismatches. The ECO drops
every tag that arrives while the port drives ``nbr_credit_restart`` high
(interface, Port reset) and raises the link bound to 64 ns.

The RTL of release 1.1 is frozen and both of its layouts are signed off, so
the change is made on the routed partition. The frozen RTL, benches and flow
scripts are not edited, and ``make`` still rebuilds release 1.1 from them.

Function
--------

The response matcher's pin register for ``nbr_tag_valid`` takes the pin only
while the restart flag is low:

.. code-block:: systemverilog

   tag_valid <= tag_valid_pin && !credit_restart;

``credit_restart`` is the credit unit's ``waiting`` register, which drives
``nbr_credit_restart`` directly, so the tag register sees exactly the level at
the pin in the cycle in which the tag is there. Nothing else changes. A
dropped tag is not counted as an overflow, since the overflow flag is taken
from the gated register.

The neighbor's guarantees that the rule relies on are given in the interface
(Port reset): no tag while it sees the restart, a tag path no slower than its
word path, and restart words only after it has seen the rise.

Netlist change
--------------

In the routed partition of release 1.1 the pin register's D input is a
two-input AND of the buffered pin and the inverted port reset. The ECO adds one
two-input AND gate of the inverted port reset and the inverted output of the
``waiting`` flip-flop, and moves the existing AND's reset input to the new
gate's output. The pin's own path (port buffer, AND input, hold buffers,
flip-flop) keeps its cells and pins, so the ``nbr_tag_valid`` input arcs of
the partition do not change. The new gate is combinational and lies on no
scan chain. No flip-flop is added, so the chains are unchanged.

The new gate is placed at a legal site next to the existing AND, with every
other cell fixed. Fill is taken out where the gate goes and put back around
it. Only the nets whose pins changed are routed again, then the partition is
filled, extracted and streamed out as the flow does.

Targets
-------

============================== =========================================== ==============
Item                           Target                                      Checked by
============================== =========================================== ==============
cells added                    at most 2 (the gate, and one buffer if the  ``[frozen]``
                               router needs it), fill not counted
cells removed, moved, resized  none, fill not counted                      ``[frozen]``
ports, pins, pin order         unchanged                                   ``[frozen]``
outline                        unchanged                                   ``[frozen]``
clock tree                     unchanged                                   ``[frozen]``
nets rerouted                  at most 12                                  ``[frozen]``
top layout                     unchanged: netlist, placement, wires, fill  ``[frozen]`` of the top
top hold cells                 none added                                  ``[frozen]`` of the top
partition LEF                  unchanged                                   ECO views
============================== =========================================== ==============

The top is not laid out again. Its ECO configuration starts from the routed
top of release 1.1 and times it with the ECO partition's Liberty views. The
merged layout of the top carries the ECO partition in all eight places.

Verification
------------

* The protocol message model runs with an unbounded link delay. The rule of
  release 1.1 fails it with the case of review row B3, and the ECO rule
  passes (``make model``).
* The testbench, patched, runs ``port_reset``, the short port reset and the
  sustained workload with a 64 ns link in both rates. Release 1.1 fails it,
  the ECO passes it, and the throughput at that link is reported.
* Mutants and coverage of the ECO design at both levels. The new gate must be
  covered and its mutants caught.
* Sign-off of both ECO configurations: ``equiv`` against the patched RTL
  synthesized again, ``rtl`` against the patched RTL, ``[frozen]`` against
  release 1.1, timing, layout and the design rule checks.
* The project's own checks on the ECO layouts: scan shift, four-state reset,
  rate switch-over, clock targets, flat timing across both levels, and the
  floorplan.

Build
-----

``eco/rtl.patch`` and ``eco/bench.patch`` are applied by ``make`` to copies
of the sources in ``build/eco/``. The ECO layout stage reads the partition's
routed database as ``make`` rebuilds it for release 1.1 and writes its own
database, DEF, netlist, parasitics, layout and views under
``build/eco/lrx_port/``. The sign-off configurations are
``signoff/lrx_port_eco.toml`` and ``signoff/alewife_lrx_eco.toml``.
