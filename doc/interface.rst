Interface of ALEWIFE-LRX
========================

ALEWIFE-LRX receives eight ports of link traffic from the PCS and hands it to
the on-die fabric. Each port takes one 256-bit word per port clock, splits the
packets in it into three virtual channels, stores them in that port's queue and
presents them, one 256-bit row at a time, on the port's egress. This document
gives what is seen at the pins and in the ring registers. Port K's pins are
bit or element K of each vector, and port 0 is the westmost partition.

Word and packet format
----------------------

A word holds eight 4-byte slots. Slot ``i`` is bits ``32*i+31`` to ``32*i``
of the word, and slot 0 is the first in stream order. A packet is a header of
four slots followed by 0 to 64 data slots. Packets follow each other with no
gap, or with idle slots between them, and may start in any slot, so a header
or a data block may continue into the next word. One word therefore holds at
most the tail of one packet and the starts of two more.

The first slot of a header carries the fields below. The other three header
slots and the data slots are not interpreted.

========== ========= ==========================================================
Bits       Field     Meaning
========== ========= ==========================================================
31:28      type      0 marks an idle slot (allowed only between packets)
27:21      length    number of data slots, 0 to 64
20:8       (opaque)  passed through unchanged
7:0        tag       response tag, read only for response types
========== ========= ==========================================================

============ ================== ============================================
Type         Channel            Notes
============ ================== ============================================
0            none               idle slot, not stored
1 to 3       0 (request)
4 to 7       1 (response)       tag checked by the response matcher
8 to 11      2 (atomic)
12 to 15     0 (request)        reserved, stored, and flagged as a bad type
============ ================== ============================================

A length above 64 is flagged as a bad length and the packet is taken to have
64 data slots. A slot of type 0 inside a packet is data and is stored.

Port pins
---------

Port K's PCS, neighbor, rate and reset pins belong to the muxed port clock of
partition K, which is ``pclk_aK`` in rate A and ``pclk_bK`` in rate B. Egress
pins belong to ``fclk`` and ring pins to ``rclk``.

====================== ===== ======= =============================================
Pin                    Dir   Width   Function
====================== ===== ======= =============================================
``pcs_rx_data``        in    8x256   received word
``pcs_rx_valid``       in    8       word present in this cycle
``pcs_rx_restart``     in    8       restart marker, qualified by valid
``nbr_tag_valid``      in    8       neighbor enters a tag
``nbr_tag``            in    8x8     tag of a read sent by the neighbor
``nbr_match_valid``    out   8x2     a response retired the tag beside it
``nbr_match_tag``      out   8x2x8   retired tags, element 0 the older
``nbr_credit_slots``   out   8x3x6   credit returned this cycle, per channel
``nbr_credit_restart`` out   8       the port has restarted, see below
``eg_valid``           out   8       a row is presented
``eg_ready``           in    8       the fabric takes the row
``eg_data``            out   8x256   the row, slot 0 in bits 31:0
``eg_channel``         out   8x2     channel of the row
``eg_restart``         out   8       first row of this channel since the queue restarted
``phy_rate_b``         in    8       1 selects ``pclk_bK`` for port K
``rst_port_n``         in    8       port domain reset, active low
``rst_fab_n``          in    1       fabric domain reset, active low
``rst_ring_n``         in    1       ring reset, active low
``ring_in_valid``      in    1       ring byte present
``ring_in_first``      in    1       first byte of a frame
``ring_in_data``       in    8       ring byte
``ring_out_valid``     out   1       as the inputs, after the last node
``ring_out_first``     out   1
``ring_out_data``      out   8
``test_mode``          in    1       test clocking and reset bypass
``scan_en``            in    1       scan shift enable
``scan_in``            in    8       chain inputs
``scan_out``           out   8       chain outputs
====================== ===== ======= =============================================

Clock pins are ``fclk``, ``pclk_a0`` to ``pclk_a7``, ``pclk_b0`` to
``pclk_b7``, ``rclk`` and ``scan_clk``. Every multi-port vector has the port
index outermost, so ``pcs_rx_data[K]`` is port K's word.

Receiving
---------

A word is taken in every cycle in which ``pcs_rx_valid`` is high, and is never
refused. The port tracks packet boundaries across words from the header
lengths, steers each packet by its type, and packs each channel's slots densely
into 8-slot rows in arrival order. Idle slots between packets are dropped.
A packet may therefore start in any slot of a row, and a row may hold the
end of one packet and the start of the next.

A sender must hold credit for every slot of a packet, header included, before
it sends the packet's first slot, and must send the whole packet once it has
started it. Idle slots need no credit.

Rows and padding
~~~~~~~~~~~~~~~~

A row is written to the queue when its eight slots are filled. A channel whose
last packet has ended inside a partly filled row has that row padded with idle
slots and written (a flush) when all of the following hold in one cycle:

* the channel receives no slot in that cycle,
* no row of any channel is waiting to be written at the start of that cycle,
* the channel's reserve holds at least as many slots as the pad.

Rows that complete in the same cycle as a flush enter the write buffer with it,
so the buffer can take up to three rows in one cycle and writes one a cycle.
The pad slots are paid from the reserve. When a channel receives a slot in the
cycle in which it would otherwise be flushed, no flush takes place and the new
slot continues the partial row. While other channels keep every slot of every
word busy, a flush may be put off without bound. Rows on the egress therefore
hold idle slots only after the last packet in the row, and only in a row that
was flushed.

Credit
~~~~~~

Credit counts slots, separately for each channel. Each channel keeps a reserve
of 8 slots that is never granted to the sender, so that a partial row can be
padded. A row frees 8 slots when the read side reads it from the queue memory
(see Egress), which may be before the fabric takes it. These first refill the
reserve up to 8 and the rest are returned.

``nbr_credit_slots[K][c]`` carries the number of slots of channel ``c``
returned in that cycle, 0 to 63. A slot is credited once only. The first
return of a row's slots leaves the port no later than the sixth rising edge
of the port clock after the fabric reads that row from the memory.

While the queue runs and no port restart is in progress, for each channel,

  8 x (free rows of the region) = sender's credit + slots in flight +
  slots held in the port's packers and write buffer + credit freed and not
  yet returned + reserve

where free rows are rows not holding unread data as the port sees the read
pointer through its synchronizer, and slots in flight are slots sent and not
yet received, together with credit returned and not yet seen by the sender.
Counted from the fabric's own read pointer, the balance can be off for the
few port cycles that a read takes to cross.

At the pins the balance is bounded as follows. For each channel let ``B`` be
the slots returned on ``nbr_credit_slots`` since the port's restart, less the
packet slots taken from the egress since then, less the region's slots less
the reserve. Whenever the port runs and its initial credit has been returned,

* ``B`` is at most 8 slots for each row that the read side may hold (five
  rows, or four of this channel while a row of another channel is presented),
* ``B`` is at least minus 8 slots for each row of this channel taken from the
  egress within the last six rising edges of the port clock.

Pad slots widen either bound by the pad slots of rows that were flushed and
not yet taken at that time. The bounds follow from the balance above, with
every row read no later than it is taken.

After a restart (see below) each channel returns its initial credit, which is
8 x (region rows) less the reserve of 8.

Response tags
~~~~~~~~~~~~~

The neighbor enters a tag on ``nbr_tag`` each time it sends a read whose
response will arrive on this port. The port keeps the tags in issue order in a
table of ``MATCH_ENTRIES`` entries (64 in this design). Each response header
(types 4 to 7) is compared with the oldest entry.

* Equal: the entry is retired and its tag is returned on ``nbr_match_tag``.
* Not equal: the mismatch is counted and flagged, no entry is retired.
* Empty table: the orphan response is counted and flagged.

Two response headers in one word are compared in their order: the first with
the oldest entry, and the second with the oldest entry left after the first.
Both may retire an entry in the same cycle, in which case element 0 of the
match outputs holds the older tag. A tag entered with the table full is
dropped and flagged as an overflow, even if an entry retires in the same
cycle. This holds for a tag sampled at the second edge after the one that
samples the word that holds the retiring response. A tag sampled at the third
edge is entered.
A tag that arrives while ``nbr_credit_restart`` is high is dropped without
a flag (see Port reset).

A retired tag is on ``nbr_match_valid`` and ``nbr_match_tag`` from the
third edge after the one that samples the word that holds its response.

A tag entered on ``nbr_tag`` after the last port restart has ended, in the
same port cycle as, or before, the word that holds the first slot of its
response arrives on ``pcs_rx_data``, is in the table when that response is
compared. So is a tag entered one port cycle after
that word. A tag entered later than that is not. Responses are stored in the queue
whatever the outcome of the compare.

Egress
------

Each port presents its rows on a valid/ready interface clocked by ``fclk``.
A row is taken in a cycle in which ``eg_valid`` and ``eg_ready`` are both high.
Once ``eg_valid`` is high, it and ``eg_data``, ``eg_channel`` and
``eg_restart`` hold until the row is taken, whatever happens to the port's
own reset. ``eg_data``, ``eg_channel`` and ``eg_restart`` describe the
presented row and are undefined while ``eg_valid`` is low. ``eg_ready`` may be
high or low in any cycle.

Channels that hold complete rows are served round robin, one row per
``fclk`` cycle at most. Rows of one channel leave in the order in which they
were written. Rows of different channels leave in the order in which the
read side reads them.

The read side reads a row from the queue memory ahead of the egress. Between
the memory read and the cycle in which the fabric takes it, a row holds one
of five places: the capture register, three skid entries and the egress
register. A row is therefore read at most five rows ahead of the egress
handshake, and its slots are freed at the read, not at the take. With
``eg_ready`` low the read side fills its five places and then stops reading.
Rows already in the read side's five places when a port's queue restarts
still leave the egress, ahead of that port's first row with ``eg_restart``.
A fabric reset drops them. In a fabric reset ``eg_valid`` falls at the third
edge of ``fclk`` after ``rst_fab_n`` falls, and a presented row is dropped.

``eg_restart`` is high on the first row of each channel after a queue restart.
The fabric drops any packet of that channel left open before it. After a
restart, the first slot of the first row of each channel is the first slot of
a packet.

Restarts and resets
-------------------

Each domain has its own reset input. Every reset must be asserted at power-up,
and each must be held for at least 16 ns, which covers a round trip through
the restart handshake's synchronizers in either rate. At power-up the clock mux
settles within 14 ns of both port clocks running (three edges of the clock
that it leaves and four of the one that it selects, and one more of each for
a synchronizer that resolves late), and ``nbr_credit_restart[K]`` is high
from four port cycles after that. The power-up port reset is held low for at
least that long, 18 ns in rate A and 22 ns in rate B. No port takes a word, tag or ring
byte while the logic behind it is in reset.

Port reset
~~~~~~~~~~

``rst_port_n[K]`` resets port K's receive logic. The port drops all framing,
credit and tags, and drives ``nbr_credit_restart[K]`` high within four port
cycles of the reset being asserted. While that output is high, the port discards every word
and returns no credit.

When the neighbor sees ``nbr_credit_restart`` high, it sets the sender's credit
for every channel to zero, discards its outstanding tags, abandons any packet
in progress, and sends words with ``pcs_rx_restart`` high and every slot idle
until ``nbr_credit_restart`` falls. The reset passes a two-stage synchronizer,
so the port takes words again from the third edge of the port clock after
``rst_port_n[K]`` rises. The first restart word that it takes ends the
restart, and ``nbr_credit_restart`` falls at the next edge. Packet framing
starts again at slot 0 of the next word, and the initial credit is returned
once the queue is running. The port takes a word
with ``pcs_rx_restart`` high at any other time as an idle word, but the
neighbor must not send one then, because one still in flight when a later
reset ends would end that restart early.

While ``nbr_credit_restart[K]`` is high, the port also drops every tag that
arrives on ``nbr_tag``. Such a tag was entered before the neighbor saw the
restart, and the neighbor has discarded it. At the pins, a tag is dropped,
or entered and then cleared by the reset, if it arrives in or after the first
port cycle in which ``rst_port_n[K]`` is low and before the port cycle in
which ``nbr_credit_restart[K]`` is low again. A tag that arrives in any other
cycle is entered. A dropped tag is not counted as an overflow. ``pcs_rx_data`` and ``nbr_tag`` are the only neighbor inputs that a
restart can leave stale, and the words are already discarded until the restart
word.

The rule relies on the neighbor for these things:

* It enters no tag while it sees ``nbr_credit_restart`` high.
* Its tag path is no slower than its word path. A tag that the neighbor enters
  before it sends a word reaches ``nbr_tag`` no later than that word reaches
  ``pcs_rx_data``.
* It sends restart words only while it sees ``nbr_credit_restart`` high, so
  only after it has seen the rise.
* Once it has seen the rise, it sends no response to a read whose tag it
  entered before that.
* It sees all ``nbr_`` outputs of a port in the order in which they leave the
  pins, so that credit and matches sent before the rise are seen before it.

A tag entered before the neighbor saw the rise therefore arrives no later than
the first restart word, while the output is still high, since the output falls
only in the port cycle after the restart word that ends the restart. A tag
entered after the neighbor saw the fall arrives after the fall. A neighbor
whose tag path is slower than its word path must delay its first restart word
by the difference.

A restart word still in flight from one restart would end the next one early,
and a tag entered before the neighbor saw the new rise would then arrive after
the fall and be kept. ``rst_port_n[K]`` may be asserted at any time, but it must not be released
earlier than one link round trip (from ``nbr_credit_restart`` at the pin to
``pcs_rx_data`` at the pin) after the last fall of ``nbr_credit_restart[K]``.
That includes a fall in the few cycles after ``rst_port_n[K]`` is asserted,
when a restart word can still end the previous restart before the reset
reaches the port. Every restart word sent before the neighbor saw that fall
then arrives while the port is in reset. A reset needs no spacing only if
``nbr_credit_restart[K]`` stays high from the last release until the reset
reaches the port.

The link round trip is at most 64 ns in either rate, that is 64 port cycles
in rate A and 32 in rate B. It is counted from an ``nbr_`` output at the pin,
through the neighbor's reaction, to the ``pcs_`` or ``nbr_`` input that
answers it at the pin. It sets the reset spacing above and, with the credit
return, the credit that a channel needs to run at full rate (see the plan).
The tag and restart rules above hold for any round trip.

Release 1.1 does not drop tags while ``nbr_credit_restart`` is high. It keeps
a tag that arrives after its reset has ended, so it needs every tag entered
before the neighbor saw the rise to arrive before the port leaves reset. With
the shortest reset (16 ns) and the rise up to four port cycles after the
reset, that holds only for a round trip of less than 14 ns in rate A and
12 ns in rate B, counting the two cycles of the reset synchronizer.

A port reset also restarts that port's queue (below), and the port takes a new
region configuration from the ring registers when its queue restarts.

Fabric reset
~~~~~~~~~~~~

``rst_fab_n`` resets the read side of every queue and the egress. It restarts
every port's queue. The ports' delimiters, header
decode, response matchers and credit counters go on running, so framing is
kept and responses whose data is discarded still retire their tags.

While a port's queue is restarting, received slots are discarded. Each port
keeps count of the credit that its sender holds (credit returned less slots
received). When the queue runs again, each channel returns its initial credit
less that count. A port restart takes precedence: while
``nbr_credit_restart[K]`` is high the count is zero, the slots of discarded
words are not counted, and the initial credit is returned only after the
fall. A packet that is still arriving when the queue starts again is
discarded to its end, and its remaining slots are credited back as they arrive,
so the first slot written to each channel is a header. The region
configuration in use is kept.

Ring reset
~~~~~~~~~~

``rst_ring_n`` clears frames on the ring, the status flags, the region
registers and the top's ring node. The configuration in use by the ports and the fabric is not changed.
Counters in the port domain are cleared only by a port reset. After
``rst_ring_n`` rises, the ring takes its first byte at the third edge of
``rclk``.

A port's queue restart waits while the ring is in reset, because the port
takes the region registers only from a node out of reset. A ring node enters
reset once ``rst_ring_n`` has passed its two-stage synchronizer, and a
restart that takes the registers before that takes them as they were.

Queue restart
~~~~~~~~~~~~~

A queue has a port side (write pointers, port clock) and a fabric side (read
pointers, ``fclk``). A restart of either side restarts the whole queue. The two
sides run a handshake so that neither clears a pointer while the other side
can still read it.

=========== ========= ==========================================================
Signal      From      Meaning
=========== ========= ==========================================================
port_halt   port      the port has stopped writing
port_clear  port      the port's write pointers are cleared
fab_req     fabric    the fabric asks for a restart
fab_ack     fabric    the fabric has stopped reading and has seen port_halt
fab_clear   fabric    the fabric's read pointers are cleared
=========== ========= ==========================================================

Each is a level from a register and crosses through a two-stage synchronizer.

1. A port reset, or ``fab_req``, takes the port from running to halted. The
   port sets ``port_halt``, stops writing rows and returning credit, and holds
   its published write pointers.
2. The fabric, in reset or on seeing ``port_halt``, stops reading and holds its
   published read pointers. Once it sees ``port_halt`` it sets ``fab_ack``.
   ``fab_req`` is set by a fabric reset and cleared once the reset has ended
   and ``port_halt`` is seen.
3. On ``fab_ack``, and once out of its own reset, the port clears its write
   pointers, packers and write buffer and sets ``port_clear``.
4. On ``port_clear`` the fabric clears its read pointers and sets
   ``fab_clear``.
5. The port runs again when it has seen ``fab_clear`` for two port cycles and
   ``fab_req`` is low and its own reset has ended. It clears ``port_halt`` and
   ``port_clear``.
6. The fabric, out of its own reset and seeing ``port_halt`` low, clears
   ``fab_ack`` and ``fab_clear``, takes the region configuration from the
   port, and runs.

The first row of each channel read after step 6 carries ``eg_restart``.
A queue runs again within 100 ns of the last release of the resets that
restarted it, or of ``rst_ring_n`` rising if a ring reset overlaps it.

The n-th row of a channel since its queue restarted is written at row
base + (n mod rows) of its region, and the write and read pointers cross as
8-bit Gray counts of rows.

Rate switch
~~~~~~~~~~~

``phy_rate_b[K]`` may change only while ``rst_port_n[K]`` is low, and
``rst_port_n[K]`` must stay low for at least 40 ns after the change. The PCS
and the neighbor change to the new clock within that time. The clock mux
switches without a pulse shorter than either clock's half period, and the
port's reset is released only on the new clock. Both ``pclk_aK`` and
``pclk_bK`` must run through those 40 ns, because each side of the mux stops
or starts its own gate on its own clock. At other times the port clock that
``phy_rate_b[K]`` does not select may stop.

Ring
----

The ring is a chain of byte registers clocked by ``rclk``. It enters at
``ring_in``, passes the top's node and then the nodes of ports 0 to 7 in order,
and leaves at ``ring_out``. Each node adds one ``rclk`` cycle.

A frame is three bytes on consecutive cycles, the first marked by
``ring_in_first``.

====== ========== ===============================================================
Byte   Bits       Meaning
====== ========== ===============================================================
0      7          1 write, 0 read
0      6          done, set by the node that served the frame
0      5:4        zero
0      3:0        node, 0 to 7 for ports, 8 for the top
1      7:0        register address
2      7:0        write data, or read data on return
====== ========== ===============================================================

A node whose number matches a frame with done clear serves it. A write stores
byte 2 and a read replaces byte 2 with the register's value, and both set
done. An address that the node does not have reads as 0 and ignores writes,
and still sets done. Other frames pass unchanged.

Port node registers
~~~~~~~~~~~~~~~~~~~

====== ================ ====== ========== ===========================================
Addr   Name             Access Reset      Contents
====== ================ ====== ========== ===========================================
0x00   ID               RO     port       port number
0x01   REGION0          RW     0x01       channel 0 region
0x02   REGION1          RW     0x12       channel 1 region
0x03   REGION2          RW     0x09       channel 2 region
0x04   STATUS           W1C    0x00       sticky event flags
0x05   MISMATCH_COUNT   RO     0x00       tag mismatches, saturating at 255
0x06   ORPHAN_COUNT     RO     0x00       responses with no outstanding tag, saturating at 255
====== ================ ====== ========== ===========================================

A region register holds the size in bits 1:0 (0 for 16 rows, 1 for 32, 2 for
64) and the base in bits 4:2, in units of 16 rows. Bits 7:5 read as 0 and are
not stored. The reset values give
channel 0 rows 0 to 31, channel 2 rows 32 to 63 and channel 1 rows 64 to 127.

A configuration is valid when every size code is 0 to 2, every base is a
multiple of its size, every region ends at or below row 128, and no two
regions overlap. The port captures the three registers when its queue restarts
after a port reset. An invalid configuration is not captured. The port keeps
the one in use and sets STATUS bit 5. A ring write to a region register takes
effect only at the next port reset.

STATUS bits: 0 tag mismatch, 1 orphan response, 2 tag overflow, 3 bad type,
4 bad length, 5 invalid configuration. Writing 1 clears a bit. A port reset
leaves STATUS as it is, and an event that the port decoded before the reset
acts still sets its bit. The counters are cleared by a port reset only.

A STATUS bit is set within 17 port cycles and four ``rclk`` cycles of its
event. A count's ring copy follows the count one step a port cycle, and a read
sees each step within three ``rclk`` cycles. After a port reset the copy steps
down to zero, so a read in the 255 port cycles after the reset can return any
value between the count before the reset and zero. A port reset inside a ring
reset, up to the sixth ``rclk`` edge after ``rst_ring_n`` rises, clears the
copy at once (one near either end of that span may step it down instead), as
at a power-up in which the port and ring resets overlap. A power-up without
that overlap leaves the copy at an arbitrary value until it has stepped down to
zero. A read whose header the node takes from the third to the seventh
``rclk`` edge after ``rst_ring_n`` rises returns the counts as the node held
them before the ring reset (an arbitrary value after power-up), and so does
any read while the port clock stands still after a ring reset, until the port
has seen that reset and its end. No read returns a code sampled while the copy
changes in more than one bit.
QUEUE_RUN follows each queue within three ``rclk`` cycles.

Top node registers
~~~~~~~~~~~~~~~~~~

====== ================ ====== ========== ===========================================
Addr   Name             Access Reset      Contents
====== ================ ====== ========== ===========================================
0x00   ID               RO     0x08       node number
0x01   QUEUE_RUN        RO     0x00       bit K is 1 while port K's queue runs
====== ================ ====== ========== ===========================================

Test
----

With ``test_mode`` high every flip-flop, including those of the clock muxes,
is clocked by ``scan_clk``. Test clock muxes put ``scan_clk`` on the roots of
``fclk`` and ``rclk`` in the top, and on the port clock and ``rclk`` of every
port, so ``fclk``, ``rclk``, ``pclk_aK`` and ``pclk_bK`` are ignored and may
stop. The test clock muxes are not glitch-free, so ``test_mode`` may change
only while ``scan_clk`` and the functional clocks are low.

With ``scan_en`` low the block works as in normal operation, one cycle per
rising edge of ``scan_clk`` in every domain, with the differences below.

* Reset synchronizers are bypassed. A domain is in reset at every rising edge
  of ``scan_clk`` at which its reset pin is low, and runs from the first edge
  at which the pin is high. ``nbr_credit_restart[K]`` is therefore high after
  the first edge with ``rst_port_n[K]`` low, and ``eg_valid`` is low after the
  first edge with ``rst_fab_n`` low.
* Every reset must be held low for at least four rising edges of ``scan_clk``.
  Status events cross from each port to its ring node through a two-stage
  synchronizer and an edge detector, and a shorter ring reset can leave a
  STATUS bit set by the reset itself.
* The write and read enables of the queue memories are held off. Rows that a
  port writes are not stored, and the memory keeps the rows that it held.
  The memory's read output keeps the last row read before ``test_mode`` rose.
* Pointers, credit and the egress still run. Rows already in the read side's
  five places leave the egress unchanged. Every row that the read side reads
  while ``test_mode`` is high is presented with the channel and restart marker
  of the row that it stands for and with the data of the last row read before
  ``test_mode`` rose. Its slots are credited as at any read.

Queue contents no longer match their pointers after test mode, so the fabric
and every port must be reset before traffic resumes. ``phy_rate_b`` must not
change while ``test_mode`` is high. A shift loads the clock mux's own
flip-flops, so after the chains were shifted each port reset must hold
``rst_port_n[K]`` low for at least 40 ns while both port clocks run, as in a
rate switch.

With ``scan_en`` high as well, the eight chains shift from ``scan_in[k]`` to
``scan_out[k]``. Chain k passes through ports 0 to 7 in order and then the
top's own flip-flops.
