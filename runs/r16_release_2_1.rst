r16: spare cells and release 2.1
================================

Release 2.0 (run r15) had no spare cells, so a fix found after the chip's base
masks would have cost every mask of the block. This run puts 50 clusters of
spare gates into the base layers as fixed cells, closes timing, hold and the
insertion delay again on the new placement, writes the metal-only fix stage
and tries it with the change planned for release 2.2, and signs off both
grades. The RTL does not change.

The layout was built from synthesis to GDS and the views at commit 1ea2237
(``make gds views``, 1.000 ns in synthesis and layout), and no flow input of
the base layout changed after it. Both configurations ran whole on it with
``--record`` (``signoff run signoff/xsa_1ghz.toml -j 8 --record``, then
``signoff/xsa.toml``), and the own checks, the drop-in checks and the power
report of each grade ran beside them. The verdicts::

    SIGNOFF PASS xsa_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS xsa: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Selected lines of the 1 GHz report::

    PASS  structure    6 of 6 items passed
    PASS  equiv        6 of 6 items passed
    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
            drop/VSS 0.75671 % (at most 3), 5.3 mV at sram_clock_leaf4797 (36.18, 146.88)
    PASS  drc          3 of 3 items passed
            note: the deck ran on 72 of the die's 360 windows; --seed draws others
    figures: power_mw=58.579 period_ns=1 setup_slack_ns=0.050914 hold_slack_ns=0.008983

The first whole 1 GHz run on this layout, without ``--record``, passed every
check but the record: the sign-off power had risen from 57.3 to 58.6 mW, which
is the lock's new 1.667 mW for each SRAM at 1 GHz (7 x 0.167 mW) and not a
change of the layout. The record was then renewed.

Spare cells
-----------

The clusters and their grid are derived in the architecture note ("Release
2.1: spare cells"). The floorplan places 50 clusters of 15 cells on a 26.0 x
18.9 um grid, 22 grid points falling in the SRAM rows, channels and keep-out.
The first placement with them showed two faults, both found by the new
``checks/spare_cells.py``:

- The repairs gave each spare input a tie cell of its own outside the cluster
  (954 tie cells added), since a tie net with 14 loads is a fanout to repair.
  The cells and their tie nets are now marked dont-touch, and the repair
  leaves them (``RSZ-9918``, 100 tie outputs left as they are).
- The tree stage took the spare flip-flops, which have no clock arrival, into
  the registers' mean, which became infinite, and chose the SRAM branch on
  it. The register means of the tree stage, the final report, the SRAM clock
  logs, the skew check, the scan view and the hold-buffer count now leave the
  spare pattern out.

On the final layout::

    spare_cells: 50 complete clusters of 50, 750 cells, 83.1 um2, 0.89% of 9389.9 um2 of standard cells
    spare_cells: farthest register gen_lane[1].u_lane.u_accum.accumulator[556]$_DFFE_PP_ at 22.2 um from a complete cluster (reach 25.0 um)
    spare_cells: PASS (0 faults)
    check_setup: 50 spare flip-flop pins left out, 0 other findings
    scan stitch: 50 spare flops left out
    scan stitch self-test: passed, a functional flop clocked by a tie cell is refused
    self-test: passed, u_ingress.pending_q$_DFFE_PP_ with its clock tied low is refused

The spares draw 0.81 uW of leakage at TT and no dynamic power in any of the
three power runs (``make power-report``, which refuses a spare with dynamic
power). The sign-off's structure and equivalence checks passed with the spares
in the netlist and needed no exception: the tie outputs are the spares' only
constant outputs, and the open spare outputs drive no net.

Insertion delay
---------------

The pin plan, the SRAM branch with a centre a row, the tree's root and the
repair settings are those of release 2.0. The means moved by 3.3 ps at most
(``make clock-dropin``), so no change below the root was called for::

    register mean             reference   measured   change
    ideal edge, SS late           239.1      242.3     +3.2
    ideal edge, SS early          203.1      206.4     +3.3
    ideal edge, FF late           160.2      158.9     -1.3
    ideal edge, FF early          137.0      136.6     -0.4
    with driver, SS late          264.9      267.4     +2.5
    with driver, FF late          172.2      170.7     -1.5
    clock_dropin: PASS register means within 5 ps of the reference, SRAM pins 29 to 75 ps ahead at FF

The SRAM pins lie 32.3 to 59.0 ps ahead of the mean at FF (33.0 to 59.8 ps in
r15); the north row's 32.3 ps is the least.

The metal-only fix, tried
-------------------------

``make eco-trial`` runs the new stage (``flow/metal_eco.tcl``) on the final
database of this layout with ``eco/xsa_eco1.conn``, the change of release 2.2:
a reserved packet of one beat flags the next query window. The list takes two
spares of cluster 4_3, which lies 8 um from the ingress's ``pending_q``: a
NAND2x1 forms not(first and head_last), and an OA21x2 joins it to the old flag
condition (``u_ingress._1269_``) and the reserved decode (``u_ingress._0813_``);
pin A2 of the AO221 that computes ``pending_q``'s next state moves onto the
result. The reset and the clear at ``queue_push`` keep their priority inside
that AO221. The stage's log::

    metal eco: start DEF matches the record (7c460983c5a69baaecb6b44baea1b5faf6ab4505)
    metal eco: 2 nets created, 8 pins moved, 8 nets touched
    metal eco: 534828 cells before, 534828 after routing
    metal eco: 8 nets rewired, 0 of them outside the list, 0 clock nets
    check_drc: 0 markers

The stage's clock check was seen to fail on this layout (``make
metal-eco-selftest``, a list that moves a register's clock pin onto ``clk``)::

    metal eco: 4 nets rewired, 2 of them outside the list, 2 clock nets
    metal-eco-selftest: the stage refuses a list that rewires clock nets

The router moved two nets that the self-test's list did not touch; in the
trial it moved none.

The trial configurations (``signoff/xsa_trial.toml``, ``xsa_1ghz_trial.toml``)
judge the mended layout against this one (``make eco-trial-signoff``, the
frozen, equivalence and timing groups). The frozen check passed with
``base_layers``, ``pins``, ``outline`` and ``clock_tree`` unchanged, no cell
added, removed, resized or moved, and 8 nets rerouted. The equivalence check
proved the mended netlist equal to the synthesis of the patched RTL
(``eco/xsa_eco1.patch``, ``make eco-synth``). The clock drop-in check gave the
same figures as above (``make eco-trial-clock-dropin``). The own mask check
(``make mask-compare``, release GDS against the trial's) found no layer below
M1 changed::

    differing layers: 19/0 M1, 20/0 M2, 21/0 V1, 25/0 V2, 30/0 M3, 35/0 V3, 40/0 M4, 45/0 V4, 50/0 M5, 55/0 V5, 60/0 M6
    merged geometry differs: 20/0 M2, 21/0 V1, 25/0 V2, 30/0 M3, 35/0 V3, 40/0 M4, 45/0 V4, 50/0 M5, 55/0 V5, 60/0 M6
    mask_compare: PASS, 11 layers differ, none below M1, 31.3 s

M1 differs only in the M1 pads of the new via instances; its merged geometry
is unchanged, so the fix needs new masks from V1 to M6. Its self-test refuses
a cell moved by one site, a resized inverter, a removed fill cell and a shape
on a front-end layer, among ten bad pairs.

=========================  ==================  ==================
trial, sign-off timing     release 2.1         trial
=========================  ==================  ==================
900 MHz setup SS           +161.9 ps           +161.9 ps
900 MHz hold SS / FF       +24.8 / +9.0 ps     +24.5 / +9.0 ps
1 GHz setup SS             +50.9 ps            +50.9 ps
1 GHz hold SS / FF         +24.8 / +9.0 ps     +24.5 / +9.0 ps
=========================  ==================  ==================

The trial is not released; release 2.2 builds on it.

Figures
-------

==============================  ====================  ====================
figure                          r15 (release 2.0)     r16 (release 2.1)
==============================  ====================  ====================
setup, func, 1.000 ns, SS / TT  +57.6 / +176.8 /      +50.9 / +203.4 /
/ FF                            +233.1 ps             +254.8 ps
setup, func, 1.111 ns, SS / TT  +168.6 / +287.8 /     +161.9 / +314.4 /
/ FF                            +344.1 ps             +365.8 ps
setup, shift, SS                +643.0 ps (1 GHz),    +642.9 ps (1 GHz),
                                +754.0 ps (900 MHz)   +753.9 ps (900 MHz)
hold, SS / TT / FF              +25.5 / +16.0 /       +24.8 / +14.7 /
                                +8.9 ps               +9.0 ps
synthesized cells               55,755                55,755
placed cells (no taps)          59,666                60,641
  spares / spare ties           -                     650 / 100
  logic / registers / gates     43,871 / 9,922 /      43,865 / 9,922 /
                                1,445                 1,445
  clock tree / hold / port /    218 / 1,788 / 143 /   230 / 1,896 / 140 /
  repair buffers                2,279                 2,393
hold buffers: SRAM / scan SI /  0 / 227 / 1,559 / 2   0 / 232 / 1,661 / 3
functional / other
cell area (sign-off)            9,291.4 um2           9,389.9 um2
utilization                     57.1%                 57.4%
SLVT share                      6.77%                 6.75%
register mean SS / FF, driven   266.9 / 170.5 ps      267.4 / 170.7 ps
register mean SS / FF, ideal    241.2 / 158.4 ps      242.3 / 158.9 ps
SRAM pins at FF                 110.7 to 137.5 ps     111.7 to 138.4 ps
SRAM pins at SS                 154.4 to 182.6 ps     155.2 to 183.2 ps
port-register spread SS / FF    13.5 / 10.7 ps        14.0 / 5.9 ps
power, sign-off workload, TT    52.7 mW (900 MHz),    52.8 mW (900 MHz),
                                57.3 mW (1 GHz)       58.6 mW (1 GHz, SRAMs
                                                      at 1.667 mW)
sustained std cells, TT         29.87 mW (900 MHz),   29.97 mW (900 MHz),
                                33.18 mW (1 GHz)      33.28 mW (1 GHz)
idle / quarter, share           2.7% / 27.4% (900),   2.5% / 27.2% (900),
                                2.6% / 27.3% (1 GHz)  2.4% / 27.2% (1 GHz)
spare leakage, TT               -                     0.81 uW
IR drop                         0.68% (900 MHz),      0.68% (900 MHz),
                                0.75% (1 GHz, SRAMs   0.76% (5.3 mV, 1 GHz,
                                at 1.5 mW)            SRAMs at 1.667 mW)
router violations, DRC judged   0, 0                  0, 0
``window_cycles``               1,536                 1,536
==============================  ====================  ====================

The spares cost 83.1 um2 of cells and moved the logic around them: 108 more
hold buffers and 114 more repair buffers, 0.3 points of utilization, and
6.7 ps of setup at SS at 1 GHz. The sustained standard-cell power at 1 GHz,
33.28 mW, stays 4.5 mW under the 37.8 mW cap.

Clean clone and release
-----------------------

``make signoff`` from a clean clone of commit e90891c (beside the locked
limits, empty build folder) rebuilt the layout, whose final DEF was
byte-identical to the one above (sha1 7c460983), and ran both sign-offs with
the own checks, the drop-in checks and both power reports beside them. It
exited 0, and its power reports equal those above::

    SIGNOFF PASS xsa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS xsa_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    clock_dropin: PASS register means within 5 ps of the reference, SRAM pins 29 to 75 ps ahead at FF
    LEF DROP-IN PASS: 227 pins, 44 obstruction shapes identical

``signoff run signoff/xsa.toml --release`` and ``signoff run
signoff/xsa_1ghz.toml --release`` (7 cores each, side by side) on the same
build at commit aaea7cd, the release bars applied::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS xsa_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS xsa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Their figures equal those of the recorded runs (1 GHz setup +50.9 ps, hold
+9.0 ps; 900 MHz setup +161.9 ps; power 58.6 and 52.8 mW).

Worst setup paths at 1.000 ns
-----------------------------

``make worst-paths`` on the final layout (flow extraction, SS; ps)::

     #  slack  launch capture  skew   net  logic  wire  endpoint <- startpoint
     1   43.0   267.5   223.2  44.2  19.4  878.2   6.1  normalizer divider remainder_d[4][17] <- quotient_d[3][9]
     2   46.2   267.5   222.3  45.2  20.3  881.2   9.0  normalizer divider remainder_d[4][3] <- quotient_d[3][9]
     3   48.2   267.4   224.4  43.0  17.7  865.7  11.0  lane[1] score s1_score[6] <- d3_scale[4]
     4   49.2   263.4   226.5  36.8  24.7  869.5   8.8  lane[1] product[205] <- kv_bcast line_q[815]
     5   49.3   263.4   231.1  32.3  20.1  874.3   8.8  lane[1] product[197] <- kv_bcast line_q[815]

The divider's remainder step and a score stage now lead, ahead of the value
line to the products, which led in r15; their net clock loss is 18 to 25 ps.

What failed or went unchecked
-----------------------------

- One whole 1 GHz run without ``--record`` failed the record check alone, on
  the power figure that the lock's new SRAM estimate raised (above).
- The flow's first runs with spares stopped at the scan view (9,972 scan
  flip-flops against 9,922 chained) and gave an infinite register mean at the
  tree stage; both were fixed before the layout above was built.
- Each DRC run covers 72 of the die's 360 windows; one seed ran for each
  grade. The trial's changed wires were not judged by the DRC deck, only by
  the router's own check (``check_drc``, 0 markers); release 2.2 records their
  windows.
- The trial was judged by the frozen, equivalence and timing groups only; its
  bench, DRC, LVS, power and IR were not run.
- The two control mutants of r07 still survive the bench. No stimulus at the
  pins tells them apart, and both were proved equal to the design at the pins
  with no bound (verification note, "Surviving mutants"); the mutant figures
  are unchanged (30 of 30, control 18 of 20).
- The power and IR figures of the SRAMs are estimates.
