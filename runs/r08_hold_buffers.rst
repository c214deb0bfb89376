r08: hold buffers at their cause
================================

Run r04 left 6,522 hold buffers among 66,985 cells, and the before build below
7,565 among 68,810, about a tenth of the placed cells. This run counted them by the
pins they protect, moved the scan chains onto the clock gates and set the hold
margin from measured drift. Four layouts of the same RTL were built with
``make final`` (8 threads on 8 cores). The RTL of the working tree carries an
edit of ``xsa_ingress.sv`` and ``xsa_sequencer.sv`` that is not part of these
commits, so the figures differ from r06 by that edit too.

======================  ======================================  ===========
build                   scan order                              hold margin
======================  ======================================  ===========
before                  serpentine by place (commit 00576d2)    10 ps
old order at 5 ps       serpentine by place                     5 ps
new order at 10 ps      by clock gate, then place (2310191)     10 ps
after                   by clock gate, then place (73f7398)     5 ps
======================  ======================================  ===========

The hold buffers of each final DEF were counted by ``checks/hold_buffers.py``
(``make CHECKS_STAGE=final hold-buffers``), and the drift by
``flow/hold_ends.tcl`` and ``checks/hold_drift.py`` (``make hold-drift``).
``signoff run signoff/xsa.toml --only slack --out build/signoff/slack`` ran on
the before and after layouts, the before one from a copy of its build folder.
The after figures come from a build of the flow before it was committed. The
rebuild at commit 73f7398 gave a byte-identical final DEF, and the checks below
ran on it.

Cause
-----

The chains were cut from one serpentine through the placed flops, whatever
their clock gate. Of 9,914 hops, 6,560 joined flops under different gates, and
those hops carried nearly every scan hold buffer (before build)::

    scan hop                       hops  with hold buffers
    within a gate                  3354                  3
    between gates of a branch      4964                848
    between branches               1596               1350

Two flops under different gates share the clock only down to the buffer above
both gates, and the 5% derates act on the rest. A bare hop from QN to SI has
little hold to spare at FF once the 8 ps of uncertainty are taken, so a
capture clock a few ps late already calls for a buffer, and the skew of such a
hop has either sign. A hop between units (branches) crosses from one unit
gate's tree to another's, and 85% of them needed buffers.

Fix
---

``flow/scan_stitch.tcl`` now traces every flop up its clock net. The order is by
branch (a unit's own gate, placed by the mean position of its flops), then by
the gate nearest the flop (placed by the gate's position), then by place along
the serpentine, and it is cut into eight equal runs as before. The stitch log
gives 1,446 gates in 48 branches, 1,396 hops between gates of a branch, 47
between branches and 32.1 mm of hops. Measured on the placed DEFs with a
one-off script, the hops total 30.2 mm against 28.5 mm before, with a longer
tail (99th percentile 35 um against 10 um).

Crossings were not ordered by clock arrival. The tree is built after the
stitch, and in the after layout the crossings show capture-minus-launch skews
of -13 to +14 ps at FF with a median of 0 (one-off OpenROAD query on the final
DEF and SPEF), so the side clocked later cannot be told beforehand. Lockup
latches were not added either. The kit's ``DLLx1_ASAP7_75t_L`` (transparent
while CLK is low) would serve, but the
sign-off's structure check would need it listed under ``[[allow]]``, and its
equivalence check has not been tried with a latch that the synthesized netlist
lacks. With 47 branch crossings carrying 3 hold buffers, 47 latches would
replace 3 buffers.

Hold margin
-----------

The margin of the clock tree and global route (``hold_margin``) sat on top of
the 8 ps uncertainty and 5% OCV of the constraints. Its job is only to cover
the error of the global-route estimate, so we compared every hold end at
global route with the same end on the final extracted wires. The ends that
repair brings to the margin drift very little:

=================  ==========================  =======  =======  ======
build              FF ends within 15 ps at GR  worst    1%       median
=================  ==========================  =======  =======  ======
before             2,153                       -2.9 ps  -1.6 ps  +0.2
new order, 10 ps   697                         -2.3 ps  -2.0 ps  +0.2
after              736                         -2.9 ps  -1.8 ps  +0.2
=================  ==========================  =======  =======  ======

No SS end was within 15 ps at global route. The drift grows with the slack:
FF ends of 15 to 30 ps drifted up to -19.9 ps (before, to +5.7 ps, that
layout's worst end), and ends above 60 ps up to -110 ps. Those ends are not
touched by repair at either margin, so only the ECO's margin guards them. The
margin is therefore the ECO's 2 ps plus 3 ps, 5 ps in all, and the reason
stands in ``flow/settings.tcl``.

Results
-------

Hold buffers of each final DEF by the pins that their tree reaches:

=================  ======  ============  ============  =====
class              before  old order,    new order,    after
                           5 ps          10 ps
=================  ======  ============  ============  =====
scan SI hop        2,490   2,253         211           170
functional         1,520   1,502         1,335         1,314
SRAM pin           3,367   3,003         3,145         3,548
other              188     184           0             0
all                7,565   6,942         4,691         5,032
=================  ======  ============  ============  =====

"Other" is a buffer ahead of a split to both a D pin and the next SI pin. In the
after layout the scan hops between gates of a branch carry 152 buffered hops of
1,396, those between branches 3 of 47, and those within a gate none of 8,471.

=============================  ===============  ===============  ==============
figure                         before           new order,       after
                                                10 ps
=============================  ===============  ===============  ==============
placed cells (taps, no fill)   68,810           64,975           65,346
hold buffers among them        11.0%            7.2%             7.7%
cell area                      9,786.4 um2      9,537.9 um2      9,527.0 um2
of which hold buffers          614.6 um2        393.4 um2        418.5 um2
utilization                    58.2%            57.5%            57.5%
flow setup / hold at SS        +41.1 / +22.9    +36.0 / +26.2    +13.0 / +25.4
flow setup / hold at FF        +341.3 / +5.7    +335.0 / +9.6    +329.8 / +8.3
sign-off setup / hold at SS    +45.8 / +23.9    not run          +22.2 / +24.9
sign-off setup / hold at FF    +341.6 / +1.8    not run          +330.9 / +7.5
=============================  ===============  ===============  ==============

Slacks are in ps. The old order at 5 ps reached +39.2 / +20.2 at SS and
+341.3 / +7.7 at FF in the flow's timing. Sign-off lines of the after layout::

    PASS  slack        36 of 36 items passed, 583 s
    figures: period_ns=1.111 setup_slack_ns=0.022234 hold_slack_ns=0.00753

and of the before layout::

    PASS  slack        36 of 36 items passed, 595 s
    figures: period_ns=1.111 setup_slack_ns=0.045836 hold_slack_ns=0.0018

After, the worst setup path at SS runs from ``u_kv_bcast.line_q[863]`` to
``gen_lane[0].u_lane.u_accum.product[405]``, and the worst hold at FF from
``u_ingress.kv_write_data[180]`` to ``wd_in[180]`` of ``u_sram_l0a``. Before,
the worst hold at FF ended on ``wd_in[216]`` of the same SRAM.

On the after layout ``make check-floorplan`` passes (chains of 1,240 or 1,241
flops), ``make CHECKS_STAGE=final CHECKS_CLOCK_STAGE=final scan-shift`` gives
SCAN PASS on all eight chains, and ``make equiv`` proves the placed netlist
equal to the RTL. ``make CHECKS_STAGE=final
hold-buffers-selftest`` refuses all six bad inputs, and ``checks/hold_drift.py``
was seen to fail on an unreadable line, a missing report and a cut report.

The new order removes 2,100 to 2,300 buffers from the SI hops, and the total
falls by 2,874 at 10 ps and 1,910 at 5 ps. The margin alone moved the
total by -623 with the old order and by +341 with the new one, so its effect on
the count is within the spread of repair. Timing closes at both corners with
extracted wires, and hold at FF is 5.7 ps better than before at sign-off.

Open points
-----------

- Setup at SS fell from +45.8 to +22.2 ps at sign-off. Three of the four
  builds reached +36 to +41 ps in the flow's timing and the after build
  +13.0 ps, so no single setting explains it. Its worst flow path runs in lane
  1's score unit from ``d3_sum[4]`` to ``s1_score[2]``, launched at 263.9 ps
  and captured at 223.8 ps of clock latency. With the new order the first
  global-route estimate fell to -23.9 and -42.1 ps (after, new order at 10 ps)
  against +38.1 and +37.8 ps with the old one. In the after build the worst
  path of that estimate is the read-select fan-out from
  ``u_kv_bcast.fetch_bank`` to ``select_q[214]``. Repair recovered it, and the
  cause was not found. Flop displacement in legalization is the same for both
  orders (0.75 um mean, a one-off comparison of the stitched and placed DEFs).
- SRAM pins now hold most hold buffers, nearly all on ``wd_in``. The buffers
  that reach each SRAM follow its clock arrival (final, late at SS, registers
  at 267.3 ps on average): about 240 each for ``l0b``, ``l1a`` and ``l1b``
  (179 to 199 ps) against 932 to 1,482 for ``l0a``, ``l2a``, ``l2b`` and the
  query SRAM (292 to 326 ps). A buffer on shared write data counts for every
  SRAM it reaches. Hanging those SRAMs on an earlier point of the tree is the
  next step and was not tried here.
- The whole sign-off was not run, nor the DRC and LVS decks, the reset, SLVT,
  skew and power checks, or ``make ci``. The GDS and views were made from the
  first after build only.
