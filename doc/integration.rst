Integration notes
=================

The chip places four copies of the ``xsa`` macro, one per camera group. Each
copy is a flat hard macro with its own clock and reset pins. These notes give
what the chip level needs to place, connect, power and time it.

Macro
-----

===================  ==========================================================
item                 value
===================  ==========================================================
outline              238.464 x 149.040 um (1.6:1), the die equal to the core
orientation          any of the chip's row orientations; the macro has no
                     internal preference
signal layers        M1 to M7; nothing of the macro lies above M7
supply pins          VDD and VSS straps on M7, vertical, 10.8 um pitch
keep-out             20 x 20 um centred at 35% of the width and 60% of the
                     height, free of cells and of M1 to M4; the chip places
                     its thermal sensor and process monitor there
===================  ==========================================================

The chip grid owns M8 and M9 and must cross the macro's M7 straps with M8
straps of both supplies, joined by V7 vias at every crossing. We assume M8
straps running east to west, one of each supply every 21.6 um (two M7
pitches), VDD at 10.8 um plus multiples of 21.6 um from the macro's south
edge and VSS halfway between. The macro's IR analysis feeds its grid at those
crossings (154 VDD and 132 VSS points), so a chip grid with sparser M8 straps
must redo it. In a hierarchy the drops add, so the 3% limit of the
specification is shared between the chip grid and the macro.

Pins
----

==============================  =====  ======  ==========================================
pins                            edge   layers  timing at the pins
==============================  =====  ======  ==========================================
``s_axis_*`` (ingress)          west   M4, M6  inputs 445 ps after the clock,
                                               ``s_axis_tready`` 445 ps before the next
``m_axis_*`` (egress)           east   M4, M6  outputs 555 ps before the next clock,
                                               ``m_axis_tready`` 555 ps after it
``clk``, ``rst_n``, ``scan_*``  south  M5      clock in the middle of the group
==============================  =====  ======  ==========================================

The port budgets count from the mean clock arrival at the macro's registers,
so the chip's clock tree must deliver ``clk`` with the macro's insertion delay
taken into account. Both stream ports are register slices, so no path runs through the macro from one
port to another.

Reset and test
--------------

``rst_n`` is asynchronous at the pin and is synchronized inside by two
flip-flops, so the clock must run during reset. Hold it low for at least 8
clock edges. ``scan_en`` must be held low in functional operation. In scan
shift (100 MHz) the eight chains run from ``scan_in[c]`` to ``scan_out[c]``,
with 1,224 or 1,225 flip-flops each, in the order given by the hand-off
netlist.

Hand-off views
--------------

``make views`` writes them into ``build/xsa/views/`` from the final layout,
and ``make gds`` the GDS into ``build/xsa/pnr/``.

=================  ============================================================
view               contents
=================  ============================================================
``xsa_final.gds``  the macro's layout, with the SRAMs as empty cells, since the
                   kit has no layout for them
``xsa.lef``        outline, pins and obstructions
``xsa_ss.lib``     timing at SS, 0.63 V, 100 C
``xsa_ff.lib``     timing at FF
``xsa.v``          the scan-inserted netlist
``xsa_ss.spef``,   parasitics at each corner
``xsa_ff.spef``
``xsa.sdc``        the functional constraints
``xsa_power.rpt``  power at TT of the sustained, quarter-rate and idle runs, by
                   group, written by ``make power-report``
=================  ============================================================

Each Liberty view is written in a session of its own with one corner loaded,
from constraints without the driving-cell lines, so that the fast view keeps
the fast clock-to-output delays.

