r17: release 2.2, a fix in metal alone
======================================

A configuration word whose type bits arrive as a reserved code was dropped
with no flag, so a lost ``score_scale`` change left the windows after it
clean (design review, rows D52 to D54). Release 2.2 makes a reserved packet
of one beat flag the next query window, and makes that change in metal alone
on the release 2.1 layout (run r16), the way the block is mended after the
chip's base masks. The frozen design (RTL, bench, model and scripts at HEAD)
still builds release 2.1, and ``signoff/xsa.toml`` and
``signoff/xsa_1ghz.toml`` keep judging it.

The change
----------

``eco/xsa_eco1.patch`` is applied by ``make eco-copy`` to a copy of the
design: one more term of ``pending_set`` in the ingress (``first &
head_last & is_reserved``, taken), joined ahead of the reset and the clear at
``queue_push``; the model; and the bench with four new cases
(``reserved_config``, ``reserved_kv``, ``reserved_query``, ``reserved_long``),
each of which fails on the release 2.1 RTL. ``make eco-synth`` synthesizes
the patched RTL; ``eco/xsa_eco1.conn`` is the change in spare cells, two
spares of cluster 4_3 (8 um from ``pending_q``) and one pin of the AO221 that
forms ``pending_q``'s next state moved (integration notes, "Release 2.2: the
fix in metal"). ``make eco-prove`` proves the edited release 2.1 netlist equal
to the patched RTL, and shows the unedited netlist and the HEAD RTL differ
from it on ``pending_q`` alone.

``make eco`` runs the metal-only stage (``flow/metal_eco.tcl``) on the
release 2.1 final database with that list, into ``build/xsa/eco/xsa_eco1``::

    metal eco: start DEF matches the record (7c460983c5a69baaecb6b44baea1b5faf6ab4505)
    metal eco: 2 nets created, 8 pins moved, 8 nets touched
    metal eco: 534828 cells before, 534828 after routing
    metal eco: 8 nets rewired, 0 of them outside the list, 0 clock nets
    check_drc: 0 markers
    metal_eco SS: setup WNS 43.0 TNS 0.0, hold WNS 25.3 TNS 0.0 ps
    metal_eco FF: setup WNS 248.0 TNS 0.0, hold WNS 9.2 TNS 0.0 ps

Sign-off
--------

The two ECO configurations (``signoff/xsa_eco1.toml``,
``signoff/xsa_1ghz_eco1.toml``) read the patched copy and the fix's build,
carry a ``[frozen]`` table against the release 2.1 final database (base
layers, pins, outline and clock tree kept) and the goals of no cell added,
removed, resized or moved. Their whole runs with ``--record`` (recorded at
commit bad4cbc) gave SIGNOFF PASS (29 passed each). ``signoff run
signoff/xsa_eco1.toml --release`` and ``signoff run
signoff/xsa_1ghz_eco1.toml --release`` (6 cores each, side by side, their own
``--out``) on the same build at commit daf63ca gave::

    PASS  lock         2 of 2 items passed
    PASS  frozen       4 of 4 items passed
    PASS  equiv        6 of 6 items passed
    PASS  bench        15 of 15 items passed
    PASS  ir           2 of 2 items passed
            drop/VSS 0.75671 % (at most 3), 5.3 mV at sram_clock_leaf4797 (36.18, 146.88)
    PASS  drc          3 of 3 items passed
    PASS  goals        6 of 6 items passed
    SIGNOFF PASS xsa_1ghz_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS xsa_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The frozen check found 0 changes in base layers, pins, outline and clock
tree, and the figures cells added, removed, resized and moved 0 and nets
rerouted 8; the goals hold the four cell figures at 0. The equivalence check
proves the fix's netlist against the patched RTL. The bench's twelve runs
pass on the patched RTL, the four new cases played at the end of run
``malformed``, and the gate-level group passes the same twelve runs on the
patched synthesis and on the fix's final netlist from four initial states.

The two grades ran ``--release`` on the release 2.1 build at commit aaea7cd
(run r16) and gave SIGNOFF PASS, 29 passed each.

Clean clone and release
-----------------------

``make signoff`` from a clean clone of commit e9ea389 (empty build folder,
beside the locked limits, 8 cores for each sign-off run) rebuilt the release
2.1 layout (final DEF sha1 7c460983, the record's) and the fix (final DEF
sha1 69598a9d, byte-identical to the one judged above), ran the four
configurations whole and the project's checks, and ended without error in
about 110 minutes::

    SIGNOFF PASS xsa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS xsa_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS xsa_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS xsa_1ghz_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    clock_dropin: PASS register means within 5 ps of the reference, SRAM pins 29 to 75 ps ahead at FF
    LEF DROP-IN PASS: 227 pins, 44 obstruction shapes identical
    mask_compare: PASS, 11 layers differ, none below M1
    eco_paths: PASS 6 nets   (each grade at SS and FF)
    eco_windows: PASS every window with changed wires was judged

Every sign-off figure of the four runs (slack per mode and corner, power, IR,
wire length) equals that of the working build's runs above. Then
``signoff run CONFIG --release -j 14 --out build/signoff/release_CONFIG`` ran
on that build in the clone, one configuration at a time::

    PASS  lock         2 of 2 items passed      (each of the four)
    PASS  frozen       4 of 4 items passed      (each ECO configuration)
    PASS  goals        6 of 6 items passed      (each ECO configuration; 2 of 2 for each grade)
    PASS  record       18 of 18 items passed    (each of the four)
    SIGNOFF PASS xsa_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS xsa_1ghz_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS xsa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS xsa_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Each report marks the run as a release run with no check left unrun; the
four took 13 to 16 minutes each. Setup at SS is +161.9 ps (900 MHz) and
+50.9 ps (1 GHz), hold at FF +9.0 ps, in all four.

==============================  ====================  ====================
figure                          release 2.1 (r16)     release 2.2 (r17)
==============================  ====================  ====================
setup, func, 1.000 ns, SS       +50.9 ps              +50.9 ps
setup, func, 1.111 ns, SS       +161.9 ps             +161.9 ps
hold, FF                        +9.0 ps               +9.0 ps
cells                           60,641 without taps   the same cells
cell area (sign-off)            9,389.9 um2           9,389.9 um2
wire length                     532,213 um            532,268 um
power, sign-off workload, TT    52.8 mW (900 MHz),    52.8 mW (900 MHz),
                                58.6 mW (1 GHz)       58.6 mW (1 GHz)
sustained std cells, TT         29.97 mW (900 MHz),   29.97 mW (900 MHz),
                                33.28 mW (1 GHz)      33.28 mW (1 GHz)
idle / quarter, share           2.5% / 27.2% (900),   2.5% / 27.2% (900),
                                2.4% / 27.2% (1 GHz)  2.4% / 27.2% (1 GHz)
spares idle / in use            750 / 0               748 / 2
IR drop                         0.68% (900 MHz),      0.68% (900 MHz),
                                0.76% (1 GHz)         0.76% (1 GHz)
SLVT share                      6.75%                 the same cells
==============================  ====================  ====================

The power of the fix's layout comes from ``make eco-checks`` (power reports
at TT, the bench's runs on the fix's netlist); the two spares in use draw
2 nW of leakage and under 0.01 uW of dynamic power.

The paths through the fix's nets
--------------------------------

``make eco-paths`` reports the worst setup and hold path through each net
of the list on the fix's layout with its extraction (``checks/eco_paths.tcl``;
its self-test, ``make eco-paths-selftest``, fails the report at a period of
250 ps). The new nets at SS, 1.000 ns::

    net                                check      slack ps  endpoint
    u_ingress.eco1_not_first_last      setup         583.4  u_ingress.pending_q$_DFFE_PP_/D
    u_ingress.eco1_not_first_last      hold          159.2  u_ingress.pending_q$_DFFE_PP_/D
    u_ingress._0868_                   setup         209.0  u_ingress.ring_free_q[6]$_DFF_P_/D
    u_ingress._0822_                   hold          136.3  u_ingress.received_q[1]$_DFFE_PP_/D
    u_ingress.eco1_no_pending_set      setup         441.1  u_ingress.pending_q$_DFFE_PP_/D
    u_ingress.eco1_no_pending_set      hold          146.5  u_ingress.pending_q$_DFFE_PP_/D

The least slacks of the six nets are +209.0 / +564.7 ps setup (SS / FF) and
+136.3 / +68.4 ps hold at 1.000 ns, and +320.0 / +675.7 ps setup at
1.111 ns. No net of the fix is near the block's worst paths.

Masks
-----

``make mask-compare`` compares the fix's GDS with release 2.1's layer by
layer (``checks/mask_compare.py``)::

    differing layers: 19/0 M1, 20/0 M2, 21/0 V1, 25/0 V2, 30/0 M3, 35/0 V3, 40/0 M4, 45/0 V4, 50/0 M5, 55/0 V5, 60/0 M6
    merged geometry differs: 20/0 M2, 21/0 V1, 25/0 V2, 30/0 M3, 35/0 V3, 40/0 M4, 45/0 V4, 50/0 M5, 55/0 V5, 60/0 M6
    mask_compare: PASS, 11 layers differ, none below M1

M1 differs only in the M1 pads of new V1 vias, which lie on existing M1, so
its mask is unchanged: the fix needs the masks from V1 to M6, ten in all.
The changes lie in 89 um2 within (113.8, 59.4) to (130.9, 71.1) um.

DRC windows of the changed wires
--------------------------------

The sign-off's DRC judges 72 of the die's 360 windows a run, drawn by seed.
The clips show 24 columns and 15 rows of 9.936 um windows from the die's
lower left corner, each with a margin of about 0.56 um; ``checks/drc_windows.py``
now reads each window's centre from the edges of its clipped routing-layer
shapes (its earlier reading, a median of layer centres, placed windows beside
an SRAM a row off). The changed wires lie in 6 windows. The recorded run and
six more seeds of ``signoff run signoff/xsa_1ghz_eco1.toml --only drc --seed N``
(N = 2 to 7, each its own ``--out``) judged all six, each with no judged
marker (``runs/r17_drc_windows.txt``, ``make eco-windows``)::

    window 11,6 centre (114.3,64.6): judged by seed_2, seed_3
    window 11,7 centre (114.3,74.5): judged by seed_5, seed_7
    window 12,6 centre (124.2,64.6): judged by default, seed_5, seed_6
    window 12,7 centre (124.2,74.5): judged by seed_2
    window 13,6 centre (134.1,64.6): judged by default, seed_2, seed_4, seed_7
    window 13,7 centre (134.1,74.5): judged by seed_2
    eco_windows: PASS every window with changed wires was judged

``make eco-windows-selftest`` gives the check the recorded run alone, which
leaves four windows unjudged, and the check fails.

Own checks on the fix's layout
------------------------------

``make eco-checks`` runs on the fix's layout the own checks (scan shift,
four-state reset on the patched RTL and the fix's netlist, SLVT share, clock
skew), the power report of each grade, the clock and LEF drop-in checks
against release 1.1, the mask compare, the paths of the fix's nets and the
DRC windows. Its first run, on the layout of commit bad4cbc, passed all but
the power reports; with the power report changed as below, the power reports
of both grades, the path report and the window check passed on the fix's
layout with their self-tests. Selected lines::

    SCAN PASS 8 chains
    RESET PASS s_axis_tready, m_axis_tvalid, m_axis_tlast and m_axis_tuser known from edge 4 of reset over 3052 cycles
    clock_skew: PASS every port register lies inside the window
    idle/sustained 2.4% (limit 15%), quarter/sustained 27.2% (limit 40%)   (1 GHz)
    eco_paths: PASS 6 nets   (each grade at SS and FF)
    mask_compare: PASS, 11 layers differ, none below M1

The power report now tells idle spares from spares that a fix wired in: an
idle spare has every pin on a tie net of its cluster or open and must draw
no dynamic power; a spare in use is counted and named apart. Before this the
report of the fix's layout failed on the two spares in use (2 pW of dynamic
power). Its self-test gained three cases.

What failed or went unchecked
-----------------------------

- The first ``make signoff`` from a clean clone (commit daf63ca) rebuilt
  both layouts byte-identical and gave SIGNOFF PASS for ``xsa`` (29),
  ``xsa_1ghz`` (29) and ``xsa_eco1`` (30), but its ``xsa_1ghz_eco1`` run
  failed mutants, gatesim, power, ir, drc, clocks, sdc, constrained,
  exceptions and record: the disk filled during it ("No space left on
  device" in those checks' logs). It was stopped before its ECO checks
  finished. Old output folders were deleted, and the clean clone of commit
  e9ea389 above, with about 67 GB free at its start, passed whole.
- The first ``--release`` runs of the two ECO configurations (commit
  daf63ca, working build) and of the grades (commit aaea7cd, run r16) came
  before the clean clone; all four were run again on the clean-clone build
  above.
- The DRC windows are read from the clips' extents, since the sign-off's
  report names none; ``runs/r13_drc_windows.txt`` was made with the earlier
  reading and was not redone.
- The fix's views folder holds no spare list; the spares in use are named in
  the power reports and the integration notes.
- The power and IR figures of the SRAMs are estimates, and the sign-off's
  equivalence rests on random simulation for 930 of 31,674 compare points.
