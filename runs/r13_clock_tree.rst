r13: the SRAM clock branch and release 1.1
==========================================

Release 1.0 (runs r11 and r12) placed 5,193 hold buffers, 3,116 of them on
SRAM inputs. Each SRAM's clock pin hung on the nearest leaf of the register
tree through one buffer, so the seven pins arrived anywhere from 149 to
321 ps at SS against a register mean of 263 ps, and the SRAM view's flat
50 ps of hold then had to be bought with buffers at FF. This run gives the
SRAMs a clock branch of their own (architecture note, "Clock tree"), sets
the hold margins from measured figures, and rebuilds the layout.

The layout was rebuilt from synthesis to GDS and the views at commit 825feb5
(``make gds views signoff/xsa_power.toml``; the hand-off SDCs were added at
f3240b9). The whole sign-off ran with
``signoff run signoff/xsa.toml -j 8 --record`` at commit f3240b9 (37
minutes, beside the own checks), and the own checks with
``make CHECKS_STAGE=final CHECKS_CLOCK_STAGE=final own-checks power-report``.
The verdict::

    SIGNOFF PASS xsa: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Selected lines of the report::

    PASS  slack        36 of 36 items passed
    PASS  clocks       7 of 7 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 72 of the die's 360 windows; --seed draws others
    PASS  mutants      2 of 2 items passed
            note: survivor 100 (control): rtl/xsa_softmax.sv:204: 'm1_valid | e1_valid' inverted, ...
            note: survivor 110 (control): rtl/xsa_sequencer.sv:326: u_sequencer.produce inverted ...

SRAM clock branch
-----------------

The branch is a tap buffer beside the clock port, one repeater, a centre
buffer just above the keep-out between the two escape channels, and one leaf
buffer beside each SRAM clock pin (ten cells, ``flow/cts.tcl``). The script
tried the port's net and the root buffer's net with feeds of zero to five
repeaters and kept the earliest branch. Its own log, with placement
estimates (FF late arrivals scaled from the early ones)::

    SRAM clock branch: tap clk, 202 um, 0 repeaters: FF 147.0 ps (3.4 apart), 26.0 before the registers' 173.0
    SRAM clock branch: tap clk, 202 um, 1 repeaters: FF 145.6 ps (3.5 apart), 27.4 before the registers' 173.0
    SRAM clock branch: tap clk, 202 um, 2 repeaters: FF 154.6 ps (3.5 apart), 18.4 before the registers' 173.0
    SRAM clock branch: tap clknet_0_clk, 216 um, 1 repeaters: FF 166.6 ps (3.5 apart), 4.5 before the registers' 171.0

The note derives 60 ps for a bare register-to-pin path, which no branch
reaches, because the SRAMs lie some 200 um of feed from the clock pin.
Earlier forms of the branch were slower. With a column buffer for each channel
between the centre and the leaves the branch arrived 22 ps before the
register mean at best. A first form, with one leaf for each pair of pins and
the feed running along the south edge, arrived 2 ps after it.

Every SRAM clock pin's late arrival on the final layout with its extracted
parasitics (``make sram-clocks``, one corner a session):

=====================  =================  =================
SRAM                   SS                 FF
=====================  =================  =================
``u_sram_l0a``         198.1 ps           143.4 ps
``u_sram_l0b``         196.9 ps           142.2 ps
``u_sram_l1a``         196.9 ps           142.2 ps
``u_sram_l1b``         197.0 ps           142.3 ps
``u_sram_l2a``         190.8 ps           136.0 ps
``u_sram_l2b``         189.4 ps           134.6 ps
``u_sram_query``       187.9 ps           133.1 ps
spread                 10.2 ps            10.4 ps
registers' mean        264.9 ps           172.2 ps
before the mean        66.8 to 77.0 ps    28.8 to 39.2 ps
=====================  =================  =================

After the tree (``cts.log``, placement estimates) the pins lay at 206.7 to
211.4 ps late at SS and 130.0 to 134.1 ps early at FF. In r11 they lay at
149 to 321 ps at SS; r11 did not report them at FF.

The SRAM inputs keep ample setup at SS with the branch in place. The worst
sign-off setup slack by input class (from the slack run on this layout) is
409.9 ps on ``ce_in``, 445.0 ps on ``we_in``, 460.1 ps on ``addr_in`` and
556.3 ps on ``wd_in``. The read path's worst hold at FF is 117.0 ps
(``rd_out`` of the query SRAM into ``ring_upper_q``).

Hold buffers and margins
------------------------

Hold buffers by class (``make CHECKS_STAGE=final hold-buffers``):

=================  =========  =========
class              r11        r13
=================  =========  =========
SRAM input         3,116      223
scan SI hop        230        258
functional         1,843      1,814
other              4          1
all                5,193      2,296
=================  =========  =========

The SRAM-input buffers left are on write-data bits whose path from the
launching register is short (221 on ``wd_in``, 2 on ``addr_in``), 176 of
them on the query SRAM, whose write data reaches that SRAM alone, without the
net that the six key-value SRAMs share.

The gap between the flow's final extraction and the sign-off, end by end at
FF (``make hold-gap`` on this run's sign-off timing)::

    ends                      count    worst    0.1%      1%  median     99%
    all                       23206     -7.5    -4.9    -4.1    -0.5     7.6
    under 15 ps in flow         686     -1.5    -1.5    -1.2    -0.3     0.4
      scan SI                   601     -1.4    -1.4    -1.0    -0.3     0.3
      functional                 85     -1.5    -1.5    -1.5    -0.6     1.5
      SRAM pin                    0
    worst slack in the flow 9.5 ps, at sign-off 9.2 ps

Over all SRAM pins the gap reaches -7.5 ps, but the worst SRAM pin lies at
20.0 ps in the flow and 17.6 ps at sign-off. The ECO's hold margin is 7 ps,
the +5 ps target plus the 1.5 ps gap rounded up, and the tree and
global-route margin 10 ps, 2.9 ps (the global-route drift of r08) above it.
The layout's FF hold is 9.5 ps in the flow after the tree and global-route
repair, so the ECO had nothing to pad.

Worst setup paths
-----------------

``make worst-paths`` on the final layout (flow extraction, SS, func mode;
launch, capture, skew, net and nominal skew in ps)::

     #  slack  launch capture  skew   net nominal  endpoint <- startpoint
     1   46.0   267.8   228.1  39.7  27.1   -1.3  lane[1] product[376]       <- kv_bcast line_q[855]
     2   46.6   261.2   223.6  37.6  20.0   -3.1  lane[0] accumulator[582]   <- softmax a1_rise[5]
     3   46.6   265.0   222.5  42.5  17.7    2.3  lane[1] score d3_sum[40]   <- score d2_rows[0]
     4   47.8   267.8   227.6  40.3  27.6   -0.7  lane[1] product[370]       <- kv_bcast line_q[855]
     5   48.4   261.2   225.2  36.0  12.9   -3.8  lane[0] accumulator[472]   <- softmax a1_rise[5]
     6   48.6   267.8   227.3  40.5  27.8   -0.5  lane[1] product[366]       <- kv_bcast line_q[855]
     7   49.0   261.2   221.8  39.4  21.9   -1.1  lane[0] accumulator[375]   <- softmax a1_rise[5]
     8   49.0   261.2   225.0  36.2  18.6   -4.9  lane[0] accumulator[546]   <- softmax a1_rise[5]
     9   49.5   269.7   228.6  41.1   8.1   -0.7  lane[1] accumulator[676]   <- accumulator[687]
    10   49.6   267.8   227.4  40.5  27.8   -0.5  lane[1] product[367]       <- kv_bcast line_q[855]

With the derates removed the two ends of every path lie within 5 ps of each
other, so the tree is balanced on these paths. Logic is 967 to 993 ps and
wire 3 to 15 ps a path. The skew column (36 to 43 ps) is the late launch
against the early capture, which the timer reads about 12% apart on a tree of
some 250 ps. The reconvergence credit returns the shared part, so the net
loss is 8 to 28 ps, the most on the key-value to product paths, whose ends
part right below the root. Five of the ten paths lose more than 20 ps net.
That term is left open (see below).

Tree settings tried
-------------------

Each trial ran from the placed database through the ECO with the flow's own
extraction (build folders under ``build/exp``, not committed). Figures are
the flow's, not the sign-off's.

================================  ==========  ===========  ===========  ===========
trial                             setup SS    hold FF      hold         placed
                                                           buffers      cells
================================  ==========  ===========  ===========  ===========
branch, margins 5 / 2 ps          +46.8 ps    +7.5 ps      2,277        --
branch, margins 10 / 7 ps (kept)  +46.0 ps    +9.5 ps      2,296        59,028
as kept, tree builder's useful    +46.0 ps    +9.5 ps      2,296        59,028
skew 20 ps (no change)
as kept, skew limit 15 or 20 ps   +50.3 ps    +9.5 ps      2,342        59,280
as kept, tree setup margin 20 ps  +49.3 ps    +9.6 ps      2,326        59,625
================================  ==========  ===========  ===========  ===========

A skew limit of 15 or 20 ps built the same, deeper tree: the register mean
rose from 173 to 195 ps at FF and from 279 to 306 ps at SS, with 78 more tree
buffers and the same 35 to 41 ps skew column on its worst paths. The setup
margin of 20 ps bought 3 ps of setup for 600 more repair buffers. Neither was
kept, because the sign-off's setup slack on the kept layout is +51.2 ps,
above the +50 ps target.

Figures
-------

==============================  ====================  ====================
figure                          r11                   r13
==============================  ====================  ====================
setup slack, func SS / TT / FF  +55.3 / +266.2 /      +51.2 / +275.3 /
                                +331.1 ps             +338.0 ps
hold slack, func SS / TT / FF   +19.0 / +10.7 /       +26.6 / +15.7 /
                                +3.5 ps               +9.2 ps
setup slack, shift SS           +791.3 ps             +788.3 ps
clock latency SS / skew         243.9 / 31.4 ps       247.0 / 27.4 ps
port skew                       11.8 ps               6.6 ps
synthesized cells               54,287                54,287
placed cells (no taps)          62,263                59,028
hold buffers                    5,193                 2,296
cell area                       9,475.3 um2           9,232.3 um2
utilization                     57.6%                 56.9%
die area                        35,540.7 um2          35,540.7 um2
router violations               0                     0
DRC markers judged              0                     0
power, sign-off workload, TT    53.2 mW (SRAMs 28.5)  53.2 mW (SRAMs 28.5)
IR drop                         0.55% (3.8 mV)        0.70% (4.9 mV)
lines / branches covered        100% / 100%           100% / 100%
mutants, all / control          100% / 90%            100% / 90%
``window_cycles``               1,536                 1,536
==============================  ====================  ====================

The placed cells of the final DEF by kind (``checks/cell_breakdown.py``):

=================  ==========  ==========
kind               r11         r13
=================  ==========  ==========
logic              42,460      42,393
registers          9,922       9,922
clock gates        1,445       1,445
clock tree         259         269
hold buffers       5,193       2,296
port buffers       150         150
repair buffers     2,834       2,553
all                62,263      59,028
taps               3,685       3,685
=================  ==========  ==========

The clock tree of r13 holds the ten cells of the SRAM branch. In r11 the seven
SRAM clock buffers were counted under logic.

Own checks and power
--------------------

All own checks pass on the final layout: ``scan-shift`` (8 chains of 1,240 or
1,241 flip-flops), ``reset-x`` (RTL and netlist known from edge 4), ``slvt``
(4.68%, 2,763 of 59,028 cells), ``clock-skew`` (343 port registers within
8.6 ps at SS and 5.8 ps at FF, window 30 ps) and ``power-ratios``. The power
report (``make power-report``, TT, extracted parasitics, activity of the bench
runs on the final netlist):

==================  ===============  ==============  ============  ===========
run                 standard cells   of which clock  SRAMs         share
==================  ===============  ==============  ============  ===========
sustained, r11      30.40 mW         6.31 mW         18.06 mW      100%
sustained, r13      30.36 mW         6.42 mW         18.05 mW      100%
quarter rate, r13   8.29 mW          2.13 mW         17.90 mW      27.3%
idle, r13           0.79 mW          0.65 mW         17.85 mW      2.6%
==================  ===============  ==============  ============  ===========

The branch's ten free-running buffers add about 0.1 mW of clock power, and the
2,900 fewer hold buffers take about as much from the data paths. The
sign-off's figure for its workload is 53.2 mW, as in r11: 24.7 mW of standard
cells, 18.0 mW that the SRAM view charges and 10.5 mW that the sign-off adds
for the specification's 1.5 mW per SRAM.

Hand-off constraints
--------------------

``make views`` now also writes ``xsa_ss.sdc`` and ``xsa_ff.sdc``, which name
the ports alone and carry each corner's mean insertion delay from an ideal
edge at ``clk`` (239.1 ps late and 203.1 ps early at SS, 160.2 and 137.0 ps at
FF). ``make check-views`` passes: the LEF read-back, the pin comparison, 872
Liberty figures a corner within 5 ps of the layout, and both hand-off files
read back on their Liberty view alone, 223 ports and 856 figures a corner,
the largest difference -3.63 ps at SS and -2.25 ps at FF (``s_axis_tready``
hold). The self-test refuses the FF file read at SS, files without the delays
of ``m_axis_tready`` or ``s_axis_tready``, the block's own ``xsa.sdc``, a
missing file and an unreadable figure line.

DRC by seed
-----------

The sign-off's DRC judges 72 of the die's 360 windows a run. On the release
1.1 GDS it ran ten more times,
``signoff run signoff/xsa.toml --only drc --seed N --out build/signoff/drc_N``
for N from 1 to 10, four cores each, two runs side by side. The report does
not name its windows, so their centres were read from each run's clipped GDS
files by ``checks/drc_windows.py`` into ``r13_drc_windows.txt``. The ten
draws cover about 226 of the 360 windows.

====  =======  ===============  ==============================  ==========
seed  result   markers judged   markers in rules not judged     time
====  =======  ===============  ==============================  ==========
1     PASS     0                38,112                          23 min
2     PASS     0                37,475                          23 min
3     PASS     0                37,218                          24 min
4     PASS     0                37,870                          24 min
5     PASS     0                38,718                          20 min
6     PASS     0                39,001                          28 min
7     PASS     0                39,223                          28 min
8     PASS     0                38,658                          20 min
9     PASS     0                37,704                          24 min
10    PASS     0                37,984                          25 min
====  =======  ===============  ==============================  ==========

Release 1.1
-----------

``make signoff`` from a clean clone of commit 857207c, with the locked limits
beside it, rebuilt the layout (its DEF byte-identical to this run's) and gave::

    SIGNOFF PASS xsa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with every own check passing and the same power report. On that build, at
commit 804e193 (documents and a report script changed since 857207c),
``signoff run signoff/xsa.toml -j 8 --release`` gave::

    SIGNOFF PASS xsa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

An earlier clean
clone, of commit a9bead4, failed only the ``record`` check, because the
figures of this run were committed after it (cell area 9,232.3 against the
recorded 9,475.3 um2).

Not judged or open
------------------

- The SRAM branch arrives 29 to 39 ps before the register mean at FF, short
  of the 60 ps derived for a bare path, and 223 hold buffers remain on SRAM
  inputs.
- Five of the ten worst setup paths lose more than 20 ps net to the clock.
  Balancing cannot remove this term (see Worst setup paths).
- The tree trials ran with the flow's own extraction only.
- Two control mutants survive, as in r07.
- The sign-off's equivalence rests on random simulation for 935 of 31,674
  compare points, and each DRC run on 72 of 360 windows.
- The sign-off's power figure equals that of r11 to 0.002 mW although the
  layout changed. Its parts were read from this run's report only.
