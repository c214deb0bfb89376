r11: the rebuilt layout signs off
=================================

The RTL with the four fixes of r07, the scan order and hold margin of r08, the
views of r09 and the keep-out margins and access window of r10 were rebuilt
from synthesis to GDS and the views (``make gds views signoff/xsa_power.toml``
at commit 2b746d7; the commits after it up to the record change only
documents). The whole sign-off then ran with
``signoff run signoff/xsa.toml -j 8 --record`` (37 minutes, beside the own
checks), and the own checks with
``make CHECKS_STAGE=final CHECKS_CLOCK_STAGE=final own-checks power-report``.
The verdict::

    SIGNOFF PASS xsa: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Selected lines of the report::

    PASS  slack        36 of 36 items passed
    PASS  goals        2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 72 of the die's 360 windows; --seed draws others
            note: 37087 markers lie in 12 rules that stock blocks break too, and are not judged
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 935 of 31674 compare points rest on 20000 random cycles

Figures
-------

==============================  ====================  ====================
figure                          r06 (commit b6e1434)  r11
==============================  ====================  ====================
setup slack, func SS / TT / FF  +37.5 / +292.1 /      +55.3 / +266.2 /
                                +348.7 ps             +331.1 ps
hold slack, func SS / TT / FF   +22.5 / +14.9 /       +19.0 / +10.7 /
                                +8.1 ps               +3.5 ps
setup slack, shift SS           +793.7 ps             +791.3 ps
clock latency SS / skew         223.1 / 34.7 ps       243.9 / 31.4 ps
port skew                       17.4 ps               11.8 ps
synthesized cells               53,928                54,287
placed cells (no taps)          64,697                62,263
hold buffers                    8,419                 5,193
cell area                       9,629.7 um2           9,475.3 um2
utilization                     58.0%                 57.6%
die area (goal at most          35,540.7 um2          35,540.7 um2
35,540.7 um2)
router violations               0                     0
router's full check markers     4 (M4, at the         0
                                keep-out)
DRC markers judged              0                     0
power, sustained, TT            53.0 mW               53.2 mW (SRAMs 28.5,
                                                      estimate)
IR drop                         0.55%                 0.55% (3.8 mV)
lines / branches covered        99.7% / 99.7%         100% / 100%
mutants, all / control          100% / 90%            100% / 90%
``window_cycles``               1,536                 1,536
==============================  ====================  ====================

The placed cells of the final DEF by kind (``checks/cell_breakdown.py``):
logic 42,460, registers 9,922, clock gates 1,445, clock tree 259, hold buffers
5,193, port buffers 150, repair buffers 2,834, and 3,685 taps besides.

Own checks on the final layout, all passing:

=================  ===========================================================
check              result
=================  ===========================================================
``scan-shift``     8 chains of 1,240 or 1,241 flip-flops shifted through
``reset-x``        control outputs known from edge 4 of reset, RTL and netlist
``slvt``           6.29% of cells (3,916 of 62,263), limit 28%
``clock-skew``     port registers 258.0 to 273.7 ps at SS, 15.7 ps apart
                   (limit 30 ps); all registers 244.1 to 278.7 ps
``power-ratios``   idle 2.3%, quarter rate 27.1% of the sustained standard-cell
                   power at TT (limits 15% and 40%)
=================  ===========================================================

Hold
----

The fast-corner hold slack fell from +8.1 ps (r06) to +3.5 ps. The flow's own
figure at the last stage is +7.0 ps, so the sign-off's extraction reads 3.5 ps
less than the flow's on the worst end, which is more than the 2.9 ps drift that
set the 5 ps margin in r08 (that drift was measured between global route and
the flow's own extraction). The margin still holds, but thinly.

The largest class of hold buffers is now the SRAM inputs: 3,116 of 5,193
(``make CHECKS_STAGE=final hold-buffers``), 3,052 of them on ``wd_in``. The
kit's SRAM view asks 50 ps of hold at every input and every corner, and the
SRAM clocks arrive at 149 to 321 ps at SS against 263 ps on average at the
registers, so most write-data bits from a register need added delay at FF. One trial build placed each SRAM's clock buffer beside its leaf's
driver instead of beside the pin. The SRAM latencies stayed within 151 to
320 ps and the SRAM-input hold buffers rose to 4,216, so the change was not
kept. Hanging each SRAM on a point of the tree that arrives some 40 ps before
the registers is the next step.

Worst setup paths
-----------------

``make worst-paths`` on the final layout (flow extraction, SS, func mode;
launch, capture, skew, logic and wire in ps)::

     #  slack  launch capture  skew  logic  wire  endpoint <- startpoint
     1   49.4   258.2   215.1  43.1  980.9   6.5  u_lane[0] accumulator[66]  <- u_softmax.a1_rise[4]
     2   50.5   265.5   219.6  45.8  974.0   4.4  u_lane[0] product[159]     <- u_kv_bcast.line_q[803]
     3   53.1   265.5   216.2  49.3  968.1   4.4  u_lane[0] product[167]     <- u_kv_bcast.line_q[803]
     4   53.4   265.5   216.2  49.3  967.2   4.4  u_lane[0] product[163]     <- u_kv_bcast.line_q[803]
     5   56.5   266.6   221.5  45.1  966.3   6.7  u_lane[0] product[300]     <- u_kv_bcast.line_q[832]
     6   57.4   258.2   219.0  39.2  969.1   6.5  u_lane[0] accumulator[73]  <- u_softmax.a1_rise[4]
     7   57.8   267.3   222.7  44.6  968.9   3.6  u_lane[0] product[340]     <- u_kv_bcast.line_q[842]
     8   59.0   258.4   224.3  34.1  974.7   5.9  u_lane[1] product[367]     <- u_kv_bcast.line_q[851]
     9   60.0   267.3   221.3  46.0  964.7   3.6  u_lane[0] product[332]     <- u_kv_bcast.line_q[842]
    10   60.0   265.8   227.2  38.5  969.5   5.6  u_lane[1] product[14]      <- u_kv_bcast.line_q[768]

Every path is 23 to 31 cell arcs of logic with about 5 ps of wire, and each
loses 34 to 49 ps to skew. The key-value line registers sit behind two clock
gates in series (the unit's gate and one inferred by synthesis), so they are
clocked later than the accumulators that capture. For more margin we would first give
the key-value line registers and the softmax registers a shorter clock branch
(or let the capture clock of the product and accumulator registers run later,
within the thin fast-corner hold), then move these cones to SLVT cells, which
are 6.3% of the cells against a limit of 28%.

Not judged here
---------------

Each DRC run covers 72 of the die's 360 windows. The SRAMs are black boxes
with one typical timing view and a clock energy that does not depend on
enable, so every figure that rests on them is an estimate. The equivalence of
RTL and netlist rests on random simulation for 935 of 31,674 compare points.
