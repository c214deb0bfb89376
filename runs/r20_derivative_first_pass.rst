r20: the three-lane derivative, first full pass
==============================================

Release 3.0 stays the product (r19). This run starts the second macro,
``xsa_l3``, which is ``xsa`` at ``LANES`` = 3 behind a top with the same
ports (architecture note, "Release 4.0"). It takes the derivative from its
bench to a routed GDS and a whole sign-off run, fixes its outline, and shows
that the base still rebuilds byte-identical.

Bench at three lanes
--------------------

The derivative's benches are made from the locked ones by
``tb/derive_benches.py`` (the module under test, and the quarter-rate
spacing of four of the derivative's windows). At commit 2c4ecfb::

    $ signoff run signoff/xsa_l3.toml --only lock,design,bench
    PASS  lock         3 of 3 items passed
    PASS  design       14 of 14 items passed
    PASS  bench        15 of 15 items passed
    figures: bench_measure_start_ns=4446 bench_measure_end_ns=15965 bench_window_cycles=1152

All twelve runs passed on the first try, sixth pass and padding queries
included, so no fault of the three-lane function was found. The sustained
run gives 1,152 cycles a window, the six passes of 192 cycles with no
bubble, against the goal of 1,216. The quarter-rate run spaces its windows by
4 x 1,152 = 4,608 cycles, a quarter of that sustained rate (D65).

The only RTL change is the normalizer's row select above two lanes (D64).
The base's synthesized netlist at d27098f is byte-identical to release 3.0's,
so the change does not reach ``xsa``.

Coverage and mutants ran on the RTL (``--only
lock,design,bench,coverage,mutants``) and passed: lines 712 of 712 and
branches 413 of 413, mutants 29 of 30 caught and 18 of 20 in control logic.
Three survived, one of the whole draw and two of the control draw:

- 24: ``u_xsa.u_egress.reset_q`` stuck at 0 in the egress clock gate's enable
- 94: ``u_xsa.u_kv_bcast.key_last_q`` reset to 1
- 105: bit 0 of ``u_xsa.u_kv_bcast.swap_q``'s reset value inverted

No stimulus at the pins can tell any of them from the design, so none needs
a stimulus that the locked bench lacks, and no row goes into
``signoff/pending``. Each was proved equal to the design at the pins by
``proofs/mutant_proof.py``, extended to ``xsa_l3`` (verification note,
"Three-lane derivative")::

    $ make -f proofs/Makefile mutant-l3-proofs
    mutant l3-24: proved (expected proved)
    mutant l3-94: proved (expected proved)
    mutant l3-105: proved (expected proved)
    $ make -f proofs/Makefile mutant-l3-proofs-selftest
    mutant l3-24-control: different (expected different)
    mutant l3-94-control: different (expected different)
    mutant l3-105-control: different (expected different)

Two of them differ from the draw's wording. Mutant 94 holds the next value of
lane 2's ``key_last_q`` at 1 (every key marked last), not its reset value, and
mutant 105 inverts the reset value of ``swap_q`` in all three lanes, which
the draw reads as one bit. The proof of 105 took 845 s in its step check.
The base's proofs still pass (its self-test and mutant 100).

First synthesis
---------------

``make LEVEL=xsa_l3 synth`` at 1.111 ns, against the plan's 76,000 cells:

=========================  ======  =========  ==========
unit                       cells   registers  area (um2)
=========================  ======  =========  ==========
lane 0                     19,904  2,029      2,678.1
lane 1                     19,742  2,029      2,664.3
lane 2                     19,689  2,029      2,662.7
normalizer                 8,271   2,723      1,369.7
key-value broadcast        3,376   1,571      9,761.6
ingress                    2,355   1,110      432.3
sequencer                  1,149   375        1,681.6
egress                     445     205        80.5
top level                  2,627   0          171.7
reset synchronizer         3       2          0.6
total standard cells       77,554  12,073     10,881.1
=========================  ======  =========  ==========

The area column includes the SRAMs of the broadcast and the sequencer. The
total is 2.0% above the plan, and the plan's size is corrected to it in the
architecture note. A lane is about 400 cells smaller than the base's, which
closes at 1.000 ns. SLVT is 1.6% of the cells and 15 of the 12,073 registers
run on the free clock. Synthesis estimates the clock met with 0 ps to spare.

Outline
-------

By the base's rule, (10,881.1 + 10,892.7) / 0.53 = 41,082.6 um2 of core,
sqrt(41,082.6 / 1.6) = 160.239 um of height, rounded up to 162.000 um (75
steps of 2.16 um, whole rows and M4 tracks), and 259.200 um of width. The
die is 259.200 x 162.000 um (41,990.4 um2) at 51.9% starting utilization,
and it is frozen there (8d362da).

The keep-out lies at 80.72 to 100.72 by 87.20 to 107.20 um, clear of both
SRAM rows (8.0 um below the north row) and of every channel. At the base's
M6 offset a VSS strap would have run 0.21 um into the access window; no
other offset clears both the window and the base's pin plan, so the
derivative's M6 straps and stream pins move up together by 1.92 um. The
floorplan check on the placed layout::

    check_floorplan: die 259.200 x 162.000 um, ratio 1.600
    check_floorplan: keep-out 80.720 87.200 100.720 107.200, access window 90.144 96.624 91.296 97.776, ...
    check_floorplan: 2 shapes on M5/M6/M7 within 1 um of the access window, closest on M5 0.744 um
    check_floorplan: scan chains [1509, 1509, 1509, 1509, 1509, 1509, 1509, 1510]
    check_floorplan: PASS (0 faults)

Placement
---------

``make LEVEL=xsa_l3 place`` at 8d362da. The floorplan holds 68 spare
clusters (0.94% of the cell area, every register within 19.1 um). Placed
timing at SS with scan flip-flops, clock gates, 5% OCV and 30 ps of
uncertainty, ideal clocks: worst setup slack +58.4 ps, TNS 0, utilization
54.9%. The target was within 5% of the period (at least -55 ps), so no RTL
change was made for timing, and the value broadcast was not duplicated. The
worst endpoints are the accumulator loops and the products of the lanes::

    u_xsa.gen_lane[2].u_lane.u_accum.accumulator[257]$_DFFE_PP_/D  1057.80  999.45  58.35 (MET)
    u_xsa.gen_lane[2].u_lane.u_accum.accumulator[255]$_DFFE_PP_/D  1052.74  989.47  63.26 (MET)
    u_xsa.gen_lane[1].u_lane.u_accum.accumulator[601]$_DFFE_PP_/D  1057.82  988.94  68.88 (MET)
    u_xsa.gen_lane[1].u_lane.u_accum.product[477]$_DFFE_PP_/D      1057.50  987.65  69.85 (MET)
    u_xsa.gen_lane[1].u_lane.u_score.s1_score[15]$_DFFE_PP_/D      1052.52  982.01  70.52 (MET)

.. image:: ../doc/images/xsa_l3_placed.png
   :width: 600

The placed layout (``make LEVEL=xsa_l3 picture doc/images/xsa_l3_placed.png``):
SRAM rows north and south, the keep-out below the north row, the M7 straps
drawn. The worst path runs from lane 2's registered rise of the maximum through a
buffer of fan-out 47 into an accumulator's shift and add, the loop that binds
in the base too. The units picture
(``doc/images/xsa_l3_units.png``) shows the three score arrays in the middle
band west of and beside the keep-out and the accumulators to the east, lane 1
south and lanes 0 and 2 interleaved north, with the normalizer's rows among
them. ``make LEVEL=xsa_l3 equiv`` proved the placed netlist equal to the RTL
(EQUIVALENT), which covers the row select of D64.

Tree, routing and GDS
---------------------

``make LEVEL=xsa_l3 gds views`` at 8d362da:

=========================  =====================================================
stage                      result
=========================  =====================================================
tree                       9 levels; registers' mean 274.6 ps at SS, 183.1 ps
                           at FF, the tree as built; SRAM pins 21.5 to 49.7 ps
                           before the registers' mean at FF
global route               108 gcell edges over the derated capacity (110
                           tracks), none short of real tracks; SS setup +44.8,
                           FF hold +10.0 ps
detailed route             6,875 violations after the first pass, 0 at the end
final (flow's extraction)  SS setup +44.4 ps, FF hold +8.9 ps, 0 slew, cap or
                           fan-out violations
=========================  =====================================================

The final register clock arrival is 251.9 to 276.1 ps late at SS (mean
265.4, spread 24.2 ps). The worst setup path at the end is the value
broadcast register to lane 2's products, +44.4 ps in the flow.

Placed cells of the final DEF (``checks/cell_breakdown.py``): logic 64,073,
registers 12,073, clock gates 119, clock tree 507, hold buffers 2,592 (2,427
on functional D pins, 163 on scan SI hops, none on SRAM inputs), port
buffers 147, repair buffers 2,758, spares 884 and their ties 136, and 4,338
taps: 83,289 without taps, 87,627 with them.

Whole sign-off
--------------

The first whole run (``signoff run signoff/xsa_l3.toml -j 8``) on the routed
GDS::

    PASS  slack        36 of 36 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 1393 of 38127 compare points rest on 20000 random cycles
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 89 of the die's 442 windows; --seed draws others
    PASS  mutants      2 of 2 items passed
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for xsa_l3: run once with --record, and commit it
    figures: ... synth_cells=77554 die_area_um2=41990 cell_area_um2=12437 power_mw=55.502 period_ns=1.111
             setup_slack_ns=0.05018 hold_slack_ns=0.009061 timed_endpoints=52344
    SIGNOFF FAIL xsa_l3 (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Failures by class: one, bookkeeping. The record check found no row for the
new level in ``runs/signoff.csv``. Every check of function, equivalence,
timing, layout, power and IR passed. A second whole run on the same build,
with ``--record``, wrote the level's 16 figures and gave::

    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS xsa_l3: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures equal the first run's. ``make LEVEL=xsa_l3 signoff-level`` at
d51cdc9, the derivative's part of ``make signoff``, then ran the own checks
and the power report beside a third whole run, which now compares the
recorded figures::

    PASS  record       18 of 18 items passed
    SIGNOFF PASS xsa_l3: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup at SS is +50.2 ps (value broadcast to a lane 2 product), hold +9.1 ps
at FF, IR 0.77% on VDD and 0.56% on VSS with each SRAM at 1.5 mW, and the
sign-off's power 55.5 mW at TT (SRAMs included, an estimate).

Own checks
----------

On the final layout (``make LEVEL=xsa_l3 CHECKS_STAGE=final
CHECKS_CLOCK_STAGE=final own-checks``, the floorplan and spare checks at the
final stage, the power report and the view checks), every one passed:

=====================  =====================================================
check                  result
=====================  =====================================================
scan shift             8 chains of 1,509 or 1,510 flip-flops shifted at
                       100 MHz, the 68 spare flip-flops in none
four-state reset       RTL and netlist known from the fourth edge of reset
SLVT                   3.54% (2,952 of 83,289 cells)
skew                   343 port registers within 14.7 ps (window 30 ps), all
                       12,073 registers within 24.2 ps, at SS
keep-out and pins      floorplan check at the final stage, 0 faults; LEF
                       keep-out check passes
spares                 68 complete clusters, each spare flip-flop on the tree
power ratios at TT     sustained 35.257 mW, idle 1.089 mW (3.1%), quarter
                       9.699 mW (27.5%), standard cells, estimates
views                  pins, Liberty at SS and FF (872 figures within 5 ps
                       each) and hand-off SDCs at SS and FF agree with the
                       layout
=====================  =====================================================

The quarter-rate figure is taken at the derivative's own quarter load:
windows 4,608 cycles apart against a sustained window of 1,152 cycles.

The base stays as released
--------------------------

A clean clone of 5fb480c, with every change of this run to the flow, the
make include and the settings, rebuilt release 3.0 with ``make
build/xsa/pnr/xsa_final.def`` (synthesis included, 17 minutes): the final DEF
is byte-identical to release 3.0's (sha1 fe435154). The base's floorplan,
made by the new floorplan script and level settings from release 3.0's
netlist, was also identical to release 3.0's.

What failed or went unchecked
-----------------------------

- ``record`` failed in the first run for want of a row, and passed once
  the second run had written it.
- ``signoff run signoff/xsa_l3.toml --release`` ran once on this build
  (commit cb8e877) and gave SIGNOFF PASS, 29 passed, nothing unrun. The
  release itself, from a clean clone with ``make signoff``, belongs to the
  second part and was not made.
- The sign-off's DRC judged 89 of the die's 442 windows in one draw; no
  further seeds were run.
- The sign-off's RTL equivalence rests on random cycles for 1,393 of 38,127
  compare points; ``make LEVEL=xsa_l3 equiv`` proved the placed netlist
  equal to the RTL in full.
- The locked limits have no goal on ``die_area_um2`` for the derivative yet;
  the outline above is the figure for it.
- The SRAM pins lead the registers' mean by 21.5 to 49.7 ps at FF, under the
  58 ps that a bare register-to-pin write path needs by the base's
  derivation; hold at FF passes at sign-off (+9.1 ps), so no SRAM input needs
  a hold buffer, but the branch was not tuned for the derivative.
