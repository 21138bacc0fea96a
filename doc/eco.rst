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

ECO files
---------

Releases 1.2 and 1.3 carry the drop as an ECO on the routed partition of
release 1.1, with its own sign-off configurations. The drop is now part of
the RTL and the bench, and both levels are laid out from them, so
the ECO is no longer built. Its files stay in the tree and run at commit
4ee4356: ``eco/rtl.patch`` and ``eco/bench.patch``, ``flow/eco.mk`` and
``flow/eco/lrx_port.tcl``, ``signoff/lrx_port_eco.toml`` and
``signoff/alewife_lrx_eco.toml``, ``designs/lrx_port_eco.json`` and
``designs/alewife_lrx_eco.json``, and the fault cases ``tests/cases/eco_*``.
