Interface
=========

The block is seen through two AXI4-Stream ports, one clock, one reset and the
scan pins. Queries, keys, values and the configuration arrive on the 128-bit
ingress stream. Each query's result row leaves on the 64-bit egress stream.
There are no software-visible registers. The only state that a user can set is
the configuration, which travels in-band.

Everything in this note is seen at the pins. What a window produces depends
only on the order of the packets, never on their timing, on back-pressure or on
the number of lanes.

Ports
-----

======================  ===  =====  =====  =============================================
port                    dir  width  edge   description
======================  ===  =====  =====  =============================================
``clk``                 in   1      south  core clock, 900 MHz or 1 GHz by grade
``rst_n``               in   1      south  reset, active low, asynchronous at the pin
``s_axis_tdata``        in   128    west   query, key, value or configuration word
``s_axis_tuser``        in   7      west   bits 2:0 packet type, bits 6:3 window tag
``s_axis_tlast``        in   1      west   last beat of a packet
``s_axis_tvalid``       in   1      west   beat valid
``s_axis_tready``       out  1      west   beat accepted, driven by a flip-flop
``m_axis_tdata``        out  64     east   four BF16 results, element 0 in bits 15:0
``m_axis_tuser``        out  1      east   window error flag, the same on every beat of a window
``m_axis_tlast``        out  1      east   last beat of a window
``m_axis_tvalid``       out  1      east   beat valid, driven by a flip-flop
``m_axis_tready``       in   1      east   beat taken
``scan_en``             in   1      south  scan shift enable, also the test enable of every clock gate
``scan_in``             in   8      south  scan chain inputs
``scan_out``            out  8      south  scan chain outputs
======================  ===  =====  =====  =============================================

A beat is transferred at a rising edge of ``clk`` at which both valid and ready
are high. Both streams follow AXI4-Stream, except that they enter reset three
edges after ``rst_n`` falls (see Reset): once valid is high, the data,
user and last signals hold until the beat is taken, and valid does not fall
before then. Ready may change at any edge. In functional operation ``scan_en``
is held at 0 and ``scan_in`` is ignored.

Packets
-------

The type field ``s_axis_tuser[2:0]`` must be constant within a packet. The
block reads it, and the window tag, on the first beat.

====  =========================  ===================  ================================
type  packet                     beats                contents
====  =========================  ===================  ================================
0     configuration              1                    configuration word
1     query window               ``query_count``      beat i is query i
2     key-value window, level 0  128                  beat 2t is key t, beat 2t+1 value t
3     key-value window, level 1  128                  as level 0
4     key-value window, level 2  128                  as level 0
5-7   reserved                                        dropped, see below
====  =========================  ===================  ================================

A query, key or value beat holds 16 E4M3 elements, element j in bits
``8j+7:8j``. Tokens t run from 0 to 63 within each level.

Window tag
~~~~~~~~~~

``s_axis_tuser[6:3]`` carries the window number modulo 16 on query and
key-value packets. Windows are numbered from 0 after each reset, in the order
of their query packets. The tag of a configuration packet and of a reserved
packet is ignored. The tag lets the block pair a window's packets and notice a
lost one, so that a lost packet flags its own window and never shifts the
windows after it.

Configuration word
~~~~~~~~~~~~~~~~~~

=========  ===============  =============  =========================================
bits       field            reset value    meaning
=========  ===============  =============  =========================================
4:0        ``query_count``  16             queries in each following window, 1 to 16
27:16      ``score_scale``  0x05C          unsigned, 4 integer and 8 fraction bits
others                                     ignored
=========  ===============  =============  =========================================

The configuration applies to every query packet that starts after it, until the
next configuration or a reset. A window queued without queries takes the
configuration in force when it is queued. The reset value of ``score_scale`` is
log2(e)/sqrt(16) rounded to 8 fraction bits, which turns the dot product into a
base-2 exponent for head dimension 16.

Sender rules
~~~~~~~~~~~~

- The query packet of a window comes before that window's key-value packets.
- All three key-value packets of window w come before any key-value packet of
  window w+1. Within a window the levels may come in any order.
- The query packet of window w starts only after the last key-value packet of
  window w-6 has been sent, so query packets run at most six windows ahead.
- Configuration packets may come anywhere between other packets.

A stream that keeps these rules never deadlocks, whatever the back-pressure on
either side. A stream that breaks the third rule cannot deadlock either,
because a query packet of window t closes every window up to t-6 that is still
open (see Error handling). It loses the key-value packets of every window closed
in this way, and those windows are flagged. Their key-value packets arrive
stale afterwards and flag window e as well. For example, when the query
packets of windows 0 to L-1 come before any key-value packet and the key-value
packets of these windows then follow in order, windows 0 to L-7 are closed
early and windows 0 to L-6 are flagged, for a lead L from 7 to 14. At a lead of
six or less no window is flagged.

Results
-------

A window of ``query_count`` queries produces exactly ``query_count`` rows on the
egress stream, in query order. Row r is the result of query r and is 16 BF16
values, sent as four beats. Beat b of a row holds elements 4b to 4b+3, element
4b+i in bits ``16i+15:16i``. ``m_axis_tlast`` is high on the last beat of the
window's last row. Windows leave in the order of their tags, one after another,
and never interleave.

``m_axis_tuser`` is 1 on every beat of a window that the block flagged, and 0
on every beat of a clean window.

Arithmetic
----------

Results are bit-exact against the reference model, which follows these rules.

Inputs
~~~~~~

An E4M3 byte has sign s (bit 7), exponent e (bits 6:3) and mantissa m (bits
2:0), with bias 7 and subnormals. Its magnitude in units of 2^-9 is m when e is
0 and (8+m) shifted left by e-1 otherwise. The byte 0x7F or 0xFF (exponent 15,
mantissa 7) is NaN and is read as zero. Negative zero is zero. The largest
magnitude is 448.

Score
~~~~~

For query q and key k the dot product D is the exact sum of the 16 products
q_j k_j, in units of 2^-18. Its magnitude is below 2^40.

The score S is D times ``score_scale``, shifted right arithmetically by 20 bits
(rounding towards minus infinity), then saturated to a signed 16-bit value.
S has 6 fraction bits. Its integer part I is S shifted right by 6 (signed,
-512 to 511) and its fraction F is the low 6 bits of S.

Softmax and accumulation
~~~~~~~~~~~~~~~~~~~~~~~~

The 192 keys of a window are taken in the order level 0 tokens 0 to 63, level
1 tokens 0 to 63, level 2 tokens 0 to 63. For key n (0 to 191):

- Running maximum: M_0 = I_0, and M_n = max(M_(n-1), I_n). The rise is
  R_n = M_n - M_(n-1).
- Exponent: with d = M_n - I_n, p_n = T[F_n] shifted right by d, and 0 when d
  exceeds 15. T[f] is 2^(f/64) in unsigned 1.15 format, rounded to nearest
  (T[0] = 32768, T[63] = 64830).
- Sum: L_0 = p_0, and L_n = (L_(n-1) shifted right by R_n) + p_n. L is unsigned,
  24 bits with 15 fraction bits, and a shift of 24 or more gives 0.
- Accumulators, one for each element i of the value: A_0 = p_0 v_(0,i), and
  A_n = (A_(n-1) shifted right arithmetically by R_n) + p_n v_(n,i). A is
  signed, 43 bits with 24 fraction bits, and a shift of 43 or more gives 0.

No step can overflow, and every product p v is added exactly. The key with the
largest integer part contributes at least 1.0 to L, so L is never below 1.0.

Output
~~~~~~

Element i of the row is A_191 / L_191, scaled by 2^-9 to undo the two formats,
rounded to nearest even in BF16. A zero accumulator gives +0 (0x0000). The
exponent of every result lies between 2^-33 and 2^18, so no result is
subnormal, infinite or NaN.

Flow control
------------

``s_axis_tready`` falls when the block cannot take the next beat. The cases are
listed below. Beats already in the two-entry input skid buffer are kept, so a
fall of ready never loses a beat.

- A key-value packet of a new window waits for the swap of the next buffers,
  which happens when the window before it has issued its last read.
- A query packet that closes earlier windows closes them one swap apart. It
  then waits until the query ring has ``ceil(query_count/2)`` free words and
  the window queue has a free entry. The ring holds 64 words of two
  queries, and a word is freed when the lanes load it. The window queue has
  eight entries.
- A lane's load from the query ring and a query write can meet on the ring's
  single port. The load goes first and the write waits one cycle in its own
  register. Neither is lost, and the order of queries is kept.
- A packet that queues a window without queries waits for a free entry of
  the window queue.
- While reset is in effect.

Apart from the ring port, each case holds the first beat of a packet.

``m_axis_tready`` low stalls the egress at the beat on the pins. The
normalizer stops when its result buffer cannot drain, and the lanes then stop
at the next pass boundary with the finished rows held in their accumulators. No
row is overwritten or lost, however long ready stays low.

Error handling
--------------

The block keeps two window numbers: q, the tag it expects on the next query
packet, and e, the tag of the window whose key-value packets it is receiving.
Both are 0 after reset. Window e is closed, and e advances, as soon as its
third level has arrived or a later packet closes it, so a later packet with the
old tag is stale. A window is open from the time it is queued until it is
closed. A tag difference is taken modulo 16, so d = t - q (or
t - e) lies between 0 and 15, and 1 to 7 means a later window.

A window is flagged when any of the cases below names it. Every flagged window
still produces exactly ``query_count`` rows, computed by the arithmetic above
from the data that the block holds for it. A missing query is all zeros, and a
missing token has a zero key and a zero value. A zero token still takes part in
the softmax with a score of 0.

Several cases flag the next query window. That is the next window to be
queued after the packet, normally the window of the next query packet. A
window can also be queued without queries, and the first window queued in
this way then takes the flag:

- a query packet whose tag jumps ahead queues windows q to t-1 first,
- a key-value packet for a window with no query yet queues that window.

Both of these flag the queued window anyway.

=============================================  ======================================================  ================
case                                           outcome                                                 flags
=============================================  ======================================================  ================
query packet, d = t - q is 0                   stored as window t                                      no
query packet, d from 1 to 7                    windows q to t-1 are queued with no queries, then       windows q to t-1
                                               the packet is stored as window t
query packet, d from 8 to 15                   stale or duplicate: dropped up to tlast                 the next query window
query packet with open windows up to t-6       each open window up to t-6 is closed in tag order with  the windows closed
                                               its missing levels all zero, before the packet waits
                                               for a queue entry or ring room, then the rows above
                                               apply. A jump of 6 or 7 closes in the same way the
                                               windows up to t-6 that it queues.
query packet shorter than ``query_count``      the missing queries are zero                            that window
query packet longer than ``query_count``       beats after ``query_count`` are dropped                 that window
key-value packet, t - e from 8 to 15           stale or duplicate: dropped up to tlast                 window e
key-value packet, t - e from 1 to 7            window e is closed with its missing levels all zero,    windows e to t-1
                                               and any window between e and t is closed with no
                                               tokens, then the packet is taken as window t
key-value packet for a window with no query    the window is queued with no queries first              that window
key-value packet for a level already received  duplicate: dropped up to tlast                          window e
key-value packet shorter than 128 beats        tokens after the last complete key-value pair are zero  that window
key-value packet longer than 128 beats         beats after the 128th are dropped                       that window
configuration packet longer than one beat      the first beat applies, the rest are dropped            the next query window
``query_count`` of 0 or above 16               the configuration word is ignored                       the next query window
reserved type, two or more beats               dropped up to tlast                                     no window
reserved type, one beat                        dropped                                                 the next query window
=============================================  ======================================================  ================

A packet that closes earlier windows waits with ready low for each swap, as a
new window's key-value packet does. None of these cases can hang the block.
Every window that has any packet is closed at the latest when a key-value
packet of a later window, or a query packet six or more windows later,
arrives, so the window queue and the query ring always drain.

At most eight windows are open at any time. After a query packet of window t
only windows t-5 to t can be open, and a key-value packet of window t closes
every window before it, so the window queue, with its eight entries, can
always hold every open window. A packet that finds the queue full waits until
the window at its head, which is then closed, starts, and that needs only the
egress to drain.

Reserved packets
~~~~~~~~~~~~~~~~

A reserved packet of one beat, which has the length of a configuration
packet, flags the next query window, as an ignored configuration word does.
The word that the packet carries is not applied. A reserved packet of two or
more beats flags no window. The reserved codes lie one bit from types 1 to 4,
so a longer reserved packet is mostly a damaged query or key-value packet, and
the tags of the packets around it already flag the window that it belonged to.

Releases 2.1 and earlier flag no window for a reserved packet of any length.
Release 2.2 added the one-beat rule as a change in metal alone, and from
release 3.0 it is part of the RTL.

The rule leaves two gaps:

- A lost configuration word, ignored or sent as a one-beat reserved packet,
  flags only the first window after it. The later windows are computed with
  the old configuration as well and leave clean until the next configuration
  packet, so the sender should resend the configuration after a flagged
  window.
- A configuration word that one bit error turns into type 1, 2 or 4 is taken
  as another packet, and its change is lost. As type 2 or 4 it is a stale or
  current key-value packet, depending on its tag. The key-value rules may flag
  a window near it, often one whose data is correct, but the windows after
  that are computed with the old scale and leave clean. As type 1 it is a
  query packet of one beat, which by its tag is stale (and flags the next
  query window), a jump, or the query packet of window q. At ``query_count``
  1 window q then leaves clean with the configuration word as its query, and
  the real query packet of window q arrives stale and flags the next window.

Reset
-----

``rst_n`` is synchronized inside the block by two flip-flops, and all reset
action is synchronous on ``clk``, so the clock must run during reset. The
counts below are rising edges of ``clk`` at which ``rst_n`` is sampled.

==================================  ==============================================================
event                               at the pins
==================================  ==============================================================
entry                               ``s_axis_tready`` and ``m_axis_tvalid`` are low from just after
                                    the third edge that samples ``rst_n`` low
in reset                            both stay low; no beat is taken and none is offered
minimum length                      ``rst_n`` low for 8 edges
exit                                ``s_axis_tready`` is high at the fourth edge that samples
                                    ``rst_n`` high, so the first beat can be taken there
==================================  ==============================================================

A beat taken at the first three edges of a reset belongs to a packet that the
reset cuts, and is discarded. An egress window that reset cuts is not
completed, and its remaining beats are never sent. The neighbours are reset by
the same ``rst_n``, so neither side expects the rest of a cut packet.

After reset the configuration holds its reset values, both window numbers are
0, every buffer and queue is empty, and the first window to leave is the first
window sent after the reset. A pulse shorter than 8 edges may or may not reset
the block.

Throughput
----------

With two lanes, a window of 16 queries takes 8 passes of 192 cycles. When the
sender keeps the queues ahead and the egress never stalls, windows complete
every 1,536 cycles, and at most every 1,600 cycles. The ingress needs 400
beats a window, so it is far from its limit.

On an idle block with the egress ready, the first beat of a window leaves at
most 240 cycles after the window's last ingress beat, and its last beat at
most 192 cycles for each further pass plus 48 cycles after the first.

Scan
----

Every functional flip-flop is a scan flip-flop on one of eight chains, from
``scan_in[c]`` to ``scan_out[c]``. The spare flip-flops of the layout
(``u_spare_*_flop0``) are in no chain. With ``scan_en`` high every clock gate is open and each
chain shifts by one flip-flop at each edge, at up to 100 MHz. The chains are
stitched in layout by clock gate and place, so their order is given by the
hand-off netlist and not by this note. A chain's output is inverted at some
stages, as the library's scan flip-flop has only an inverted output.
