r21: release 3.1, the ingress mend on a new layout
==================================================

Release 3.0 (r19) flagged a clean window at ``query_count`` 1: a query packet
of two or more beats flagged its own window, as it should, and also the next
query window that the block stored, whose data were right. This run mends the
ingress, adds a case that shows the fault, lays both levels out anew and
signs off every grade of both. It also renews the floorplan check, which now
holds the flow's settings to the specification's figures.

The fault and the mend
----------------------

The queue entry of a query window takes its flag at the packet's last beat,
``query_error | pending_q``, with ``query_error = long_q | query_beyond |
~query_final``. ``long_q`` marks dropped beats of the packet, and the take of
a packet's first beat clears it. At ``query_count`` 1 that first beat is also
the last, so the entry read the flag of the packet before. A configuration,
reserved or key-value packet in between cleared it; idle time did not. The
mend reads ``long_q`` only inside a packet, ``(packet_q & long_q)``
(cdaef7e). Every other register of the packet state (``index_q``,
``level_q``, ``query_q``, ``kv_q``) was already read through ``packet_q``.

The case ``long_query`` (``model/make_cases.py``, seed 134) sends, at one
query a window, query packets of 2, 3 and 5 beats, each followed directly by
a query packet that the block stores: the next window's, a tag jump over
window 3, and a second long packet; then one long packet at four queries a
window. ``make cases`` wrote it and left the seventeen earlier cases
byte-identical. Played by ``+test=case +case=long_query`` of the bench:

==========================  ==================  ========================================
RTL                         level               result
==========================  ==================  ========================================
release 3.0 (260c915)       ``xsa``             BENCH FAIL at window 1 row 0 beat 0:
                                                tuser 1, expected 0 (cycle 4,029)
release 3.0 (260c915)       ``xsa_l3``          the same
mended (cdaef7e)            ``xsa``             10 windows and 64 beats matched
mended (cdaef7e)            ``xsa_l3``          10 windows and 64 beats matched
==========================  ==================  ========================================

The sign-off's design check takes twelve bench runs at most, and
``design.json`` already holds twelve: a thirteenth run failed it
(``bench/runs: 13 runs (at most 12)``). The case therefore runs outside the
twelve (verification note, "Runs"): as an extra bench of each grade's
configuration, which the sign-off's coverage and mutant checks run; by
``make case-runs`` on both levels' RTL in CI, with ``case-runs-selftest`` on
a copy that reads ``long_q`` unmasked (BENCH FAIL at window 1, as above); and
by ``make case-gates`` on each level's final netlist among the own checks.

The base's tree
---------------

The new netlist (56,072 standard cells, 9,194 registers; release 3.0 had
56,169) was laid out by the committed flow. Its tree as built came out early:

==========================  =========  =========  ========  =================
register mean (ps)          SS late    FF late    SS with   SRAM lead at FF
                            ideal      ideal      driver
==========================  =========  =========  ========  =================
release 1.1 (reference)     239.1      160.2      264.9     29 to 75 (window)
tree as built               223.9      153.8      252.5     26.9 to 54.0
chain of one BUFx24 (SLVT)  247.9      170.4      271.0     42.7 to 69.8
==========================  =========  =========  ========  =================

The tree as built missed the window low and the chain of one SLVT BUFx24,
the flow's only other option, high. Eleven single-buffer chains, that one
included, were laid through to the final layout and judged by ``make
clock-dropin``, each with 8 threads on 8 cores as the flow runs:

==============  ===========  ===========  ===========  ==========  ==========
chain           SS late      FF late      SS driver    FF driver   verdict
==============  ===========  ===========  ===========  ==========  ==========
BUFx24, LVT     +12.0        +10.6        +11.0        +10.4       fail
BUFx16f, LVT    +8.9         +9.0         +7.3         +8.7        fail
BUFx12f, LVT    +3.8         +4.9         +1.5         +4.2        pass
BUFx6f, LVT     +6.7         +5.8         +2.3         +4.1        fail
BUFx24, SLVT    +8.8         +10.2        +6.1         +9.2        fail
BUFx16f, SLVT   +3.5         +6.0         0.0          +5.0        fail
BUFx12, SLVT    +8.7         +9.0         +3.4         +6.7        fail
BUFx12f, SLVT   +1.6         +4.7         -2.6         +3.2        pass
BUFx10, SLVT    +6.4         +7.0         +0.9         +4.8        fail
BUFx8, SLVT     +11.0        +10.0        +4.8         +7.5        fail
BUFx6f, SLVT    +4.5         +5.1         -2.0         +2.6        fail
==============  ===========  ===========  ===========  ==========  ==========

(change against release 1.1 in ps, tolerance 5 ps.) The final figure does not
follow the tree stage's estimate in order: BUFx16f LVT read 275.7 ps at the
tree stage and BUFx12f SLVT 268.8 ps, but between the tree as built and the
chains the offset from the tree stage to the final layout is 36.6 ps without a
chain and 25 to 30 ps with one. The FF figures stay about 4 ps above the SS
figures' place in the window whatever the chain, since the chain adds about
1.5 times as much at SS as at FF. The SLVT BUFx12f was added to the options
(2811ffb). At the tree stage it lies 4.0 ps off the targets (the tree as
built 12.1, the BUFx24 17.0), so it is kept, and the layout equals the
trial's (final DEF sha1 cf4da8f8).

Base layout
-----------

``make LEVEL=xsa gds views`` at 2811ffb:

=========================  =====================================================
stage                      result
=========================  =====================================================
placement                  setup at SS +50.6 ps with ideal clocks
global route               174 gcell edges over the derated capacity, none
                           short of real tracks; SS setup +32.4, FF hold +10.0
detailed route             0 violations, 0 antenna violations
final (flow's extraction)  SS setup +31.7 ps, FF hold +8.0 ps at 1.000 ns
=========================  =====================================================

Placed cells of the final DEF (``checks/cell_breakdown.py``): logic 45,913,
registers 9,194, clock gates 105, clock tree 412, hold buffers 1,487 (1,372
on functional D pins, 113 on scan SI hops, none on SRAM inputs, 2 others),
port buffers 148, repair buffers 2,186, spares 650 and their ties 100, and
3,685 taps: 60,195 without taps, 63,880 with them. The final utilization is
56.7%.

Base sign-off
-------------

``make LEVEL=xsa signoff-level SIGNOFF_ARGS=--record`` ran both grades whole,
one after the other, with the own checks beside them::

    SIGNOFF PASS xsa: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS xsa_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==============================  ====================  ====================
figure                          900 MHz               1 GHz
==============================  ====================  ====================
setup at SS (func)              +154.2 ps             +43.2 ps
setup at SS (shift)             +756.8 ps             +645.8 ps
hold at FF                      +7.9 ps               +7.9 ps
IR drop                         0.68% (4.8 mV)        0.76% (5.3 mV)
sign-off power                  49.6 mW               55.0 mW
mutants                         100%, control 95%     the same
coverage                        lines and branches 100%
DRC                             0 violations on the default draw (72 of 360
                                windows); 32 seeds below
==============================  ====================  ====================

The one survivor is number 103 of this draw, ``m1_valid | e1_valid`` inverted
in lane 1's softmax ``active`` term, the mutant labelled 100 in ``proofs/``;
``make -f proofs/Makefile mutant-100`` proved it equal at the pins again, and
the self-test's control mutant ended in a difference. ``mutant-110`` also
still proves.

Own checks on the final layout, all passing: scan shift through the 8 chains
(1,149 or 1,150 flip-flops), four-state reset (RTL and netlist known from
edge 4), SLVT 2.85% (1,714 of 60,195 cells), clock skew (SS: 33.0 ps over
all registers, 20.8 ps over the 343 port registers, inside the 30 ps
window; FF: 27.3 and 15.8 ps), ``case-gates`` (long_query on the final
netlist), the power ratios of both grades, ``clock-dropin`` (SS late +1.6,
FF late +4.7 ps; SRAM pins 37.3 to 64.5 ps ahead at FF) and ``lef-dropin``
(227 pins and 44 obstruction shapes identical to release 1.1). The view
checks (``make check-views``) passed: 872 Liberty figures at each corner
within 5 ps, and 856 hand-off figures a grade and corner within 5 ps (largest
-4.02 ps at SS, ``m_axis_tready`` setup).

Power at TT (``make power-report``; SRAMs are estimates):

============  =====  ===============  ==============  ===================
run           grade  standard cells   of which clock  share of sustained
============  =====  ===============  ==============  ===================
sustained     900    25.94 mW         4.62 mW         100%
quarter rate  900    7.20 mW          1.70 mW         27.8%
idle          900    0.93 mW          0.75 mW         3.6%
sustained     1 GHz  28.81 mW         5.13 mW         100%
quarter rate  1 GHz  7.99 mW          1.88 mW         27.7%
idle          1 GHz  1.02 mW          0.83 mW         3.5%
============  =====  ===============  ==============  ===================

Against release 3.0: setup at SS +36.5 to +43.2 ps at 1 GHz and +147.5 to
+154.2 ps at 900 MHz, hold at FF +9.1 to +7.9 ps, hold buffers 1,619 to
1,487, sustained standard-cell power 28.37 to 28.81 mW at 1 GHz and 25.55 to
25.94 mW at 900 MHz (targets 30.0 and 27.0 mW), SLVT 2.71% to 2.85%.

Derivative
----------

``make LEVEL=xsa_l3 gds views`` at 2811ffb laid ``xsa_l3`` out anew with the
mend (its flow inputs are otherwise those of r20): synthesis 77,582 cells;
placed setup at SS +50.1 ps; 74 gcell edges over the derated capacity at
global route, none short of real tracks; 0 routing violations; final SS
setup +52.5 ps and FF hold +8.9 ps in the flow. Placed cells 83,797 without
taps (88,135 with them), 2,295 hold buffers (2,089 functional, 201 on scan SI
hops, none on SRAM inputs). The tree as built is kept (no drop-in targets);
SRAM pins lie 31.8 to 60.5 ps ahead of the registers' mean at FF.

``make LEVEL=xsa_l3 signoff-level SIGNOFF_ARGS=--record``::

    SIGNOFF PASS xsa_l3: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup at SS +62.9 ps (shift +751.6 ps), hold at FF +8.4 ps, IR 0.79%,
sign-off power 55.9 mW, mutants 29 of 30 and control 18 of 20 with the
survivors of r20 (24, 94, 105), which ``make -f proofs/Makefile
mutant-l3-proofs`` proved equal at the pins again, each control ending in a
difference; DRC on the default draw (89 of 442 windows). Own checks all
pass: scan shift, four-state reset, SLVT 3.28%, clock skew, ``case-gates``,
the power ratios (idle 3.0%, quarter 27.5% of 35.85 mW at TT). ``make
LEVEL=xsa_l3 equiv`` and ``make LEVEL=xsa equiv`` proved the placed
netlists equal to the RTL (EQUIVALENT).

Clean clone
-----------

``make signoff`` in a clean clone of commit c3c2a79 (whose flow inputs are
those of 2811ffb) with an empty build folder took 73 min 30 s. It rebuilt
both levels' final DEFs byte-identical to those judged above (sha1 cf4da8f8
for ``xsa``, e708b0f9 for ``xsa_l3``) and gave::

    SIGNOFF PASS xsa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS xsa_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS xsa_l3: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with the recorded figures compared, and beside them every own check of both
levels (scan shift, four-state reset, SLVT 2.85% and 3.28%, clock skew,
``case-gates``, power ratios), both drop-in checks of the base and the power
reports passing.
``signoff run signoff/NAME.toml --release -j 8 --out
build/signoff/release_NAME`` on that build, one configuration after the
other::

    SIGNOFF PASS xsa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS xsa_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS xsa_l3: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``not_run`` is empty in each report. Setup at SS +154.2 ps (900 MHz), +43.2
ps (1 GHz) and +62.9 ps (``xsa_l3``); hold at FF +7.9, +7.9 and +8.4 ps; IR
0.68%, 0.76% and 0.79%; sign-off power 49.6, 55.0 and 55.9 mW, the figures of
the ``--record`` runs above.

Floorplan check
---------------

``checks/check_floorplan.py`` placed the keep-out from the flow's own
``keepout_size`` and shares, judged the ratio against ``aspect_ratio`` and
took any utilization from ``start_utilization`` less 2 points up to
``max_utilization`` (51% to 80%), so a setting moved off the specification
moved the check with it. It now types the specification's figures and holds
the settings to them (4046a39), and the utilization window follows from 53%
and the outline's rounding (architecture note, "Utilization"). The self-test
refuses 17 of 17 bad inputs, seven of them new (the five settings moved, cells
added up to about 75%, a netlist 5% larger). On both levels:

================  ==============  ==========  ===============  ===============
level             starting        window      placed (limit    final (limit
                                              57.0%)           58.5%)
================  ==============  ==========  ===============  ===============
``xsa``           52.99%          51.47-53%   55.8%            56.7%
``xsa_l3``        51.86%          51.60-53%   55.1%            56.1%
================  ==============  ==========  ===============  ===============

DRC windows
-----------

The sign-off's DRC judges 72 of the die's 360 windows a run. On the build of
the clean clone, ``make drc-seeds`` ran the default draw and seeds of
``signoff/xsa_1ghz.toml`` (each ``signoff run --only drc --seed N -j 2`` with
its own ``--out``), in up to seven streams side by side over three and a half
hours, 20 to 40 minutes a run. 33 runs completed, the default and seeds 2 to
15, 17 to 22, 25 to 28 and 33 to 40, and every one passed; the runs cut off
at the end were dropped. ``make drc-window-table`` classes each window from
the final DEF and lists the runs that judged it
(``runs/r21_drc_window_table.txt``, from the centres in
``runs/r21_drc_windows.txt``)::

    drc_window_table: 360 windows, 33 runs (default, seed_2 to seed_40, seeds 16, 23, 24, 29 to 32 not run)
    windows with cells or signal wires: 330, judged 261, not judged 69
    windows on an SRAM alone (no cell, no signal wire): 30, judged 10
    drc_window_table: FAIL 69 windows with cells or signal wires not judged

(The first line is shortened; the tool lists the 33 names.) The 69 windows
not judged are sparse: at most 40 cells besides fill and taps and at most 198
nets each, 44 of them partly over an SRAM and 24 in the south or north edge
row. The target, every window with standard cells or signal wires judged, is
not met; ``signoff/pending`` holds the row.

Not run
-------

- DRC seeds 16, 23, 24 and 29 to 32, which would bring the runs to the 40
  allowed.
- The trial fix in metal of release 3.0 (``eco/trial.conn``, ``make
  eco-trial``) names nets and a start DEF of release 3.0's layout and was not
  moved to this one; it runs at commit 260c915.
