Architecture
============

Elpasolite-XSA computes windowed softmax attention for the queries of the
finest feature-pyramid level. Each query attends to a 64-token window at each
of three levels, 192 keys in all, with head dimension 16. Q, K and V arrive as
FP8 E4M3 on one 128-bit AXI4-Stream input, and each result row leaves as 16
BF16 values on a 64-bit AXI4-Stream output. The block is one flat hardened
macro in ASAP7 at 900 MHz (1.111 ns) with seven ``fakeram7_64x256`` SRAMs
and about 60,000 placed cells at two lanes.
What is seen at the pins is specified in the interface note; this note
describes how the block is built.

Names
-----

=========================================  =============================================
item                                       name
=========================================  =============================================
top module and sign-off level              ``xsa``
clock                                      ``clk``
reset                                      ``rst_n``, active low, asynchronous at the pin
modes                                      ``func`` (900 MHz), ``shift`` (scan shift, 100 MHz)
SRAM macro and wrapper                     ``fakeram7_64x256`` behind ``xsa_sram``
sizing parameter                           ``LANES`` on ``xsa``, 2 or 3
throughput figure                          ``FIGURE window_cycles N`` from the sustained run
=========================================  =============================================

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - job
   * - ingress decoder
     - ``xsa_ingress``
     - skid buffer, packet framing and tags, beat pairing into 256-bit words, SRAM writes, window queue, error flags
   * - window sequencer
     - ``xsa_sequencer``
     - buffer ownership, window start, pass and key counters, read addresses, lane query loads
   * - key-value broadcast
     - ``xsa_kv_bcast``
     - the six key-value SRAMs, read select of the current level, select register, broadcast registers at the lanes, value buffer
   * - lane
     - ``xsa_lane``
     - one query lane: score, softmax and accumulator, with the lane's query and shadow registers
   * - score
     - ``xsa_score``
     - 16-term E4M3 dot product, exact, then scale and saturation
   * - online softmax
     - ``xsa_softmax``
     - running integer maximum, 64-entry base-2 table, running sum
   * - value accumulator
     - ``xsa_accum``
     - 16 accumulators, rescaled by shift when the maximum rises
   * - normalizer
     - ``xsa_normalizer``, ``xsa_divider``
     - result buffer, division by the sum, BF16 rounding, beat packing
   * - egress
     - ``xsa_egress``
     - output register slice with a two-entry skid buffer
   * - wrappers
     - ``xsa_sram``, ``xsa_clock_gate``, ``xsa_sync``
     - SRAM, ICG cell, two-flop synchronizer

Data flow
---------

A window is processed in passes. In pass p, lane i holds query p*LANES+i and
every lane sees the same 192 keys, level 0 tokens 0 to 63, then level 1, then
level 2, read from each level's current buffer at one token a cycle. A pass is
therefore 192 cycles, and passes and windows follow each other with no bubble.
At two lanes a window of 16 queries takes 8 passes, 1,536 cycles, and the budget adds
64 cycles for pipeline fill and the window boundary, which is 1,600.

Each lane loads its next query from a shadow register, which the sequencer fills
from the query ring at the start of the current pass. A ring word is freed when
it is read. The last key of a pass carries a flag. When it leaves the
accumulate stage, the lane's row (16 accumulators and the sum) is finished and
is copied into the normalizer's result buffer, which holds one pass.

Rows move only into an empty result buffer, and the sequencer starts a pass
only in a cycle in which the result buffer is empty. A finished row that finds
the buffer full therefore waits in the lane's accumulators, whose clock gates
are closed, and no later pass can overwrite it. With the egress running, the
buffer drains in under 100 cycles, so the rule costs nothing in a sustained
run.

Pipeline
--------

The key read at cycle t reaches the lanes three cycles later.

=====  =====================  ==========================================================
stage  unit                   work
=====  =====================  ==========================================================
R0     sequencer              address and chip enable registers drive the SRAM
R1     kv_bcast               SRAM read (218 ps) and the 6:1 level select into the select
                              register beside the SRAMs; missing tokens are zeroed here
R2     kv_bcast               broadcast register at the lanes: key to the lanes, value
                              into a slot of the value buffer
D1     score                  16 significand products, with their shifts and signs
D2     score                  terms shifted into place, carry-save tree
D3     score                  final add
S1     score                  scale and saturation
M1     softmax                running maximum (the loop), rise and distance
E1     softmax                table lookup and shift
A1     accum                  products p x v
A2     accum, softmax         accumulators and sum: shift by the rise, then add (the loops)
=====  =====================  ==========================================================

The value of a token reaches the lane six cycles after its key, in the cycle in
which the key's exponent is in the E1 register. The value buffer writes each
value once into one of six slots and copies it to the broadcast register six
valid cycles later. A delay line would shift seven stages of 128 bits on every
key, and the buffer clocks two (run r19). The loops are the maximum
(compare and select on the integer part, one cycle) and each accumulator and
the sum (shift right by the registered rise, then add, one cycle). Their enables
are clock gates, never a recirculating multiplexer in front of the loop.

Lane interface
--------------

All inputs come from registers in the sequencer and kv_bcast.

================  ===  =====  ==========================================================
signal            dir  width  meaning
================  ===  =====  ==========================================================
``key_valid``     in   1      a key is at the lane input
``key_first``     in   1      first key of a pass
``key_last``      in   1      last key of a pass
``key``           in   128    16 E4M3 elements
``value``         in   128    value of the key that was at the input six cycles earlier
``query_data``    in   128    query for the shadow register
``query_scale``   in   12     ``score_scale`` of the query's window
``shadow_load``   in   1      shadow register takes ``query_data`` and ``query_scale``
``query_swap``    in   1      query register takes the shadow register; asserted in the
                              cycle before a pass's first key is at the input
``row_done``      out  1      one-cycle pulse: ``row_acc`` and ``row_sum`` hold the
                              finished row of the pass
``row_acc``       out  688    accumulator i in bits ``43i+42:43i``, zero while a row
                              is being accumulated
``row_sum``       out  24     the sum, zero while a row is being accumulated
================  ===  =====  ==========================================================

The lane applies to every key the scale that was loaded with its query, so a
pass of a new window that follows the last pass of the previous one needs no
bubble. A key at the input in cycle c updates the accumulators at the end of cycle
c+7, so ``row_done`` comes in cycle c+8 after the last key. When passes run
back to back the next pass's first key overwrites the row at the end of that
same cycle, so the normalizer copies the row in the cycle of ``row_done`` or,
when no new pass has started, later. Outside that time the lane holds both
outputs at zero, so that the long nets to the normalizer switch once a row
and not on every key (run r19).

Normalizer interface
--------------------

=====================  ===  ===========  ============================================
signal                 dir  width        meaning
=====================  ===  ===========  ============================================
``row_done``           in   1            from lane 0; every lane finishes together
``row_acc``            in   LANES x 688  accumulators of all lanes, lane l from bit 688l
``row_sum``            in   LANES x 24   sums of all lanes, lane l from bit 24l
``pass_valid``         in   1            the sequencer issues the last read of a pass
``pass_rows``          in   2            rows that the pass produces, 1 to LANES
``pass_window_end``    in   1            the pass is the last of its window
``pass_error``         in   1            the pass's window is flagged
``result_free``        out  1            the result buffer is empty; a pass may start
``beat_valid``         out  1            a beat for the egress
``beat_ready``         in   1            the egress takes it
``beat_data``          out  64           four BF16 values
``beat_last``          out  1            last beat of the window
``beat_error``         out  1            window flag
=====================  ===  ===========  ============================================

The pass information is queued two deep in the normalizer and taken with the
rows. A row divides its 16 accumulators by its sum, one element a cycle
through a pipelined restoring divider that shares the row's divisor. Each
quotient carries the guard bit and a sticky bit for rounding to nearest even.

Ingress and sequencer interface
-------------------------------

The ingress owns the next buffers, the query ring's write pointer and the window
queue. The sequencer owns the current buffers, the ring's read pointer and the
ring's single port.

========================  ===  =====  =========================================================
signal                    dir  width  meaning
========================  ===  =====  =========================================================
``kv_write_valid``        out  1      write one token word into the next buffer of a level
``kv_write_level``        out  2      level 0 to 2
``kv_write_addr``         out  6      token
``kv_write_data``         out  256    key in bits 127:0, value in bits 255:128
``kv_window_ready``       out  1      the next buffers hold a closed window; held until the swap
``kv_window_tokens``      out  21     valid tokens of level L in bits ``7L+6:7L``, 0 to 64
``kv_window_error``       out  1      the closed window is flagged
``kv_swap``               in   1      the sequencer takes the closed window; the buffers of
                                      every level swap, and the next buffers are empty
``ring_write_valid``      out  1      a ring word is waiting in the write register
``ring_write_addr``       out  6      ring word
``ring_write_data``       out  256    query 2j in bits 127:0, query 2j+1 in bits 255:128
``ring_write_ready``      in   1      the ring took the write in this cycle
``ring_read``             in   1      the sequencer read one ring word, which is now free
``window_valid``          out  1      the window queue's head entry is valid
``window_query_count``    out  5      ``query_count`` of the head window
``window_received``       out  5      queries received, 0 to ``query_count``
``window_scale``          out  12     ``score_scale`` of the head window
``window_words``          out  4      ring words that the window owns, 0 or
                                      ``ceil(query_count/2)``, from the ring read pointer on
``window_error``          out  1      the head window is flagged by its query side
``window_pop``            in   1      the sequencer takes the head entry
========================  ===  =====  =========================================================

A window starts when the queue's head is valid, the next buffers hold a closed
window and the previous window has issued its last read. The sequencer then
pops the head and swaps the buffers in the same cycle, and flags the window if
either side flagged it. The window's words are read in order and each read
frees one. Queries with an index at or above ``window_received`` are fed to the
lanes as zero.

Wrappers
--------

==================  =========================================================================
module              ports
==================  =========================================================================
``xsa_sram``        ``clk``, ``ce``, ``we``, ``addr[5:0]``, ``wdata[255:0]``, ``rdata[255:0]``;
                    holds one ``fakeram7_64x256`` named ``u_macro``
``xsa_clock_gate``  ``clk``, ``enable``, ``test_enable``, ``gated_clock``; one ICG cell
``xsa_sync``        ``clk``, ``d``, ``q``; two flip-flops
==================  =========================================================================

Every unit has the inputs ``clk``, ``reset_sync_n`` (the synchronizer's output)
and ``scan_en``, and registers ``reset_sync_n`` on the free clock as its own
reset.

Memories
--------

Six SRAMs hold key-value tiles (key in bits 127:0, value in bits 255:128), one
token a word: level 0, 1 and 2, each with a current and a next buffer. The two
buffers of a level swap at a window boundary. The seventh SRAM is the query
ring, two queries a word (query 2j in bits 127:0), 64 words for up to eight
windows of 16 queries. The window queue beside it holds the configuration, the
received query count and the flags of up to eight windows in flip-flops.

Only the current level's buffer is read in a cycle, and the ingress writes only
next buffers and the query ring. Reads and writes therefore meet on one SRAM only
on the query ring, where the lane load wins and the pending write waits one
cycle in its register.

The SRAM model reads and writes at the rising edge when ``ce_in`` is high:
``we_in`` high writes ``wd_in``, low loads ``rd_out``. ``rd_out`` holds
otherwise. The Liberty view is a single one for every corner, so its timing
carries a 10% derate.

Clocks, reset and modes
-----------------------

There is one clock, ``clk``. Every unit and every lane has its own clock gate,
``xsa_clock_gate`` on an ICG cell, and synthesis infers gates for register
groups with an enable. An idle unit holds its outputs, so the lanes see no
toggles when no window runs. Every gate's enable is its functional enable or
its unit's reset, so that reset reaches a gated unit, and its test enable is
``scan_en``.

``rst_n`` passes through ``xsa_sync`` (two flip-flops on the free clock). Each
unit registers the synchronized reset once more and resets its logic
synchronously, since ASAP7 has no scan flip-flop with an asynchronous reset.
The synchronizer's output clears the ``s_axis_tready`` and ``m_axis_tvalid``
flip-flops directly, so no beat is taken or offered once reset is in effect.
This gives the latencies of the interface note: entry after the third edge,
exit at the fourth, and a minimum length of 8 cycles, which covers the
synchronizer, the unit reset registers and one clock of every gated unit with
margin.

============  ==================  ================  ============================================
mode          period              ``scan_en``       use
============  ==================  ================  ============================================
``func``      1.111 or 1.000 ns   0                 functional operation, 900 MHz or 1 GHz grade
``shift``     10 ns               1                 scan shift through eight chains
============  ==================  ================  ============================================

The layout is closed at 1.000 ns, and the sign-off of each grade judges that
one build at its own period (see "Release 2.0: the 1 GHz grade").

The eight chains are balanced and stitched after global placement, the flops
of one clock gate next to each other and in order of place, and no chain ends
on a synchronizer's first stage.

Clock tree
----------

The tree builder clocks the 9,194 registers and the 105 clock gates from
``clk``. The unit and lane gates sit one buffer below the root, each gated net
gets a tree of its own down to the inferred gates and the registers, and the
builder balances the gated branches against each other and against the free
clock's registers. The inferred gates stay. Without them every enabled
register would need a feedback multiplexer, also inside the accumulator and
running-maximum loops, which this architecture keeps free of extra logic.

The SRAMs are not left to the tree builder, which would give them a macro
tree of its own clocked far from the registers. Their clock pins are taken off
before the tree is built and get a branch of their own afterwards:

- a tap buffer beside the clock port or beside the root buffer of the tree,
- a feed of repeaters to the middle between the two escape channels, below
  the keep-out,
- one centre buffer for each macro row on the feed's last net, the north one
  just above the keep-out and the south one just above the south row,
- one leaf buffer beside each SRAM's clock pin, driven by its row's centre.

The tap and the number of repeaters set the arrival. A tap deeper in the tree
would load one subtree and move its registers against the rest, so only the
port and the root are tried, each with feeds of several lengths. In release
1.1 one centre drove all seven leaves through some 250 um of wire and the
north row came last, 8 ps after the south row at FF. With a centre a row the
north row arrives earlier and the south row much earlier, so the pins now lie
27 ps apart (run r15), all of them between 29 and 75 ps before the register
mean at FF. The spread itself costs nothing, since no path runs from one SRAM
to another. What an earlier pin costs is read hold at SS, which bounds the
lead (see below).

Insertion delay
~~~~~~~~~~~~~~~

The chip balances its clock to the registers' mean arrival from an ideal edge
at the macro's ``clk`` pin, as the Liberty views and the hand-off SDCs give it,
and adds its own driver's delay into that pin. The block's own reports (``make
clock-skew``) count the BUFx4 that the block's constraints put on ``clk``, 25.7
ps at SS and 12.0 ps at FF on release 1.1. Every later layout must keep both
within 5 ps of release 1.1 (``make clock-dropin``):

=======================  ========================  ==================
register mean            ideal edge, late / early  with the driver
=======================  ========================  ==================
SS, release 1.1 (r13)    239.1 / 203.1 ps          264.9 ps
FF, release 1.1 (r13)    160.2 / 137.0 ps          172.2 ps
=======================  ========================  ==================

The root buffer (BUFx24, SLVT) and the SRAM branch's tap buffer, the two loads
of the ``clk`` net, stay as in release 1.1, so the pin's load and the driver's
delay are unchanged. Trimming the root's size was tried and taken out: it
changed the pin's load, so the driver's delay moved by 2.8 ps at SS and the
two frames parted, and the placement estimate of the tree stage missed the
final means by 0 to 4 ps at FF and 13 to 18 ps at SS from one layout to the
next. The tree as built landed within 4 ps of release 1.1 in both frames in
releases 2.0 and 2.1 (runs r15, r16).

From release 3.0 the tree varies more from one netlist to the next: the spare
flip-flops are sinks spread over the whole core, and the power-priced netlist
has 98 clock gates with a tree behind each. On the layouts of run r19 the tree
as built landed from 9 ps early to 20 ps late from an ideal edge. The tree
stage therefore tries chains of buffers between the clock pin and the root
(none, one BUFx24 or one BUFx12f at the pin, all SLVT) and keeps the one whose
mean, read at the tree stage, lies nearest its targets. The chain stands at
the pin, so the ``clk`` net keeps two buffer inputs (the chain's buffer in
place of the root, and the SRAM tap). On the release 3.1 layout (run r21) the
tree as built came out 15 ps early at SS and the BUFx24 chain 9 ps late; the
BUFx12f chain lies between them and is kept. Its input is smaller than the
BUFx24's, so the driver's share is 21.6 ps at SS and 10.5 ps at FF against
release 1.1's 25.7 and 12.0 ps, and both frames stay within 5 ps of release
1.1. The targets (268.0 ps at SS and 178.5 ps at FF
late, with the driver, at the tree stage) were read from a layout with the
chain whose final means matched release 1.1. The tree's buffers are BUFx16f,
which keeps the tree as built early enough for the chain; with BUFx12 it came
out 20 ps late on the final netlist.

SRAM clock offset
~~~~~~~~~~~~~~~~~

The SRAM's view asks 50 ps of hold at every input and at every corner, so the
write data, address and enables must reach the SRAM later than its clock by
that much. A register launches them at its own clock arrival plus its clock to
output, so the SRAM clock must arrive earlier than the launching registers.
Hold binds at FF, where the whole tree is about 35% shorter than at SS, so the
offset is derived there. The offset is counted between late arrivals, against
the registers' mean, as the reports give them, and applies to each pin, so
the latest SRAM pin binds. For a bare register-to-pin path it comes to:

==========================================================  ===========
term at FF                                                  ps
==========================================================  ===========
SRAM input hold                                             50
hold uncertainty                                            8
late less early arrival of the launching register           22
SLVT scan flip-flop clock to output, early                  -22
offset for a bare register-to-pin path                      58
==========================================================  ===========

The early arrival in the third row is the timer's own. On the final layouts
it reads 14 to 15% below the late one at the registers (a late over early
ratio of 1.171 on release 1.1 and 1.163 on release 2.0), more than the two 5%
derates, since the early side also sees the sharper slews of its faster
stages. The tree stage estimates FF late arrivals from early ones with a ratio
of 1.17. The flow aims the latest pin at 60 ps, 2 ps above the derivation.

The branch cannot come that early. The SRAMs lie at the far corners of the
die from the clock pin, behind about 200 um of feed. With a centre a row the
north row, the latest, arrives about 35 ps before the register mean at FF and
the south row 58 to 61 ps before it (run r15). The script keeps the branch
whose latest pin comes earliest without passing the offset. Nearly every
write-data bit also passes an inverter and a net shared by six SRAMs, worth 15
to 50 ps at FF, which covers the rest: no SRAM input needs a hold buffer on
release 2.0.

The lead is bounded from above by the read path's hold at SS. At SS the
branch arrives about 100 to 115 ps before the register mean, because its
wires do not slow down with the corner as the cells do, and the SRAM's early
read delay is still its one view's 218 ps less the 10% early derate, 196 ps.
The query SRAM, the earliest pin, keeps 43.7 ps of read hold at SS into the
ring registers and 103.8 ps at FF (run r15). Each picosecond of lead at FF
costs about 1.6 ps of that hold at SS, so the earliest pin may lead by at most
75 ps at FF, which leaves about 20 ps. The script refuses a branch that passes
it, and ``make clock-dropin`` holds every pin between 29 and 75 ps. The SRAM
input setup at SS keeps more than 360 ps at 1.000 ns.

Skew on the worst paths
~~~~~~~~~~~~~~~~~~~~~~~

The worst setup paths run from key-value line and softmax registers to the
product and accumulator registers of the lanes. Their launch and capture
branches part right below the root (key-value unit against a lane) or below
the lane's gate (softmax against accumulator). With the derates removed, the
two ends of each of the ten worst paths lie within 5 ps of each other
(``make worst-paths``, column nominal), so the tree is balanced there and the
inferred gates cost these paths nothing.

What such a path loses between its late launch and its early capture at SS
(the skew column, 35 to 45 ps) is the early and late reading of 220 to 270 ps
of tree on each side, about 12% apart. The reconvergence credit returns the
part that the two ends share, so the path's net loss to the clock is 15 to
30 ps, the larger where the ends part at the root. Balancing cannot remove
it. It would take a shorter tree, more shared tree (the key-value unit and
the lanes under one buffer of their own), or skew on purpose on the capture
leaves, which the FF hold of these registers (7 to 10 ps) limits.

Hold margins
~~~~~~~~~~~~

Hold is repaired three times: after the tree, after global routing and in the
ECO on the routed layout. The release asks for +5 ps of hold at FF at
sign-off. The ECO's margin is that plus the largest gap between the flow's
last extraction and the sign-off on any end that the flow leaves within 15 ps
of zero (``make hold-gap``), rounded up. The tree and global-route margin lies
above the ECO's by the worst drift from the global-route estimate to the
extracted wires (2.9 ps), so that the ECO has little left to pad. The run
records give the measured gap and drift.

Floorplan
---------

=================  ==========================================================================
item               place
=================  ==========================================================================
outline            1.6:1 at 53% starting utilization, frozen at RTL freeze
                   (238.464 x 149.040 um)
SRAM orientation   R0 or MY only, so the M4 pins stay on a vertical edge and the M4 supply
                   stripes cross the M5 straps; never rotated by 90 degrees
north row          flush with the north edge from the west: level 0 pair, then level 1
                   pair, each pair mirrored so that both pin edges face one vertical escape
                   channel of about 20 um
south row          flush with the south edge from the west: level 2 pair around its channel,
                   then the query SRAM with its pins facing east into its own channel
keep-out           20 x 20 um centred at 35% of the width and 60% of the height; no cells
                   and no M1 to M4 shapes within the edge margins, rails and via stacks
                   included
access window      1.152 um square at the centre of the keep-out; no M5 to M7 shapes
                   within the edge margins
ingress            west edge, pins on M4 and M6
read select        central channel, south of the keep-out, between the escape channels
lanes              east of the ingress; planned as lane 0 north and lane 1 south, placed
                   by stage (see the picture below)
normalizer,        east edge, pins on M4 and M6
egress
south pins         east of the south SRAM row, clock in the middle of the group
=================  ==========================================================================

The power grid is M1 and M2 rails, M5 and M6 straps, and M7 straps that are
the macro's supply pins. The chip grid owns M8 and M9, and signals stop at M7.
The SRAMs join the grid from M4 to M5. IR drop is judged from feed points at
the crossings with the chip's M8 straps, at the pitch given in the integration
notes.

.. image:: images/xsa_units.png
   :width: 700

The picture shows the placed cells of the final layout by unit, with the SRAMs
named and the keep-out and the escape channels outlined. It is drawn by
``flow/unit_picture.py`` from the placed DEF (``make doc/images/xsa_units.png``).

The placement follows the data flow from west to east. The ingress sits at the
west edge between the two SRAM rows, beside its pins and the level 2 and query
SRAMs that it writes. The key-value broadcast runs along the south side of the
north row, where the level SRAMs' channels open, and hands each key to both
lanes. The score arrays come next, lane 0 west of the keep-out and lane 1 east
of it. The accumulators of both lanes fill the east half, interleaved with the
normalizer that takes their sums, and the egress ends the flow at the east edge.
The plan put lane 0 north of lane 1. The placer split the lanes by stage
instead, so that a lane's score array and its accumulators lie apart, joined
by the small softmax stage. Both lanes read the same broadcast key and feed the
one normalizer, and nothing in the netlist pulls a lane's stages to one side.

Utilization
-----------

The floorplan check (``checks/check_floorplan.py``, ``make check-floorplan``)
types the specification's figures: a 1.6:1 outline, the 20 x 20 um keep-out
centred at 35% of the width and 60% of the height, and 53% starting
utilization. It places the keep-out from them, and the flow's settings
``aspect_ratio``, ``keepout_size``, ``keepout_x_share``, ``keepout_y_share``
and ``start_utilization`` must equal them.

The starting utilization is the synthesized standard-cell area (the synthesis
unit table) and the seven SRAMs over the die. The outline's height is rounded
up to whole steps of 2.16 um, so the die is at most one step taller than the
exact outline, and the starting utilization lies between 53% times
((H - 2.16) / H) squared and 53%, where H is the die height: 51.47% to 53.00%
for the base (H = 149.040 um) and 51.60% to 53.00% for the derivative
(H = 162.000 um).

The layout holds cells that the synthesized netlist has not. The check allows
the utilization of every placed cell but fill, SRAMs included, from the lower
bound above up to 53% plus the flow's additions below, in points of the die
area (measured figures of run r21). A scan flip-flop takes 0.073 um2 more
than the flip-flop that it replaces (SDFHx1 0.3645 um2, DFFHQNx1 0.2916 um2).

===============================================  =======  ==========  =========
addition                                         base     derivative  allowed
===============================================  =======  ==========  =========
scan flip-flops, +0.073 um2 a register           1.89     2.10        2.2
tap cells by the tap rule                        0.30     0.30        0.3
spare cells (at most 2% of the standard cells)   0.23     0.26        0.5
buffers of placement                             0.55     0.76        1.0
**up to placement: at most 57.0%**               55.8%    55.1%
clock tree                                       0.38     0.43        0.6
hold buffers (at most 2,600, 0.079 um2 each)     0.33     0.43        0.8
port buffers                                     0.03     0.03        0.1
**from the clock tree on: at most 58.5%**        56.7%    56.1%
===============================================  =======  ==========  =========

Keep-out edge and access window
-------------------------------

The chip puts its thermal sensor and process monitor in the keep-out and draws
its own M1 to M4 shapes there, up to the edge. A shape of the macro nearer the
edge than the spacing that the technology LEF asks beside such a shape is then
a fault at chip level, even though the block's own checks pass. The margin of each layer is the largest spacing that a chip
shape at the edge can call for:

- M4 to M7 have a wide-metal rule of 0.072 um beside any shape wider than the
  minimum (0.024 um on M4 and M5, 0.032 um on M6 and M7). The chip may draw
  shapes as wide as the keep-out, so the margin is 0.072 um. This is more than
  their line-end rules (0.040 um end to end, 0.048 um ahead of a line end).
- M1 to M3 have no wide-metal rule, but the rails of the cut rows end at the
  keep-out's west and east edges. A line end needs 0.031 um ahead of it (the
  end-to-end spacing of M2 and M3, the end-of-line keep-out of M1), so the
  margin is 0.031 um rather than the plain 0.018 um.

=====  ===========  ===========
layer  plain (um)   margin (um)
=====  ===========  ===========
M1     0.018        0.031
M2     0.018        0.031
M3     0.018        0.031
M4     0.024        0.072
M5     0.024        0.072
M6     0.032        0.072
M7     0.032        0.072
=====  ===========  ===========

The rows through the keep-out stop at the M1 margin, rounded outward to the
site. The rail that runs along the south edge stays, 0.035 um from it, but
keeps no via stack under the M5 straps there, since their M4 pads would lie
0.032 um from the edge.

The chip reaches the sensor from above, through the macro's M5 to M7. The grid
leaves an area of about 5.1 x 4.7 um free of straps around the centre of the
keep-out, between the M5 straps at 81.55 and 86.64 um, the M6 straps at 87.44
and 92.17 um and the M7 strap at 87.13 um. The access window is the middle of
that area, 1.152 um square, a whole number of tracks on each layer (24 on M5,
18 on M6 and M7). It takes 81 stacked vias at twice the M6 and M7 pitch, and
no route of the macro crosses it. The window can grow to the strap-free area
without a change of the grid.

Budgets
-------

- Timing: 1,111 ps at 900 MHz, or 1,000 ps at 1 GHz, less 30 ps of setup
  uncertainty, 5% OCV, and the clock to output and setup of a scan flip-flop
  leave about 900 or 790 ps of logic at SS. The SRAM's 218 ps read ends at the
  select register beside it. The ingress inputs leave about 600 or 490 ps to
  their first register, and the egress ready about 500 or 390 ps.
- Area: the first synthesis gave 19,500 cells a lane and 15,100 of shared
  logic, 54,100 standard cells at two lanes, and placement brought the block
  to 60,200 cells with taps and repair buffers. The plan had estimated 48,600
  at synthesis. Two lanes remain nearest the planned size (three would give
  about 81,700 placed cells), so ``LANES`` is 2. The run records keep the
  counts by unit.
- Power: idle at most 15% of full load, so every unit is gated and at most 5%
  of the flip-flops run on the free clock. A quarter-rate load at most 40%.
  SRAMs are budgeted at 1.5 mW each for IR.
- Threshold voltage: LVT as the base, SLVT at most 28% of cells.

RTL freeze
----------

The RTL is frozen at commit 083fa6a, the last change being the egress reset
fix that the four-state reset run called for. The frozen netlist has 53,928
synthesized standard cells (7,916.0 um2) and the seven SRAMs (10,892.7 um2).
At 53% starting utilization and 1.6:1 this gives the frozen outline:

==============  ===============
item            value
==============  ===============
die width       238.464 um
die height      149.040 um
die area        35,540.7 um2
aspect ratio    1.600
==============  ===============

The die equals the core. The height is rounded up to a whole number of rows
and M4 tracks, so the starting utilization is 52.9%. From now on an RTL change
needs a reason from a report, a review or a failing test, and is recorded in
the run records, and the outline stays as frozen.

Release 2.0 changes no RTL. The diagnosis at 1.000 ns (run r14) found that
synthesis and layout at the new period close it, so no line of the 1.000 ns
report calls for an RTL change (see "Release 2.0: the 1 GHz grade").

Release 2.0: the 1 GHz grade
----------------------------

Release 2.0 adds a faster grade of the same macro. The 900 MHz sign-off of
the specification stays in force, and the macro stays a drop-in for release
1.1: the outline, the keep-out, the pin names, sides, layers and places, the
SRAMs and their places, ``LANES`` = 2 and the registers' mean clock arrival.

Grades
~~~~~~

Each grade is a sign-off configuration of its own, and both judge one build:

=====================  ===========  ================================================
configuration          ``func``     limits
=====================  ===========  ================================================
``signoff/xsa.toml``   1.111 ns     ``signoff/xsa.limits.toml``, the specification's
``signoff/xsa_1ghz``   1.000 ns     ``signoff/xsa_1ghz.limits.toml``, the same with
``.toml``                           the ``func`` period at 1.000 ns
=====================  ===========  ================================================

The constraints take the functional period in ps from ``FUNC_PERIOD``, which
each configuration sets for both modes, so that the ``rst_n`` bound of one
functional clock follows the grade in shift mode too. Synthesis and layout
run at 1.000 ns. The hand-off SDCs are written for each grade and corner, with
the period as a number, and the power runs pass the bench each grade's period.

Budget at 1.000 ns
~~~~~~~~~~~~~~~~~~

In the worst-path report's own terms (``make worst-paths``, whose logic column
holds the clock to output), the worst path of release 1.1, the value line
into a lane-1 product, has 1,000 - 30 ps of uncertainty - 27.1 ps of net
clock loss = 942.9 ps for logic, wire and setup. It needs 984.0 + 6.0 + 18.0
= 1,008.0 ps, so it misses by 65 ps, and the next nine are alike. The port
budgets are absolute, so a port path loses the whole 111 ps, but none of them
fails at 1.000 ns (run r14).

Where the time comes from
~~~~~~~~~~~~~~~~~~~~~~~~~

The release 1.1 layout timed at 1.000 ns (run r14) has 1,114 failing
endpoints by the flow's extraction, all inside the lanes and the normalizer:
the A1 products behind the value line (634, worst -65.0 ps), the A2 loops
behind the registered rise and the accumulators themselves (314, -64.4 ps),
the divider's remainder steps (120, -61.1 ps), the score's final add and
scale (45, -64.4 ps) and one ingress register (-37.4 ps). No port and no SRAM
pin fails. Each fix was costed before it was chosen:

=====================================  ============  ==========  ==============
fix                                    cells         registers   power at 1 GHz
=====================================  ============  ==========  ==============
synthesis and layout at 1.000 ns       +1,468 synth  0           measured, r15
value line's last register, one copy   +128          +128        +0.24 mW
at each lane in place of the shared
one
four copies of the decoded shift       +86           +86         +0.16 mW
selects a lane (A2 loops)
radix-4 divider step, three times the  about +530    +130        small (idle
divisor carried                                                  between rows)
one more score stage                   about +100    +100        +0.19 mW
parallel-prefix accumulator adders     about +6,400  0           not estimated
=====================================  ============  ==========  ==============

Power is counted at about 1.9 uW for a register that clocks on every key at
1 GHz, so 0.24 mW is 0.24 pJ more a cycle. The first fix costs no register,
is not multiplied by 32, and was measured first: synthesis at 1.000 ns
chooses faster adders and gives SLVT where the paths need it, and the first
layout at 1.000 ns closed at +44.9 ps of setup at SS and +8.5 ps of hold at FF
by the sign-off's slack check, with the release 1.1 RTL. The others are then
called for by no failing path and are not built.

Pipeline and lane interface
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Nothing changes. Every stage of the pipeline table, the loops (one key a cycle,
enables as clock gates), the lane interface table and the 1,536-cycle window
hold at both periods, so the locked bench and its cases judge both grades
alike.

Physical changes
~~~~~~~~~~~~~~~~

- The stream pins keep release 1.1's places from a pin plan
  (``flow/pin_plan.tcl``, generated by ``make pin-plan`` from the release 1.1
  abstract built from its commit), since the pin placer would place them
  anew for the new netlist. ``make lef-dropin`` compares the abstract with
  release 1.1's.
- The SRAM branch has a centre buffer for each macro row (see "Clock tree").
- The tree's root and the ``clk`` net stay as in release 1.1, and ``make
  clock-dropin`` holds the register means and the SRAM leads (see "Insertion
  delay").
- The view scripts read the extracted parasitics ahead of the constraints, so
  that their reference register is chosen on the extracted tree.

Release 2.1: spare cells
------------------------

Release 2.1 puts clusters of spare gates into the base layers, so that a fix
found after the chip's base masks are made can be built in metal alone. The
drop-in of release 2.0 holds: outline, keep-out, pins, SRAMs and their places,
``LANES`` = 2 and the registers' mean clock arrival. The RTL does not change.

Clusters
~~~~~~~~

Each cluster is one stretch of row, 6.156 um wide and 1.662 um2, with these
cells in this order:

======  ==========================  =====  ================================
kind    cell                        count  use
======  ==========================  =====  ================================
inv     ``INVx1``, ``INVx2``        2      inversion, small repair
buf     ``BUFx2``                   2      delay, fanout
nand    ``NAND2x1``, ``NAND2x2``    2      product terms
nor     ``NOR2x1``, ``NOR2x2``      2      sum terms
ao      ``AO21x1``                  1      a term joined to a sum
oa      ``OA21x2``                  1      a sum joined to a term
sel     ``AO22x1``                  1      2:1 select with an inverter
xor     ``XOR2x1``                  1      compare, toggle
flop    ``SDFHx1``                  1      one register
tie     ``TIELOx1``                 2      hold the 28 inputs low, 14 each
======  ==========================  =====  ================================

All are LVT (``_ASAP7_75t_L``). The instances are named
``u_spare_<column>_<row>_<kind><n>`` and the tie nets
``u_spare_<column>_<row>_tie<n>_low``. Every input is on a tie net of its own
cluster and every output is open, so the gates draw leakage only. From
release 3.0 the flip-flop's clock pin is on ``clk`` from the floorplan on, so
that the tree clocks it as a sink of the ungated branch and a fix in metal can
use it by rewiring D and Q alone; its D, SI and SE stay tied low. The tie
cells and tie nets are marked dont-touch from the floorplan, since the repairs
would otherwise give each input a tie cell of its own away from the cluster.
The flip-flops take the mark right after the tree is built, because the tree
builder stops at a dont-touch sink.

Grid
~~~~

The clusters are placed by ``flow/floorplan.tcl``, after the taps and before
global placement, as fixed cells, so the logic places around them. The grid
has a pitch of 26.0 um in x and 18.9 um (70 rows) in y, with the first centre
at (13.15, 9.45) um, which puts the west edge of the sixth column just east of
the south-east escape channel. A grid point whose cluster would fall in an
SRAM, its 2 um halo, an escape channel or the keep-out moves to the nearest
free stretch of row within 10 um, or is dropped.

- Reach. In open rows the farthest point from a cluster's box is
  (26.0 - 6.156) / 2 + 18.9 / 2 = 19.4 um along the routing axes, which
  leaves 5.6 um of the 25 um target for the moves around obstacles. Registers
  that the placer puts into an escape channel are up to 20 um across it from
  the nearest cluster, so the target is held on the final placement by
  ``checks/spare_cells.py``, not by the grid alone.
- Count. Of 9 columns and 8 rows, 22 points fall in the SRAM rows, the
  channels or the keep-out and are dropped, which leaves 50 clusters of 15
  cells, 750 cells and 83.1 um2.
- Share. The spares take 0.9% of the standard-cell area (9,137 um2 at
  placement), inside the target of 0.5 to 2%.

Scan and the flow's checks
~~~~~~~~~~~~~~~~~~~~~~~~~~

The spare flip-flops are in no scan chain, since their D and SI are tied low
until a fix uses them; the interface note's scan section covers every functional
flip-flop. The flow's scripts that meet every flip-flop leave the spare name
pattern out and say so in their logs: the scan stitch (which traces each clock
pin to ``clk``), the constrained-endpoint check (``check_setup -no_clock``,
which lists the 50 spare clock pins), the floorplan check (scan flip-flops in
no chain), the scan view, and the register clock means of the tree stage,
the final report, the SRAM clock logs and the skew check. ``make
scan-stitch-selftest``, ``make constrained-selftest`` and ``make
check-floorplan-selftest`` show that a functional flip-flop clocked by a tie
cell, or left out of the chains, still fails.

Drop-in
~~~~~~~

The pin plan, the SRAM branch with a centre a row, the tree's root and the
repair settings stay those of release 2.0, and timing, hold and the insertion
delay are closed again on the new placement. Had the registers' mean arrival
moved by more than 5 ps, it would be set below the root, by the sizes of the
first level or a delay ahead of the register branch, never by the root's load
on ``clk`` (D39).

Metal-only fix
~~~~~~~~~~~~~~

A fix after the base masks is a stage of its own, ``flow/metal_eco.tcl``
(``make metal-eco``), after the finish stage. ``flow/eco.tcl`` stays the
post-route repair, which adds, resizes and moves cells and gives the FF hold
margin (D48). The stage:

- reads the final database of the layout that it mends, after fill, with its
  SPEF, and first compares the sha1 of that layout's final DEF with the
  release's record;
- applies a committed list of pin connections (``net NAME`` creates a net,
  ``connect INSTANCE PIN NET`` moves a pin onto a net), lifting the
  dont-touch mark of the spares and tie nets that it rewires, and refuses a
  net with two drivers or with loads and no driver;
- compares every cell's master, place and orientation before and after, and
  fails on any change;
- reroutes the nets that it touched (incremental global route, the touched
  nets' wires destroyed, detailed route) with every other wire in place;
- compares the wires and vias of every net with the start, lists every net
  whose wiring differs, and fails when one of them is on the clock network
  (D50); ``make metal-eco-selftest`` shows that failure on a list that moves
  a register's clock pin;
- runs the finish stage's checks (antennas, placement, supplies, wiring,
  the router's DRC and ``check_drc``) and writes the database, DEF, netlist
  and SPEF in a build folder of its own, from which the GDS, the views and
  the clock drop-in check are made by the main layout's scripts.

In release 2.1 a spare flip-flop's clock pin was tied low, so it could serve
only a fix that joined that pin to a leaf of the tree, which rewires a clock
net and is refused by the stage, and the spares of release 2.1 served fixes in
combinational logic alone. From release 3.0 the spare flip-flops are clocked
by the tree, and a fix uses one by rewiring its D and Q.

Release 4.0: the three-lane derivative
--------------------------------------

The derivative ``xsa_l3`` is the same RTL at ``LANES`` = 3, hardened as a
second macro beside ``xsa``. A window of 16 queries takes six passes of 192
keys in place of eight, so it sustains one window every 1,152 cycles against
the base's 1,536. The top ``xsa_l3`` has the ports of ``xsa`` exactly and holds
one instance of ``xsa`` (``u_xsa``), so every unit's instance lies one level
lower, and the flow and checks take that prefix from the level's settings
(``flow/levels/xsa_l3.tcl``). It has the specification's grade alone: clock,
modes, uncertainties, OCV and port budgets are those of ``xsa`` at 1.111 ns,
and the flow closes at that period.

Function at three lanes
~~~~~~~~~~~~~~~~~~~~~~~

In pass p lane i holds query 3p + i. The loader pads the window to 18
queries, the last two with zero data, and the sixth pass holds query 15 in
lane 0 alone: the sequencer's count runs 16, 13, 10, 7, 4, 1, the pass's row
count is three in the first five passes and one in the last, and the
normalizer drains as many rows as that count and ends the window after the
first. Lanes 1 and 2 still compute in the last pass, and their rows are
copied into the result buffer, but no beat is made from them and they hold
nothing past the pass.

The normalizer's row index is two bits wide at three lanes, so code 3 lies
past the last row of the result buffer. It is never reached, but an indexed
read past the end leaves an unknown for the equivalence proof. Above two lanes
the row is chosen by an explicit select that falls back on row 0; at two
lanes the indexed read stays as it was, so the base's netlist is unchanged
(D64). No other index sized by ``LANES`` can point past its end.

Size
~~~~

The first synthesis of the derivative (run r20) gave 77,554 standard cells
(10,881.1 um2), against about 76,000 in the plan, and 83,289 placed cells
without taps against 82,000. A lane is 19,700 to 19,900 cells, a little under
the base's 20,300 because the derivative closes at 1.111 ns and the base at
1.000 ns. The shared logic grows by one result-buffer row in the normalizer
(712 registers) and one key broadcast register (132), and the top level
holds 2,627 buffers and inverters of the flattened netlist.

Outline
~~~~~~~

The outline follows the base's rule: the synthesized cell area and the seven
SRAMs over 0.53, at 1.6:1, the height rounded up to a whole number of rows
(0.27 um) and M4 tracks (0.048 um), that is to 2.16 um steps, and the die equal
to the core.

==============================  =========================================
step                            value
==============================  =========================================
cells and SRAMs                 10,881.1 + 10,892.7 = 21,773.8 um2
core at 53%                     41,082.6 um2
height                          sqrt(41,082.6 / 1.6) = 160.239 um, rounded
                                up to 162.000 um
width                           1.6 x 162.000 = 259.200 um on the site grid
die area                        41,990.4 um2
starting utilization            51.9%
==============================  =========================================

The outline is frozen at 259.200 x 162.000 um. The rounding of the height
costs 1.1 points of starting utilization, as the rule gives it.

Floorplan
~~~~~~~~~

The SRAM rows keep the base's arrangement, orientations and escape channels,
flush with the north and south edges from the west, so the north row now
starts at 115.2 um. The keep-out lies at 80.72 to 100.72 um by 87.20 to
107.20 um, 8.0 um below the north row and 40.4 um above the south row, and
clear of every channel.

At the base's M6 strap offset (0.513 um) a VSS strap would cross the access
window, which is centred at 97.20 um. No M6 offset clears both the window and
every stream pin of the base's plan, so the derivative's M6 straps and its
stream pins move up together by 1.92 um, ten steps of four M4 and three M6
tracks. Each pin then stays on its tracks and as far from the straps as in
the base (0.087 um at least), and the nearest M6 strap lies 1.71 um from the
window. The M5 and M7 straps keep the base's offsets and clear the window by
0.74 um and more. The east pins follow the new edge at 259.2 um, and the south
pins stay east of the south SRAM row with ``clk`` in the middle of the group.

The spare grid, kinds, reach and share are the base's: 68 clusters of 15
cells, 0.90% of the standard-cell area, every register within 19.2 um of a
complete cluster, and each spare flip-flop clocked by the tree (run r21). The eight scan
chains hold 1,509 or 1,510 flip-flops each.

The three lanes place by stage as in the base: the score arrays in the
middle band west of the keep-out and beside it, where the key broadcast
reaches them, and the accumulators east, interleaved with the normalizer's
result buffer (``doc/images/xsa_l3_units.png``, ``make LEVEL=xsa_l3
doc/images/xsa_l3_units.png``).

.. image:: images/xsa_l3_units.png
   :width: 700

Clock tree
~~~~~~~~~~

The tree, the SRAM branch, the buffers and the margins are the base's. The
derivative balances to no earlier release, so no chain stands between the
clock pin and the root and the registers' mean is the tree's own.
