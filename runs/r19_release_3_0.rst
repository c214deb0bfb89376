r19: release 3.0, the next base
===============================

Release 2.2 is the release 2.1 layout mended in metal (runs r16, r17). This
run builds the base of the next tape-out: the 2.2 fix is part of the RTL, the
standard-cell power comes down by the fixes that run r18 ranked, the spare
flip-flops are clocked so that a fix in metal can use them, and the DRC
windows are drawn with further seeds. The outline, keep-out, pins, SRAMs and
their places, ``LANES`` = 2 and both grades on one layout stay those of
release 2.1.

The layout was built from synthesis to GDS and views at commit 35a40db
(``make gds views``, 1.000 ns), and both grades ran whole on it with
``--record``::

    SIGNOFF PASS xsa_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS xsa: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Selected lines of the 1 GHz report::

    PASS  slack        36 of 36 items passed
    PASS  equiv        6 of 6 items passed
    PASS  mutants      2 of 2 items passed
            note: survivor 103 (control): rtl/xsa_softmax.sv:206: 'm1_valid | e1_valid' inverted, in the logic of gen_lane[1].u_lane.u_softmax.active
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 72 of the die's 360 windows; --seed draws others
    figures: ... cell_area_um2=9154.8 ... power_mw=54.643 period_ns=1 setup_slack_ns=0.036472 hold_slack_ns=0.009148 timed_endpoints=40806

``make equiv`` (the layout's placed netlist against the RTL, as CI runs it)
gave EQUIVALENT in about two minutes. The own checks passed on the final
layout: scan shift through all 8 chains, the four-state reset run on RTL and
netlist, SLVT 2.71%, the port-register skew, the power ratios of both
periods, and the LEF and clock drop-in checks.

The fix folded in
-----------------

The RTL term of ``eco/xsa_eco1.patch`` (one more term of the ingress's
``pending_set``), the model, the case generator, the four new cases and the
bench went into HEAD as the patch leaves them (bdbae3e), and the bench and
cases are now locked. The function group passed at that commit with the
locked bench (lock, design, bench, coverage and mutants). The ECO
configurations, the patched copy and their make targets left HEAD. Releases
2.1 and 2.2 are rebuilt from commit e9ea389 (README).

Power
-----

Run r18 split the sustained run's power at TT by unit and class and ranked
the fixes. Each fix was made at its cause and measured on a layout, at 1 GHz
(TT, sustained run, standard cells; the 900 MHz figures scale by 0.9):

=============================================================  ==========  =========
layout                                                          1 GHz, mW   change
=============================================================  ==========  =========
release 2.1 (r16)                                               33.29
HEAD with the fix folded in, flow of release 2.1                33.55       +0.27
+ value buffer of seven slots in place of the delay line        32.78       -0.77
+ spare flip-flops on the tree, lane outputs held at zero       32.74       -0.04
+ synthesis priced by the sustained run's activity              30.86       -1.87
+ score stage D1 in 14 bits an element, six slots               28.52       -2.34
final (read select fixed, BUFx16f tree, chain at the pin)       28.37       -0.15
=============================================================  ==========  =========

- **Value buffer** (r18 fix 1). Each value is written once into one of six
  slots and copied to the broadcast register six valid cycles later, where
  the delay line shifted seven stages of 128 bits on every key. The saving
  measured on the layout (0.77 mW with seven slots) is about half the
  predicted 1.39 mW, because the read multiplexer and its select toggle too.
  The read select falls back on slot 0 for the two pointer values that never
  occur: with an indexed read past the last slot the RTL held an unknown,
  and the layout's equivalence proof (``make equiv``) gave no answer within
  its 1,800 s on that netlist; with the select it proves in about two
  minutes.
- **Score stage D1** (r18 fix 2). D1 registers each element's significand
  product, shift and sign (14 bits) and the shifted term is formed in front
  of the carry-save tree: 368 flip-flops fewer a lane. Setup stayed met at
  1 GHz.
- **Clock gates** (r18 fix 3). Synthesis now reads the ports of the
  sustained run on the RTL (``read_activity``) and prices power at 1% of
  power for 1% of area (``tools/``). It puts 98 clock gates on whole enables
  in place of 1,414 gates of about seven flip-flops, layout builds a tree
  behind each, and the netlist's SLVT share falls from 18% to 2%. This was
  the largest single saving, 1.87 mW at 1 GHz.
- **Lane outputs** held at zero while a row is accumulated (the nets to the
  normalizer and their hold buffers toggled on every key). Measured together
  with the spare flip-flops' clock pins (0.064 mW), it saved 0.1 mW net, far
  less than the 0.74 mW of top-level logic on those nets in r18, because the
  gates stand near the normalizer and the long wire still toggles. It stays,
  since it costs no cell (the inverter in front of the normalizer became the
  gate) and it took 1,017 hold buffers off those paths on the same netlist
  (from 2,180 to 1,163).
- Not taken: products from the shared weight (r18 fix 4, puts the multiply
  into the accumulator loop), enables on held registers and isolation of the
  divider (under 0.2 mW each by r18).

The power report of the final layout at TT (``make power-report``, standard
cells, with the group split of the timer; mW):

============  =====  ==========  =============  =====  ==========  ===========
run           grade  sequential  combinational  clock  all         share
============  =====  ==========  =============  =====  ==========  ===========
sustained     900    8.53        12.58          4.44   25.55       100%
quarter rate  900    2.28        3.18           1.60   7.06        27.6%
idle          900    0.10        0.08           0.68   0.86        3.4%
sustained     1 GHz  9.48        13.97          4.93   28.37       100%
quarter rate  1 GHz  2.53        3.52           1.78   7.83        27.6%
idle          1 GHz  0.11        0.08           0.75   0.94        3.3%
============  =====  ==========  =============  =====  ==========  ===========

Against release 2.1 (r16: sustained 29.97 and 33.28 mW, with 6.03 and 6.70 mW
of clock) the sustained power fell by 14.8% at both periods, against the 10%
asked (27.0 and 30.0 mW). The clock group fell by a quarter, the sequential
group by a fifth. Leakage is 0.11 mW. The split of the sustained run at 1 GHz
by unit and class on the final layout (``make power-split GRADE=xsa_1ghz``,
``checks/power_split.tcl``; its sum is report_power's to 0.0000%)::

    mW                   tree      gate reg_clock  reg_data     logic hold_scan hold_func    repair     spare     total  share
    ingress             0.189     0.037     0.105     0.102     0.050     0.000     0.049     0.076     0.000     0.608   2.1%
    sequencer           0.254     0.031     0.046     0.013     0.008     0.000     0.001     0.001     0.000     0.353   1.2%
    kv_bcast            0.867     0.043     0.947     1.071     1.157     0.001     0.000     0.413     0.000     4.499  15.9%
    lane0 score         0.246     0.036     0.447     0.398     1.782     0.000     0.000     0.087     0.000     2.996  10.6%
    lane0 softmax       0.149     0.047     0.124     0.072     0.118     0.000     0.000     0.000     0.000     0.511   1.8%
    lane0 accum         0.844     0.029     1.453     0.958     3.202     0.001     0.000     0.240     0.000     6.727  23.7%
    lane0 query         0.129     0.005     0.004     0.002     0.015     0.000     0.000     0.095     0.000     0.251   0.9%
    lane1 score         0.298     0.068     0.448     0.411     1.795     0.000     0.000     0.113     0.000     3.132  11.0%
    lane1 softmax       0.056     0.038     0.122     0.070     0.133     0.000     0.000     0.012     0.000     0.430   1.5%
    lane1 accum         0.769     0.029     1.453     0.964     3.232     0.000     0.000     0.269     0.000     6.716  23.7%
    lane1 query         0.159     0.004     0.004     0.003     0.014     0.000     0.000     0.089     0.000     0.273   1.0%
    normalizer          0.105     0.020     0.116     0.067     0.123     0.000     0.003     0.008     0.000     0.442   1.6%
    egress              0.004     0.003     0.005     0.004     0.005     0.000     0.001     0.001     0.000     0.023   0.1%
    top                 0.362     0.000     0.003     0.000     0.738     0.000     0.001     0.155     0.000     1.258   4.4%
    spares              0.088     0.000     0.000     0.000     0.000     0.000     0.000     0.000     0.065     0.153   0.5%
    total               4.521     0.389     5.277     4.135    12.372     0.002     0.055     1.559     0.065    28.373 100.0%
    share               15.9%      1.4%     18.6%     14.6%     43.6%      0.0%      0.2%      5.5%      0.2%

Against r18's split at 1 GHz, the clock gates' class fell from 3.24 to
0.39 mW and the tree rose from 3.46 to 4.52 mW, since the tree now runs
behind the gates; the flip-flops' clock pins fell from 6.91 to 5.28 mW and
their data from 5.36 to 4.14 mW. The value buffer's slots and broadcast
register take 0.75 mW where the delay line took 2.03 mW, and a lane's D1
registers 0.43 mW where its 37-bit terms took 1.37 mW. The spares take
0.15 mW, the tree buffers that feed the spare flip-flops included.

Hold buffers
------------

The first layouts of HEAD needed 3,941 hold buffers (release 2.1: 1,896),
2,180 to 2,543 of them on the copy of the lane accumulators into the
normalizer's result buffer: a flip-flop-to-flip-flop path through one
inverter, whose capture clock lies a few ps after its launch clock, so the
8 ps hold uncertainty and the 10 ps margin of the tree stage need two or
three buffers a bit. Three attempts:

- the tree stage's hold margin at 7 ps in place of 10: 3,756 buffers, since
  the ECO then padded 570 ends (taken out);
- a skew limit of 20 ps in place of 30: 2,923, a tree a level deeper and the
  registers' mean 35 ps late (taken out);
- the lane outputs held at zero, which puts a gate on each of those paths,
  and the power-priced netlist with its larger clock gates: 1,260 to 1,619
  on the layouts that followed.

The final layout has 1,619 hold buffers: none on SRAM inputs, 77 on scan SI hops,
1,538 functional and 4 other (``make hold-buffers``).

Insertion delay
---------------

The spare flip-flops are 50 sinks spread over the core, and the
power-priced netlist has a tree behind each of its 98 clock gates, so the
tree as built landed from 9 ps early to 20 ps late against release 1.1 from
one netlist to the next. The tree stage now tries chains of buffers between
the clock pin and the root and keeps the one whose mean at the tree stage
lies nearest its targets (architecture note, "Insertion delay"). Steps that
failed on the way:

- a BUFx12 or BUFx24 beside the root: the ideal-edge means were on target,
  but the port's driver then drove the long wire to the root alone, and the
  mean with the driver came out 7.4 to 8.4 ps late;
- the trials read with the SRAM centres still on the port's net, which
  slowed the edge and put every mean 45 ps late;
- sizes of the first level (BUFx16f, BUFx24): within 3 ps of the tree as
  built, so not enough;
- the root itself at the clock pin: 5 ps later than the chain;
- on the netlist with the fixed read select and BUFx12 tree buffers, the
  tree as built came out 20 ps late, and no chain could take it back; with
  BUFx16f tree buffers it comes out early and one BUFx24 at the pin sets
  it.

On the final layout the empty chain came out 31.8 ps off the targets at the
tree stage, and one BUFx24 at the pin 6.4 ps; the chain was kept::

    register mean             reference   measured   change
    ideal edge, SS late           239.1      240.2     +1.1
    ideal edge, SS early          203.1      204.0     +0.9
    ideal edge, FF late           160.2      163.8     +3.6
    ideal edge, FF early          137.0      139.7     +2.7
    with driver, SS late          264.9      263.3     -1.6
    with driver, FF late          172.2      174.8     +2.6
    clock_dropin: PASS register means within 5 ps of the reference, SRAM pins 29 to 75 ps ahead at FF

The SRAM pins lie 36.4 to 63.6 ps ahead of the mean at FF. ``make
lef-dropin``: 227 pins and 44 obstruction shapes identical to release 1.1's.

Spare cells
-----------

Each spare flip-flop's clock pin joins ``clk`` at the floorplan, the
flip-flops take dont-touch right after the tree (review row D61), and D, SI
and SE stay tied low::

    clock tree: 50 spare flip-flops clocked by the tree, now do-not-touch
    spare_cells: 50 spare clock pins on clk through the tree, no clock gate on the way
    spare_cells: 50 complete clusters of 50, 750 cells, 83.1 um2, 0.91% of 9154.8 um2 of standard cells
    spare_cells: farthest register u_egress.m_axis_tdata[22]$_DFFE_PP_ at 22.6 um from a complete cluster (reach 25.0 um)
    spare_cells: PASS (0 faults)

The spare check (``--tree`` from the tree stage on) holds every spare
flip-flop's clock pin to a tree buffer that leads back to ``clk`` without a
clock gate, and every other spare input to its cluster's tie net. Its
self-test refuses a spare clock on its own tie net, on another tie net,
behind a clock gate, open and straight from the port, besides the earlier bad
inputs. The power report gives the idle spare flip-flops a line of their own
(50 cells, 63.8 uW of clock-pin power and 0.12 uW of leakage at 1 GHz in each
run), keeps idle spare gates to leakage alone (700 cells, 0.68 uW), and its
self-test and that of the power figures refuse a spare gate with dynamic
power and a tie net that switches under a flip-flop counted as idle. The hand-off
insertion delay, the scan stitch, the scan view and the constrained-endpoint
check leave the spare flip-flops out as before.

Two placements left registers of the sequencer in the escape channels beside
the south SRAMs (25.5 to 45.5 um from a cluster, against 25), since global
placement had put them over an SRAM and legalizing took them to the nearest
row. The placement stage now moves a register that lies over an SRAM, its
halo or a channel out of that band before legalizing (17 moved on the first
layout with it).

The trial
---------

``eco/trial.conn`` wires the spare flip-flop of cluster 8_3 in as a second
copy of ``u_egress.reset_q`` (same D net, same clock leaf), which takes over
one load of the register's output, and the cluster's BUFx2 in front of
another load of that output. Only D and Q of the flip-flop are rewired; its
clock pin stays on its leaf from the tree stage. ``make eco-trial`` on the
final database (its DEF hash checked against ``eco/base.sha1``)::

    metal eco: 2 nets created, 6 pins moved, 6 nets touched
    metal eco: 542790 cells before, 542790 after routing
    metal eco: 6 nets rewired, 0 of them outside the list, 0 clock nets

The frozen check of both trial configurations (base layers, pins, outline and
clock tree) found 0 changes, and their timing groups passed (setup at SS
+147.5 ps at 900 MHz, hold at FF +9.1 ps, the base's figures). The worst path
through each of the four signal nets keeps at least +602.8 ps of setup and
+90.8 ps of hold at SS and 1 GHz (``make eco-paths``). The mask compare found
13 layers changed, none below M1, in one window of (153.1, 25.7) to (238.0,
67.0) um, and its self-test refused every bad pair. The stage's self-test
(a list that moves a register's clock pin onto ``clk``) was refused with 2
clock nets rewired. The window self-test failed as it must on the default
seed alone: the trial's wires, which include the long reset net
``net2784``, lie in 25 windows that the default draw missed. The trial is not
run through DRC and is not released.

The spare list view of the trial (``build/xsa/eco/trial/views/xsa_spares.txt``,
written by ``make eco-trial``) marks the two spares in use; the spare check
reads the trial's connection list (``--in-use eco/trial.conn``), holds those
two to their clock pins alone and every other spare to its ties::

    spare_cells: 2 spare cells in use by eco/trial.conn: u_spare_8_3_buf0, u_spare_8_3_flop0
    spare_cells: 50 spare clock pins on clk through the tree, no clock gate on the way
    spare_cells: PASS (0 faults)

    u_spare_8_3_buf0 BUFx2_ASAP7_75t_L 218.484 65.880 u_spare_8_3 in_use
    u_spare_8_3_flop0 SDFHx1_ASAP7_75t_L 222.588 65.880 u_spare_8_3 in_use

Without ``--in-use`` the same layout fails on the four rewired pins. The base's
list marks all 750 spares idle. The check's self-test refuses a spare named in
use that is still idle, a name that is no spare, an unreadable list, and a
spare flip-flop in use whose clock pin is moved onto its tie net.

DRC windows
-----------

The sign-off's DRC judges 72 of the die's 360 windows a run. Beside the
default draw of the recorded 1 GHz run, seeds 2 to 40 ran (``make drc-seeds``,
each ``signoff run signoff/xsa_1ghz.toml --only drc --seed N -j 2`` with its
own ``--out``), 40 runs in all, the most that the release allows, and every
run passed. ``make drc-window-table`` classes each window from the final DEF
and lists the runs that judged it (``runs/r19_drc_window_table.txt``, from
the centres in ``runs/r19_drc_windows.txt``)::

    drc_window_table: 360 windows, 40 runs (default, seed_2 to seed_40)
    windows with cells or signal wires: 333, judged 266, not judged 67
    windows on an SRAM alone (no cell, no signal wire): 27, judged 10
    drc_window_table: FAIL 67 windows with cells or signal wires not judged

The target, every window with standard cells or signal wires judged, is not
met. The judged count grew slowly with the runs, taking them in the order of
the windows file: 212 after 10 runs, 240 after 20, 254 after 30 and 266
after 40. The draw favours windows with more in them: the 67 missed windows
each hold at most 27 cells besides fill, taps and end caps (median 0) and at
most 201 wired nets (median 22), against a median of 272 cells and 460 nets
in the judged ones. 41 of them lie partly over an SRAM, 13 in the south and
north edge rows, and 13 at the west edge, in the keep-out or in the escape
channels. Each is listed in the table with the runs that missed it, and the
item stands in ``signoff/pending``. The 27 windows that lie wholly on an
SRAM are listed in the table with the SRAM they hold and the runs that
judged them; 10 of them were judged, and they were not chased further.
Seeds 17 to 40 ran in 19 to 27 minutes each on two cores, beside the clean
clone's runs.

Figures
-------

==============================  ====================  ====================
figure                          r16/r17 (2.1, 2.2)    r19 (release 3.0)
==============================  ====================  ====================
setup, func, 1.000 ns, SS / TT  +50.9 / +203.4 /      +36.5 / +229.5 /
/ FF                            +254.8 ps             +272.9 ps
setup, func, 1.111 ns, SS / TT  +161.9 / +314.4 /     +147.5 / +340.5 /
/ FF                            +365.8 ps             +383.9 ps
setup, shift, SS                +642.9 ps (1 GHz),    +674.5 ps (1 GHz),
                                +753.9 ps (900 MHz)   +785.5 ps (900 MHz)
hold, SS / TT / FF              +24.8 / +14.7 /       +27.6 / +15.7 /
                                +9.0 ps               +9.1 ps
synthesized cells               55,755                56,169
placed cells (no taps)          60,641                60,583
  spares / spare ties           650 / 100             650 / 100
  logic / registers / gates     43,865 / 9,922 /      46,085 / 9,194 /
                                1,445                 105
  clock tree / hold / port /    230 / 1,896 / 140 /   401 / 1,619 / 148 /
  repair buffers                2,393                 2,281
hold buffers: SRAM / scan SI /  0 / 232 / 1,661 / 3   0 / 77 / 1,538 / 4
functional / other
cell area (sign-off)            9,389.9 um2           9,154.8 um2
utilization                     57.4%                 56.7%
SLVT share                      6.75%                 2.71%
register mean SS / FF, driven   267.4 / 170.7 ps      263.3 / 174.8 ps
register mean SS / FF, ideal    242.3 / 158.9 ps      240.2 / 163.8 ps
SRAM pins ahead at FF           32.3 to 59.0 ps       36.4 to 63.6 ps
SRAM pins at SS                 155.2 to 183.2 ps     153.4 to 182.0 ps
port-register spread SS         14.0 ps               15.7 ps
power, sign-off workload, TT    52.8 mW (900 MHz),    49.3 mW (900 MHz),
                                58.6 mW (1 GHz)       54.6 mW (1 GHz)
sustained std cells, TT         29.97 mW (900 MHz),   25.55 mW (900 MHz),
                                33.28 mW (1 GHz)      28.37 mW (1 GHz)
idle / quarter, share           2.5% / 27.2% (900),   3.4% / 27.6% (900),
                                2.4% / 27.2% (1 GHz)  3.3% / 27.6% (1 GHz)
spare flip-flops' clock pins    (tied low)            0.064 mW at 1 GHz
IR drop                         0.68% (900 MHz),      0.68% (900 MHz),
                                0.76% (1 GHz)         0.76% (1 GHz)
router violations               0                     0
``window_cycles``               1,536                 1,536
==============================  ====================  ====================

The ten worst setup endpoints at SS and 1 GHz on the final layout (``make
worst-paths``, the flow's extraction) are the accumulator loop from a lane's
registered rise (+29.8 to +41.0 ps), the products behind the value buffer's
broadcast register (+37.7 to +42.1 ps), and one path of the new D2 stage,
from ``d1_shift`` through the shifter and the carry-save tree to ``d2_rows``
(+41.6 ps, 18 levels)::

     #   slack  skew   net  levels  endpoint <- startpoint
     1    29.8  44.7  22.2      29  gen_lane[0].u_lane.u_accum.accumulator[27] <- u_softmax.a1_rise[5]
     3    37.7  43.4  29.2      22  gen_lane[1].u_lane.u_accum.product[372] <- u_kv_bcast.value_q[87]
     9    41.6  37.9   8.6      18  gen_lane[0].u_lane.u_score.d2_rows[30] <- u_score.d1_shift[65]

Clean clone and release
-----------------------

``make signoff`` ran from a clean clone of commit ec9e208 (empty build
folder, beside the locked limits, 8 cores for each sign-off run, with three
and then four of the DRC seeds above on the same machine). It rebuilt the
layout from synthesis to GDS and the views (final DEF sha1 fe435154, byte-identical to
the layout judged above and to the trial's base record), ran both grades
whole and the project's checks beside them, and ended without error in 76
minutes::

    SIGNOFF PASS xsa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS xsa_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       18 of 18 items passed      (each grade)
    SCAN PASS 8 chains
    RESET PASS s_axis_tready, m_axis_tvalid, m_axis_tlast and m_axis_tuser known from edge 4 of reset over 3052 cycles   (RTL and netlist)
    slvt_share: PASS SLVT share 2.71% (1639 of 60583 cells), limit 28%
    clock_skew: PASS every port register lies inside the window
    spare_cells: PASS (0 faults)      (the base, and the trial with 2 spare cells in use)
    idle/sustained 3.4% (limit 15%), quarter/sustained 27.6% (limit 40%)   (900 MHz)
    idle/sustained 3.3% (limit 15%), quarter/sustained 27.6% (limit 40%)   (1 GHz)
    sustained  standard cells 25.549 mW   (900 MHz),   28.373 mW   (1 GHz)
    clock_dropin: PASS register means within 5 ps of the reference, SRAM pins 29 to 75 ps ahead at FF
    LEF DROP-IN PASS: 227 pins, 44 obstruction shapes identical
    mask_compare: PASS, 13 layers differ, none below M1, 37.7 s
    eco_paths: PASS 4 nets      (each grade at SS and FF)
    PASS  frozen       4 of 4 items passed      (the trial, each grade)

Both grades' sign-off figures (setup +147.5 ps at 900 MHz and +36.5 ps at
1 GHz at SS, hold +9.1 ps at FF, cell area 9,154.8 um2, power 49.28 and
54.64 mW) are those of the working build's runs above: the 16 figures of
each grade in ``runs/signoff.csv`` are equal, and the record check passed.
The self-tests of the trial's checks refused their bad inputs: the mask
compare's ten (a cell moved by one site, a cell swapped for another size,
fill removed, an SLVT shape, an unknown layer, a renamed top, a new cell,
another database unit, a missing and a truncated GDS), the path check at a
period of 250 ps, the window check on the default draw alone, and the
metal-only stage on a list that rewires a clock net.

Then ``signoff run CONFIG --release -j 8 --out build/signoff/release_CONFIG``
ran on that build in the clone, one grade at a time (21 and 19 minutes,
beside four or five DRC seeds)::

    PASS  lock         3 of 3 items passed      (each grade)
    PASS  goals        2 of 2 items passed      (each grade)
    PASS  record       18 of 18 items passed    (each grade)
    SIGNOFF PASS xsa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS xsa_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Each report (``report.json``) marks the run as a release run with no check
left unrun. Setup at SS is +147.5 ps (900 MHz) and +36.5 ps (1 GHz), at TT
+340.5 and +229.5 ps, at FF +383.9 and +272.9 ps; hold is +27.6 ps at SS,
+15.7 ps at TT and +9.1 ps at FF in both, the figures of the record above.

What failed or went unchecked
-----------------------------

- Two earlier clean clones did not lead to the release. The one of commit
  b1a7bfd rebuilt the layout byte-identical (final DEF sha1 fe435154) and its
  whole run of ``signoff/xsa.toml`` gave every figure of the working build
  (90 of 90 but the simulator's run time) and 28 passed checks, but failed
  the record check, because the r19 record was committed after that commit;
  it was stopped there. The one of commit 4ad95fa gave the same DEF sha1,
  SIGNOFF PASS 29 for both grades and passing own checks, drop-in checks and
  power ratios, but the machine was replaced while the trial's checks were
  still running, and its build folder was lost before ``--release`` ran. So
  the clean clone above and the release ran again from commit ec9e208, which
  differs from 4ad95fa in DRC window lines alone. The clean clone's
  figures are compared with the working build's by the 16 figures a grade
  in ``runs/signoff.csv`` and by the record check alone, since the working
  build's reports were lost with the machine too.
- The power split by unit (``make power-split``) ran on the final layout at
  1 GHz only, for the sustained run; the 900 MHz run, the quarter-rate and
  idle runs were split by the timer's groups alone (power reports).
- The first ``make equiv`` on the layouts with the value buffer gave no
  answer in 1,800 s (an unknown from the indexed read past the last slot),
  and so did a run with the reset named in the job after 1,000 s (stopped).
  The read select was fixed in the RTL, and the layouts before it are not
  kept.
- Two power runs and one DRC run failed as the disk filled early in the
  run; they were run again after old build folders were deleted.
- The tree-stage targets of the registers' mean were read off one layout
  with the chain, and the layouts without a chain do not follow them. A
  later netlist whose tree comes out later than the chain can correct would
  miss the drop-in window, and the options would then need another chain or
  tree buffer.
- The trial was not run through DRC and not released, and its equivalence
  was not checked (it changes no function at the pins in functional mode by
  construction, a second copy of a register and a buffer).
- Mutant figures: all 30 of 30, control 19 of 20; the survivor is the
  softmax clock-gate term of runs r07 to r17 (now numbered 103), proved
  equal at the pins again on this RTL (``make -f proofs/Makefile
  mutant-100``: proved); the load enable of ``query_scale_q`` is now
  proved equivalent by the sign-off itself, and its own proof, whose zero
  query invariant was changed to the new D1 registers, passed again.
