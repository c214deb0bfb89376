Integration notes
=================

The chip places four copies of the ``xsa`` macro, one per camera group. Each
copy is a flat hard macro with its own clock, reset and scan pins. These notes
give what the chip level needs to place, connect, power, time and test it.
Figures come from the layout of the release (see the README) unless a run is
named.

Macro
-----

===================  ==========================================================
item                 value
===================  ==========================================================
outline              238.464 x 149.040 um (1.6:1), the die equal to the core
orientation          built in R0; the chip may place it in any orientation
                     that keeps its rows on the chip's row grid
signal layers        M1 to M7; nothing of the macro lies above M7
supply pins          VDD and VSS straps on M7, vertical, 10.8 um pitch
keep-out             20 x 20 um at (73.462, 79.424) to (93.462, 99.424) um,
                     free of cells and of M1 to M4 shapes within the edge
                     margins below; the chip places its thermal sensor and
                     process monitor there
access window        1.152 um square at the keep-out's centre, (82.886,
                     88.848) to (84.038, 90.000) um, free of M5 to M7 shapes
                     within the edge margins
===================  ==========================================================

Keep-out and access
-------------------

The chip draws its own cells and M1 to M4 shapes inside the keep-out, up to its
edge. Every shape of the macro keeps at least the margin below from the edge,
so that a chip shape at the edge, however wide, meets the technology's spacing
rules. The margins are derived in the architecture note (section Keep-out edge
and access window).

=====  ===========  =====================================================
layer  margin (um)  what the macro has near the keep-out
=====  ===========  =====================================================
M1     0.031        cut rows and rails, ending at the margin
M2     0.031        rails and signal routes
M3     0.031        signal routes
M4     0.072        signal routes; no grid via stack
M5     0.072        straps and routes around the keep-out, none over the
                    access window
M6     0.072        straps and routes, none over the access window
M7     0.072        supply straps, none over the access window
=====  ===========  =====================================================

Above the keep-out the macro keeps M5 to M7 for its own straps and routes,
except over the access window. The straps there are (centre lines, VSS then
VDD of each pair, in um):

- M5, 0.12 um wide, vertical: x 75.900/76.092, 81.300/81.492, 86.700/86.892,
  92.100/92.292
- M6, 0.288 um wide, horizontal: y 81.513/81.897, 86.913/87.297,
  92.313/92.697, 97.713/98.097
- M7, 0.544 um wide, vertical: x 76.600/77.272, 87.400/88.072

Signal routes of 153 nets on M5, 238 on M6 and 114 on M7 cross the keep-out
outside the window (counted on the layout of run r10, whose floorplan and grid
the release keeps). The chip reaches the sensor from its M8 through
that window with a stack of vias down to M4, which needs no route of its own on
M5 to M7. The window is a whole number of tracks on each layer (24 on M5, 18
on M6 and M7) and holds 81 stacked vias at twice the M6 and M7 pitch. The grid
leaves an area of about 5.1 x 4.7 um around it free of straps, so a later
release can widen the window without a change of the grid. The window takes about 0.01% of the track
capacity of M5 to M7, and a build without it showed no better slack or
overflow than the differences that any new placement brings (run r10).

The LEF abstract shows this. ``write_abstract_lef -bloat_occupied_layers``
blocks every used layer over the whole die, so the views stage cuts out of each
obstruction the keep-out on M1 to M4 (and on the implant layers) and the access
window on M5 to M7. ``make check-lef`` reads the LEF back in a fresh session
with the technology LEF and fails on any obstruction or pin shape that meets the
keep-out on M1 to M4, and on M1 to M4 left open just outside it. On the release
layout it reports none (run r09 gives the method and the self-test).

Pins
----

==================  =========  =====  =========  =====
port                direction  width  layers     edge
==================  =========  =====  =========  =====
``s_axis_tdata``    input      128    M4, M6     west
``s_axis_tuser``    input      7      M4, M6     west
``s_axis_tlast``    input      1      M4         west
``s_axis_tvalid``   input      1      M6         west
``s_axis_tready``   output     1      M4         west
``m_axis_tdata``    output     64     M4, M6     east
``m_axis_tuser``    output     1      M6         east
``m_axis_tlast``    output     1      M6         east
``m_axis_tvalid``   output     1      M4         east
``m_axis_tready``   input      1      M6         east
``clk``             input      1      M5         south
``rst_n``           input      1      M5         south
``scan_en``         input      1      M5         south
``scan_in``         input      8      M5         south
``scan_out``        output     8      M5         south
==================  =========  =====  =========  =====

The table is printed by ``make check-pins``, which also holds the LEF and both
Liberty views to the same ports, directions and widths.

Timing at the pins
~~~~~~~~~~~~~~~~~~

The Liberty views time the macro from its ``clk`` pin, with the clock tree
inside. They hold no period, so both grades use the same views. The worst
figure of each group, in ps from the rising edge at the pin:

============================  ===============  ===============
figure                        SS               FF
============================  ===============  ===============
``s_axis_tdata`` setup        15.2             -20.1
``s_axis_tdata`` hold         142.7            109.2
``s_axis_tvalid`` setup       120.0            36.0
``m_axis_tready`` setup       73.4             11.1
``m_axis_tready`` hold        120.5            103.3
``m_axis_tdata`` out, late    396.4            244.1
``m_axis_tdata`` out, early   312.1            200.1
``s_axis_tready`` out, late   532.8            316.6
``scan_out`` out, late        484.6            304.4
``scan_in`` hold              137.1            108.4
============================  ===============  ===============

``s_axis_tready`` leaves about 160 ps later at SS than in release 1.1, through
small inverters that repair placed after its flip-flop. Its port budget is
still met at both grades by the sign-off's timing.

Each view was read in a fresh timing session with the hand-off SDC and a top
that puts the macro between registers, and every port figure (872 at each
corner) agreed with the block's own timing on the final layout within 5 ps
(``make check-liberty``).

The port budgets of the specification count from the mean clock arrival at
the macro's registers. The chip balances its clock to the mean from an ideal
edge at the macro's ``clk`` pin, which the Liberty views and the hand-off SDCs
carry, and its own timing adds the delay of its driver into that pin. The
block's own reports (``make clock-skew``) count instead the BUFx4 that the
block's constraints put on ``clk``, 21.6 ps more at SS and 10.5 ps at FF.

=========================  ==================  ==================  ==================
mean register clock        release 1.1         release 3.0         release 3.1
=========================  ==================  ==================  ==================
SS, ideal edge, late       239.1 ps            240.2 ps            240.7 ps
SS, ideal edge, early      203.1 ps            204.0 ps            204.8 ps
FF, ideal edge, late       160.2 ps            163.8 ps            164.9 ps
FF, ideal edge, early      137.0 ps            139.7 ps            140.8 ps
SS, with the BUFx4         264.9 ps            263.3 ps            262.3 ps
FF, with the BUFx4         172.2 ps            174.8 ps            175.4 ps
=========================  ==================  ==================  ==================

A chip balanced to release 1.1 needs no change: every mean of release 3.1
lies within 4.7 ps of it (``make clock-dropin``). The ``clk`` pin drives two
cells, a BUFx12f at the pin, which drives the wire to the tree's root, and the
SRAM branch's tap; the BUFx12f's input is smaller than release 1.1's BUFx24
root, so the driver's share is 4.1 ps less at SS. On the final layout with
its extracted parasitics (``make clock-skew``):

=======================  ===========  ===========
clock at the registers   SS           FF
=======================  ===========  ===========
mean, with the BUFx4     262.3 ps     175.4 ps
port registers, mean     264.3 ps     178.4 ps
spread, all registers    33.0 ps      27.3 ps
spread, port registers   20.8 ps      15.8 ps
=======================  ===========  ===========

Both stream ports are register slices, so no path runs through the macro from one
port to another.

Points to note:

- ``rst_n`` is bounded inside the block by a maximum delay that ignores clock
  latency, which Liberty cannot hold. The view gives it a plain setup arc, and
  the chip must bound ``rst_n`` itself (it comes from the chip's reset
  synchronizer, see Reset below).
- ``scan_en`` is held at 0 by the functional constraints and is not timed in
  the views. In shift it is a static signal.
- The view leaves out the false path from shift to ``scan_out`` in func mode,
  so the chip times ``scan_out`` at the functional clock, which is pessimistic.
- ``xsa.sdc`` is the block's own constraint file, whose input and output
  delays refer to a register clock pin inside the block, so it cannot be read
  against the macro alone. It is written at the 1 GHz grade's period, at which
  the layout is closed. The chip times the macro's ports with the hand-off
  SDCs of its grade (see Hand-off constraints).

Hand-off constraints
~~~~~~~~~~~~~~~~~~~~

There is one hand-off SDC for each grade and corner: ``xsa_ss.sdc`` and
``xsa_ff.sdc`` at 900 MHz (1.111 ns), ``xsa_1ghz_ss.sdc`` and
``xsa_1ghz_ff.sdc`` at 1 GHz (1.000 ns). The two grades' files differ only in
the clock period and the ``rst_n`` bound of one clock, since the port budgets
are absolute. They name the macro's ports and nothing inside it. Each holds
the functional clock on ``clk`` (propagated, with its
uncertainty and derates), ``scan_en`` held at 0, the port loads, the
exceptions on ``rst_n`` and the scan pins with their comments, and the port
budgets of the specification with that corner's mean insertion delay added as
a number. An input budget counts from the external launch edge, which lies at
the mean register clock, so the insertion delay is added to it. An output
budget counts back from the external capture edge, so it is taken off. The
late mean goes with input ``-max`` and output ``-min``, and the early mean with
input ``-min`` and output ``-max``, as the block's own constraints use their
reference register.

=========================  ===========  ===========
mean register clock        SS           FF
=========================  ===========  ===========
late                       240.7 ps     164.9 ps
early                      204.8 ps     140.8 ps
ingress input ``-max``     685.7 ps     609.9 ps
egress output ``-max``     350.2 ps     414.2 ps
=========================  ===========  ===========

The means are taken over the 9,194 registers (the SRAMs left out) on the final
layout with its extracted parasitics, one corner a session, from an ideal edge
at ``clk`` as the Liberty views are written. The clock-skew figures above
include the BUFx4 that the block's own constraints put on ``clk``, which adds
21.6 ps at SS and 10.5 ps at FF. A single late figure for all four delays would
leave input hold and output setup 35.9 ps optimistic at SS.

``make check-handoff-sdc`` reads each file in a fresh session on a top that
holds only the macro's Liberty view of the corner. Every query matched,
``check_setup`` was clean, and every port but ``clk`` and the constant
``scan_en`` gave its setup and hold slack. These slacks are compared with those
of the block's own constraints on the final layout, with the reference
register chosen on the extracted clock tree and without the reconvergence
credit that it shares with the port registers (9 to 17 ps on the outputs),
which no register outside the macro can have.

======  ======  =====  =======  ==============================================
grade   corner  ports  figures  largest difference (hand-off less block)
======  ======  =====  =======  ==============================================
900     SS      223    856      -4.02 ps, ``m_axis_tready`` setup
900     FF      223    856      -0.85 ps, ``m_axis_tready`` setup
1 GHz   SS      223    856      -4.02 ps, ``m_axis_tready`` setup
1 GHz   FF      223    856      -0.85 ps, ``m_axis_tready`` setup
======  ======  =====  =======  ==============================================

Every figure agreed within 5 ps. At FF the chip keeps at least 18.0 ps of
hold on ``s_axis_tdata``, 23.4 ps on ``m_axis_tready`` and 19.0 ps on
``scan_in`` with launch registers at the mean clock and no wire, because the
layout repairs the data inputs' hold 10 ps beyond the block's own bound. The setup of ``rst_n`` is not compared, for the reason given above
for the Liberty views. The self-test refuses the FF file on the SS view (856 of
856 figures off), files without the delays of ``m_axis_tready`` or
``s_axis_tready``, ``xsa.sdc`` (its reference pin matches nothing), a missing
file and an unreadable figure.

Reset
-----

``rst_n`` is asynchronous at the pin and is synchronized inside by two
flip-flops, and all reset action is synchronous, so the clock must run during
reset.

=====================  ===========================================================
event                  at the pins
=====================  ===========================================================
minimum length         ``rst_n`` low for 8 rising edges of ``clk``
entry                  ``s_axis_tready`` and ``m_axis_tvalid`` are low from just
                       after the third edge that samples ``rst_n`` low
exit                   ``s_axis_tready`` is high at the fourth edge that samples
                       ``rst_n`` high, and the first beat can be taken there
=====================  ===========================================================

A shorter pulse may or may not reset the block. Every control output is known
from the fourth edge of reset on, in four-state simulation of the RTL and of
the final netlist (own check ``reset-x``).

Scan
----

Every functional flip-flop is a scan flip-flop on one of eight chains from
``scan_in[c]`` to ``scan_out[c]``. The 50 spare flip-flops are clocked by
the tree but are in no chain. With ``scan_en`` high every clock gate is open, and each
chain shifts by one stage at each rising edge of ``clk``, at up to 100 MHz.
``scan_en`` must be low in functional operation. The shift mode is timed by
the sign-off at SS with +645.8 ps of setup slack in the 1 GHz grade's run
and +756.8 ps in the 900 MHz grade's.

========  ======  ========================================
chains    length  ``scan_out`` after ``length`` shifts
========  ======  ========================================
0, 1, 2,  1,149   the first bit shifted in, inverted
4, 5, 6
3, 7      1,150   the first bit shifted in, true
========  ======  ========================================

The library's scan flip-flop has only an inverted output, and the chains are
stitched by clock gate and place, with some buffers and inverters on the hops.
``make views`` therefore writes ``build/xsa/views/xsa_scan_chains.txt``, which
lists for each chain its flip-flops in order from ``scan_in`` and, for each,
whether the data at its scan input is true or inverted against ``scan_in``. A
pattern is loaded by applying, for stage k, the value meant for that flip-flop
(inverted where the list says so) at shift ``length - k + 1``. The own check
``scan-shift`` shifts a pattern through every chain of the final netlist and
checks it at ``scan_out``.

Supplies and IR drop
--------------------

The chip grid owns M8 and M9 and must cross the macro's M7 straps with M8
straps of both supplies, joined by V7 vias at every crossing. The figures here take M8
straps running east to west, one of each supply every 21.6 um (two M7
pitches), VDD at 10.8 um plus multiples of 21.6 um from the macro's south
edge and VSS halfway between. The macro's IR analysis feeds its grid at those
crossings (154 VDD and 132 VSS points), so a chip grid with sparser M8 straps
must redo it. The static IR drop of the release is given in the README. In a
hierarchy the drops add, so the 3% limit of the specification is shared
between the chip grid and the macro.

Power
-----

``make power-report GRADE=xsa`` and ``GRADE=xsa_1ghz`` write
``build/xsa/views/xsa_power.rpt`` (900 MHz) and ``xsa_1ghz_power.rpt`` (1 GHz)
from the final layout and its extracted parasitics, with the activity of three
bench runs on the final netlist at the grade's period. The figures are at TT
(0.70 V, 25 C). The specification gives the idle and quarter-rate loads as
shares of full load and names no corner for them, and the sign-off's power
check works at the typical corner, so the report takes the same operating
point. At SS or FF the absolute figures differ, and the chip must scale them
for its own corners.

============  =====  ===============  ==============  ============  ==================
run           grade  standard cells   of which clock  SRAMs         share of sustained
                                                      (estimate)    (standard cells)
============  =====  ===============  ==============  ============  ==================
sustained     900    25.94 mW         4.62 mW         18.05 mW      100%
quarter rate  900    7.20 mW          1.70 mW         17.90 mW      27.8% (limit 40%)
idle          900    0.93 mW          0.75 mW         17.85 mW      3.6% (limit 15%)
sustained     1 GHz  28.81 mW         5.13 mW         19.95 mW      100%
quarter rate  1 GHz  7.99 mW          1.88 mW         19.79 mW      27.7% (limit 40%)
idle          1 GHz  1.02 mW          0.83 mW         19.73 mW      3.5% (limit 15%)
============  =====  ===============  ==============  ============  ==================

Each run's activity covers its measurement window as printed by the bench on
the RTL, and every pin of the netlist is annotated from it. Leakage of the
standard cells is 0.11 mW, of which the spare cells take 0.80 uW; the spare
flip-flops' clock pins draw 0.064 mW at 1 GHz in every run. The SRAM
figures rest on the kit's SRAM view, whose clock pin draws the same energy at
every edge, so the SRAMs seem to draw nearly the same power at every load.
The ratios are therefore taken over the standard cells. The sign-off's own
power figure for its workload is 49.6 mW at 900 MHz and 55.0 mW at 1 GHz. It holds what the SRAM view charges, about 18.1 and 20.0 mW as
in the power report, and on top the estimate for each SRAM that the sign-off
adds: 1.5 mW at 900 MHz, as the specification budgets, and 1.667 mW at 1 GHz,
the same scaled with the clock.
The chip's power budget should take these figures until a real SRAM's figures
replace both.

Spare cells
-----------

The macro holds 50 clusters of spare cells in its base layers, so that a fix
after the chip's base masks can be made in the macro's metal alone. Each
cluster is one stretch of row with two inverters, two buffers, two NAND2, two
NOR2, an AO21, an OA21, an AO22, an XOR2 and a scan flip-flop (LVT, x1 to
x2), whose inputs two tie cells of the cluster hold low. Their outputs are
open. The flip-flops' clock pins are on the clock tree (from release 3.0), and
the flip-flops are in no scan chain.

===============================  ==========================================
item                             value
===============================  ==========================================
clusters                         50, on a 26.0 x 18.9 um grid
cells                            650 spares and 100 tie cells
area                             83.1 um2, 0.91% of the standard-cell area
reach                            every functional register within 22.6 um
                                 of a complete cluster, along the axes
power at TT                      0.80 uW of leakage; the idle flip-flops'
                                 clock pins 57.4 uW at 900 MHz and 63.8 uW
                                 at 1 GHz
names                            ``u_spare_<column>_<row>_<kind><n>``
===============================  ==========================================

``make views`` writes the list of spare instances with their cell, place,
cluster and state (``idle``, or ``in_use`` on a mended layout) to
``xsa_spares.txt``. On a mended layout the spare check reads the fix's list
of pin connections (``--in-use``): it marks the spares that the list wires
in, fails on one so named that is still idle, and holds every other spare to
its ties. A fix is a list of pin connections applied by
the metal-only stage (``make metal-eco``), which rewires no clock net; the
masks from M1 up change, and no cell moves.

Release 2.2: the fix in metal
-----------------------------

Release 2.2 is release 2.1's layout mended in metal alone: a reserved packet
of one beat now flags the next query window (interface note, "Reserved
packets"). No cell was added, removed, resized or moved, and the outline,
keep-out, pins, SRAMs, clock tree and LEF abstract are those of release 2.1,
so the macro stays a drop-in for it. What the chip takes from it:

===============================  ==========================================
item                             value
===============================  ==========================================
masks that change                V1, M2, V2, M3, V3, M4, V4, M5, V5 and M6;
                                 M1 gains only the pads of new V1 vias,
                                 which lie on existing M1, so its merged
                                 geometry and mask are unchanged; M7, V6
                                 and every layer below M1 are unchanged
                                 (own mask check, ``make mask-compare``)
extent of the change             one area of 89 um2 within (113.8, 59.4) to
                                 (130.9, 71.1) um
netlist change                   two spares wired in and one pin moved (below)
spares used                      ``u_spare_4_3_nand0`` (NAND2x1) and
                                 ``u_spare_4_3_oa0`` (OA21x2); 648 spares
                                 and 100 tie cells stay idle
nets rerouted                    8, none a clock net: ``u_ingress._0813_``,
                                 ``_0822_``, ``_0868_``, ``_1269_``, the new
                                 ``eco1_not_first_last`` and
                                 ``eco1_no_pending_set``, and the tie nets
                                 ``u_spare_4_3_tie0_low`` and ``tie1_low``
===============================  ==========================================

The list of pin connections is ``eco/xsa_eco1.conn``. The NAND2 forms
not(``first`` and ``head_last``) from ``u_ingress._0868_`` and ``_0822_``; the
OA21 joins it to the reserved decode (``_0813_``) and the old set condition
(``_1269_``), and pin A2 of the AO221 ``u_ingress._2289_`` that forms
``pending_q``'s next state moves onto the result. The reset and the clear at
``queue_push`` keep their priority inside that AO221. The chip's netlist is
the mended layout's (``xsa.v`` of the fix's views); the equivalence check
proves it equal to the patched RTL.

The worst path through each rerouted signal net (``make eco-paths``, the
fix's layout with its extraction; ps):

===========================  ======  =======  ======  ======
slack of the worst path      SS      FF       SS      FF
                             1 GHz   1 GHz    900     900
                                              MHz     MHz
===========================  ======  =======  ======  ======
setup, least of the 6 nets   +209.0  +564.7   +320.0  +675.7
setup, ``pending_q`` input   +441.1  +692.3   +552.1  +803.3
hold, least of the 6 nets    +136.3  +68.4    +136.3  +68.4
===========================  ======  =======  ======  ======

The block's worst setup and hold figures are release 2.1's (setup at SS
+50.9 ps at 1 GHz, hold at FF +9.0 ps): the fix lies on none of the worst
paths. Timing views, SPEF and hand-off constraints are written from the
fix's layout in its own views folder; they differ from release 2.1's only
around the ingress's ``pending_q``.

Release 3.0: the next base
--------------------------

Release 3.0 is a new base: every mask changes, and the chip takes a new
netlist, timing views and power figures. The outline, keep-out, pins (names,
sides, layers, places), SRAMs and their places and the LEF abstract are those
of release 1.1 (``make lef-dropin``: 227 pins and 44 obstruction shapes
identical), and the registers' mean clock arrival lies within 5 ps of release
1.1's in both frames (``make clock-dropin``), so the macro drops into a chip
balanced to releases 1.1 to 2.2:

=========================  ==================  ==================
mean register clock        release 1.1         release 3.0
=========================  ==================  ==================
SS, ideal edge, late       239.1 ps            240.2 ps
SS, ideal edge, early      203.1 ps            204.0 ps
FF, ideal edge, late       160.2 ps            163.8 ps
FF, ideal edge, early      137.0 ps            139.7 ps
SS, with the BUFx4         264.9 ps            263.3 ps
FF, with the BUFx4         172.2 ps            174.8 ps
=========================  ==================  ==================

In release 3.0 the ``clk`` pin drove two cells, as before: a BUFx24 at the
pin, which drove the wire to the tree's root, and the SRAM branch's tap. The
SRAM clock pins lay 36.4 to 63.6 ps ahead of the registers' mean at FF. What
else changed for the chip:

- The one-beat reserved packet of release 2.2 flagged the next query window
  in the RTL; the function at the pins was that of release 2.2.
- The sustained standard-cell power at TT was 28.37 mW at 1 GHz (release 2.2:
  33.28 mW), and the sign-off's power at 1 GHz 54.6 mW (58.6 mW).
- The spare flip-flops are clocked by the tree, so a fix in metal can use one
  as a register by rewiring its D and Q alone. Their clock pins draw 0.064 mW
  at 1 GHz whether or not a fix uses them. They stay out of the scan chains.
- The scan chains hold 1,149 or 1,150 flip-flops each (9,194 in all).

Release 3.1: the ingress mend
-----------------------------

Release 3.1 is a new layout of every mask, and the chip takes a new netlist,
timing views, hand-off constraints, scan chain list and power figures. At
``query_count`` 1 a query packet longer than one beat now flags its own window
alone; release 3.0 also flagged the next query window that the block stored
(interface note, "Error handling"). The outline, keep-out, pins (names,
sides, layers, places), SRAMs and their places and the LEF abstract are those
of release 1.1 (``make lef-dropin``: 227 pins and 44 obstruction shapes
identical), and the registers' mean lies within 4.7 ps of release 1.1's in
both frames (table under "Timing at the pins"), so the macro drops into a chip
balanced to releases 1.1 to 3.0. What else changes for the chip:

- The ``clk`` pin drives a BUFx12f (SLVT) in place of release 3.0's BUFx24,
  and the SRAM branch's tap; the driver's delay into the pin is 4.1 ps less at
  SS than with release 1.1's load.
- The SRAM clock pins lie 37.3 to 64.5 ps ahead of the registers' mean at FF.
- The figures of the sections above are release 3.1's: timing at the pins,
  hand-off constraints, scan chains (1,149 or 1,150 flip-flops, 9,194 in
  all), power and spares.
- Release 3.0's trial fix in metal names nets of its own layout and does not
  apply to this one.

Three-lane derivative (release 4.0, not released)
-------------------------------------------------

``xsa_l3`` has the ports of ``xsa``, names, widths and directions, on the
same edges and layers, so the chip can take either macro behind one wrapper.
It is a different macro all the same: its outline, pin places and clock
figures are its own, and it is no drop-in for ``xsa``. The figures below are
those of its layout with the ingress mend (run r21) and will move with its
closure.

=============================  ====================================================
item                           value
=============================  ====================================================
outline                        259.200 x 162.000 um (1.6:1), the die equal to the
                               core
keep-out                       80.72 to 100.72 um by 87.20 to 107.20 um, access
                               window 90.144 to 91.296 um by 96.624 to 97.776 um
stream pins                    the places of ``xsa`` 1.92 um higher, the east pins
                               on the edge at 259.2 um
M6 straps                      the pitch of ``xsa``, offset 2.433 um in place of
                               0.513 um; M5 and M7 as in ``xsa``
mean register clock, ideal     244.4 ps late at SS, 167.8 ps late at FF
edge
sustained power at TT          35.85 mW of standard cells at 900 MHz (estimate)
=============================  ====================================================

Hand-off views
--------------

``make views`` writes them into ``build/xsa/views/`` from the final layout,
``make power-report`` the power report beside them, and ``make gds`` the GDS
into ``build/xsa/pnr/``.

=========================  ==========================================================
view                       contents
=========================  ==========================================================
``xsa_final.gds``          the macro's layout, with the SRAMs as empty cells, since
                           the kit has no layout for them
``xsa.lef``                outline, pins and obstructions, open over the keep-out on
                           M1 to M4 and over the access window on M5 to M7
``xsa_ss.lib``             timing at SS, 0.63 V, 100 C
``xsa_ff.lib``             timing at FF
``xsa.v``                  the scan-inserted netlist
``xsa_scan_chains.txt``    the chains in order, with the polarity at every stage
``xsa_spares.txt``         the spare cells: instance, cell, place, cluster and
                           state (idle or in use)
``xsa_ss.spef``,           parasitics at each corner
``xsa_ff.spef``
``xsa_ss.sdc``,            the hand-off constraints of the 900 MHz grade at each
``xsa_ff.sdc``             corner, on the macro's ports alone
``xsa_1ghz_ss.sdc``,       the same for the 1 GHz grade
``xsa_1ghz_ff.sdc``
``xsa.sdc``                the block's own functional constraints at 1.000 ns,
                           which refer to a register clock pin inside the block
``xsa_power.rpt``,         power at TT of the sustained, quarter-rate and idle
``xsa_1ghz_power.rpt``     runs, at 900 MHz and 1 GHz
=========================  ==========================================================

Each Liberty view and hand-off SDC is written in a session of its own with one
corner loaded, from constraints without the driving-cell lines, so that the
fast view keeps the fast clock-to-output delays. ``make check-liberty-selftest``
gives each corner's check the other corner's view, and both are refused (749
of 872 figures outside 5 ps at SS and at FF).

Estimates
---------

The kit's ``fakeram7_64x256`` has one typical timing view, a clock pin that
draws the same energy at every edge whether the SRAM is enabled or not, and no
layout. Every figure that rests on it is an estimate:

- timing of every path to and from an SRAM, at both corners
- the SRAM share of the power report, which is nearly the same at every load
- the IR drop, which counts each SRAM at 1.5 mW at 900 MHz and 1.667 mW at
  1 GHz
- DRC and LVS, which see the SRAMs as black boxes
- the GDS, whose SRAM cells are empty

Known weaknesses
----------------

- The north SRAM row arrives 37.3 to 38.5 ps before the registers' mean at FF,
  less than the 58 ps that a bare register-to-pin path needs against the
  view's 50 ps of hold; the write paths' own delay covers the rest, and no SRAM
  input has a hold buffer.
- ``s_axis_tready`` is driven through small inverters and leaves the block
  about 160 ps later at SS than in release 1.1, inside its budget.
- One control mutant survives the bench (a clock-gate enable term in the
  softmax). No stimulus at the pins can show it: it was proved equal to the
  design at the pins (verification note, "Surviving mutants").
- The sign-off's equivalence of RTL and netlist rests on random simulation
  for 963 of 29,490 compare points.
- A spare flip-flop is clocked by the tree, and a fix uses it by rewiring D
  and Q. The metal-only stage rewires no clock net, so a fix cannot move a
  spare flip-flop to another leaf or clock gate.
- Each DRC run covers 72 of the die's 360 windows, drawn by seed. On this
  layout 33 runs judged 261 of the 330 windows with cells or signal wires
  (``runs/r21_drc_window_table.txt``).
- There is no LVS deck for the kit: the GDS was traced to the cells' pins,
  with the SRAMs as black boxes.
- A query lead beyond six windows closes windows early and flags them (see the
  interface note, Sender rules). The block never hangs on it, but such windows
  lose their key-value data.
- ``signoff/pending`` holds the row ``drc_windows`` (README, Status).
