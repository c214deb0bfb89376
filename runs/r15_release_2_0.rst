r15: closing at 1.000 ns and release 2.0
========================================

Run r14 showed that synthesis and layout at 1.000 ns close the paths of
release 1.1 without an RTL change. This run closes the remaining drop-in
targets (pins, insertion delay, SRAM clock lead), raises the hold margin that
the chip sees at the inputs, and signs off both grades on one layout.

The layout was built from synthesis to GDS and the views at commit 3264153
(``make gds views signoff/xsa_power.toml``, 1.000 ns in synthesis and layout),
and both configurations ran whole on it with ``--record``
(``signoff run signoff/xsa_1ghz.toml -j 8 --record``, then
``signoff/xsa.toml``, 21 and 20 minutes). The own checks, the drop-in checks
and the power report of each grade ran beside them
(``make CHECKS_STAGE=final CHECKS_CLOCK_STAGE=final GRADE=... own-checks
power-report``, ``make clock-dropin lef-dropin check-views``). The verdicts::

    SIGNOFF PASS xsa_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS xsa: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Selected lines of the 1 GHz report::

    PASS  slack        36 of 36 items passed
    PASS  clocks       7 of 7 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 72 of the die's 360 windows; --seed draws others
    PASS  mutants      2 of 2 items passed
            note: survivor 100 (control): rtl/xsa_softmax.sv:204: 'm1_valid | e1_valid' inverted, ...
            note: survivor 110 (control): rtl/xsa_sequencer.sv:326: u_sequencer.produce inverted ...
    figures: period_ns=1 setup_slack_ns=0.057619 hold_slack_ns=0.008932

The own checks pass at both periods::

    SCAN PASS 8 chains
    netlist: RESET PASS s_axis_tready, m_axis_tvalid, m_axis_tlast and m_axis_tuser known from edge 4 of reset
    slvt_share: PASS SLVT share 6.77% (4039 of 59666 cells), limit 28%
    clock_skew: PASS every port register lies inside the window
    power_ratios: PASS   (1 GHz: idle 2.6%, quarter 27.3%; 900 MHz: idle 2.7%, quarter 27.4%)
    clock_dropin: PASS register means within 5 ps of the reference, SRAM pins 29 to 75 ps ahead at FF
    LEF DROP-IN PASS: 227 pins, 44 obstruction shapes identical
    HANDOFF PASS SS/FF (both grades): 223 ports, 856 figures within 5 ps

Pins
----

The first layout at 1.000 ns (r14) moved 206 stream pins, because the pin
placer places them for the netlist it is given. ``make lef-dropin`` builds the
release 1.1 abstract from commit 857207c in ``build/release11/`` and compares
the new one with it (412 differences then). The stream pins now come from a
pin plan generated from that abstract (``flow/pin_plan.tcl``, ``make
pin-plan``), placed by odb with their exact rectangles; a first form with
``place_pin`` put them 1 nm off the edge. The abstract is then identical to
release 1.1's, and the check's self-test refuses a pin moved by 0.054 um, a
renamed pin and a narrowed obstruction.

Insertion delay and SRAM lead
-----------------------------

The chip balances to the registers' mean from an ideal edge at ``clk``, which
the hand-off SDCs carry; the block's reports add the BUFx4 that its own
constraints put on ``clk``. Three forms of the tree were built and judged on
the final layout (one corner a session):

=========================================  ===========  ===========  ==========
tree                                       mean SS      mean FF      SRAM lead
                                           ideal / drv  ideal / drv  at FF
=========================================  ===========  ===========  ==========
release 1.1 (r13)                          239.1/264.9  160.2/172.2  28.8-39.1
r14 layout, tree as built                  -    /257.2  -    /166.3  -
root trimmed at the tree stage (size and   -    /264.0  -    /167.2  22.5-23.7
buffer), one SRAM centre
root trimmed again in the ECO on the       244.9/267.8  158.1/169.0  32.8-59.5
extracted wires, a centre a row
tree as built, a centre a row (kept)       241.2/266.9  158.4/170.5  33.0-59.8
=========================================  ===========  ===========  ==========

With one centre the north SRAM row arrived 8 ps after the south one, so the
latest pin lay 22.5 ps before the mean whatever the trim; a centre a row moved
it to 33 ps. The trims held the driven means but, by shrinking the root, cut
the ``clk`` pin's load and the driver's delay, and the ideal-edge mean at SS
moved +5.8 ps while the driven one moved +2.9 ps (design review D39). The
placement estimate at the tree stage also missed the final means by 0 to
4 ps at FF and 13 to 18 ps at SS from one layout to the next. The trims were
taken out: the root stays a BUFx24, as in release 1.1, and the tree as built
lands within 2.1 ps of release 1.1 in both frames (``make clock-dropin``).

The SRAM pins at FF on the kept layout (``make sram-clocks``)::

    sram clocks FF: registers' mean late arrival 170.5 ps over 9922 pins
    u_sram_l0a  33.0 ps   u_sram_l0b  34.1   u_sram_l1a  34.1   u_sram_l1b  34.1
    u_sram_l2a  56.3      u_sram_l2b  58.0   u_sram_query  59.8 ps before the mean
    sram clocks FF: 110.7 to 137.5 ps, 26.9 ps apart

No SRAM input needs a hold buffer any more (223 in r13). Timed on the final
layout one corner a session, for the query SRAM (the earliest pin) and the
level 2b and 0a SRAMs: read hold at SS 43.7, 114.8 and 91.0 ps (at FF 103.8,
152.9 and 143.4 ps), input hold at FF 28.4, 40.3 and 50.2 ps, and input setup
at SS at 1.000 ns 402.2, 363.7 and 391.8 ps.

Hold at the inputs
------------------

Read back on the Liberty view alone (``make check-handoff-sdc``), the hand-off
SDC at FF gave the chip 1.10 ps of hold on ``s_axis_tdata``, 7.85 ps on
``m_axis_tready`` and 8.97 ps on ``scan_in``, where release 1.1 had about
15 ps on the ingress. The faster synthesis had shortened the input paths to
the flow's hold margin. The flow constraints now ask the data inputs'
hold 10 ps beyond the bound (``constraints/xsa_flow.sdc``, hold allowance),
and the chip sees 16.8, 20.5 and 18.0 ps at FF. Hold buffers stayed at 1,788.

Figures
-------

==============================  ====================  ====================
figure                          r13 (release 1.1)     r15 (release 2.0)
==============================  ====================  ====================
setup, func, 1.000 ns, SS / TT  -59.8 / +164.3 /      +57.6 / +176.8 /
/ FF                            +227.0 ps (r14)       +233.1 ps
setup, func, 1.111 ns, SS / TT  +51.2 / +275.3 /      +168.6 / +287.8 /
/ FF                            +338.0 ps             +344.1 ps
setup, shift, SS                +788.3 ps             +643.0 ps (1 GHz),
                                                      +754.0 ps (900 MHz)
hold, SS / TT / FF              +26.6 / +15.7 /       +25.5 / +16.0 /
                                +9.2 ps               +8.9 ps
hold gap, flow to sign-off, FF  -1.5 ps               -1.8 ps (ends within
                                                      15 ps in the flow)
synthesized cells               54,287                55,755
placed cells (no taps)          59,028                59,666
  logic / registers / gates     42,393 / 9,922 /      43,871 / 9,922 /
                                1,445                 1,445
  clock tree / hold / port /    269 / 2,296 / 150 /   218 / 1,788 / 143 /
  repair buffers                2,553                 2,279
hold buffers: SRAM / scan SI /  223 / 258 / 1,814 /   0 / 227 / 1,559 / 2
functional / other              1                     
cell area (sign-off)            9,232.3 um2           9,291.4 um2
utilization                     56.9%                 57.1%
SLVT share                      4.68%                 6.77%
register mean SS / FF, driven   264.9 / 172.2 ps      266.9 / 170.5 ps
register mean SS / FF, ideal    239.1 / 160.2 ps      241.2 / 158.4 ps
SRAM pins at FF                 133.1 to 143.4 ps     110.7 to 137.5 ps
SRAM pins at SS                 187.9 to 198.1 ps     154.4 to 182.6 ps
port-register spread SS / FF    8.6 / 5.8 ps          13.5 / 10.7 ps
power, sign-off workload, TT    53.2 mW (900 MHz)     52.7 mW (900 MHz),
                                                      57.3 mW (1 GHz)
sustained std cells, TT         30.36 mW (900 MHz)    29.87 mW (900 MHz),
                                                      33.18 mW (1 GHz)
idle / quarter, share           2.6% / 27.3%          2.7% / 27.4% (900 MHz),
                                                      2.6% / 27.3% (1 GHz)
IR drop                         0.70% (4.9 mV)        0.68% (900 MHz),
                                                      0.75% (5.2 mV, 1 GHz)
router violations, DRC judged   0, 0                  0, 0
``window_cycles``               1,536                 1,536
==============================  ====================  ====================

The sustained standard-cell power at 1 GHz, 33.18 mW, is 33.2 pJ a cycle
against release 1.1's 33.7 pJ (30.36 mW at 900 MHz), so the 37.8 mW cap
holds with 4.6 mW to spare. The port-register spread grew from 8.6 to 13.5 ps
at SS, inside the sign-off's 30 ps window. The SRAM and IR figures at 1 GHz
rest on the specification's 1.5 mW per SRAM, an estimate for 900 MHz that is
not scaled to the faster clock (review D46).

Clean clone and release
-----------------------

``make signoff`` from a clean clone of commit 0778385 (a clone beside the
locked limits, empty build folder) rebuilt the layout, whose final DEF was
byte-identical to the one above (sha1 ebbe64bf), and ran both sign-offs with
the own checks, the drop-in checks and both power reports beside them. It
exited 0::

    SIGNOFF PASS xsa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS xsa_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    clock_dropin: PASS register means within 5 ps of the reference, SRAM pins 29 to 75 ps ahead at FF
    LEF DROP-IN PASS: 227 pins, 44 obstruction shapes identical

Its power reports equal those above. ``signoff run --release`` of both
configurations on that build at commit 569d75b gave::

    SIGNOFF PASS xsa_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS xsa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Worst setup paths at 1.000 ns
-----------------------------

``make worst-paths`` on the final layout (flow extraction, SS; ps)::

     #  slack  launch capture  skew   net  logic  wire  endpoint <- startpoint
     1   48.7   268.9   223.9  44.9  32.5  868.0   3.2  lane[0] product[474] <- kv_bcast line_q[875]
     2   49.3   268.9   223.8  45.0  32.5  867.5   3.2  lane[0] product[475] <- kv_bcast line_q[875]
     3   49.7   268.9   224.1  44.8  32.3  867.3   3.3  lane[0] product[476] <- kv_bcast line_q[875]
     5   52.6   271.5   225.0  46.5  34.0  862.0   4.0  lane[0] product[160] <- kv_bcast line_q[804]
     7   53.5   272.1   224.3  47.9  35.4  856.0   7.3  lane[1] product[126] <- kv_bcast line_q[794]
     8   54.2   274.2   229.3  44.9  32.4  855.9  10.2  lane[1] product[265] <- kv_bcast line_q[827]

All ten are value-line to product paths. Their logic fell from 984 ps (r14)
to 854 to 868 ps with the synthesis at 1.000 ns, while the net clock loss
grew to 32 to 35 ps, since the launching line registers and the lanes part at
the root.

What failed or went unchecked
-----------------------------

- Before this layout, three whole 1 GHz runs were made and not kept: one on
  the first layout with the pin plan (28 passed, only the record check failing
  for want of a record), and two stopped when the flow changed (root trims
  out, hold allowance in).
- The SRAM figures above cover three of the seven SRAMs; the sign-off's hold
  and setup checks cover all of them.
- Each DRC run covers 72 of the die's 360 windows; one seed ran for each
  grade.
- The two control mutants of r07 still survive. No RTL changed, so no new one.
- The power and IR figures of the SRAMs are estimates.
