r06: whole sign-off passes
==========================

The RTL of commit 083fa6a was rebuilt from synthesis to GDS with the port
buffers kept through repair and the GDS streamed from the final database
(commit b6e1434), and the whole sign-off ran with ``--record``
(``signoff run signoff/xsa.toml -j 8 --record``, 19 minutes). The verdict::

    SIGNOFF PASS xsa: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Selected lines of the report::

    PASS  slack        36 of 36 items passed
    PASS  electrical   13 of 13 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  lvs          ...
    PASS  drc          ...
            note: the deck ran on 72 of the die's 360 windows; --seed draws others
    PASS  mutants      2 of 2 items passed

==============================  ================================
figure                          value
==============================  ================================
setup slack, func SS / TT / FF  +37.5 / +292.1 / +348.7 ps
hold slack, func SS / TT / FF   +22.5 / +14.9 / +8.1 ps
setup slack, shift SS           +793.7 ps
clock latency at SS / skew      223.1 / 34.7 ps
port skew                       17.4 ps
clock slew at TT                26.5 ps
synthesized cells               53,928
placed cells                    64,697
utilization                     58.0%
router violations               0
DRC markers judged              0 (39,184 in rules that stock
                                blocks break too)
power, sustained workload, TT   53.0 mW, of which SRAMs 28.5 mW
                                (estimate)
IR drop                         0.55% (3.9 mV)
lines / branches covered        99.7% / 99.7%
mutants, all / control          100% / 90%
``window_cycles``               1,536
==============================  ================================

The outline was then frozen in the floorplan settings and the layout rebuilt:
the final DEF came out byte-identical, and the GDS differs only in its time
stamps (the same size, 372 bytes apart, as between two streams of one DEF).

``make signoff`` was then run from a clean clone of the repository (after the
outline freeze): it rebuilt synthesis to GDS and the views, gave SIGNOFF PASS
with 28 checks passed and the record within its bounds, and all five own
checks passed on its final layout, in 50 minutes. A second draw of DRC windows
(``--only drc --seed 2``) also passed.

Not judged by the sign-off here: each DRC run covers 72 of the die's 360
windows, and the SRAMs are black boxes with one typical timing view, so every
figure that rests on them is an estimate.
