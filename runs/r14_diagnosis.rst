r14: release 1.1 timed at 1.000 ns, and the choice of fixes
============================================================

Release 1.1 signs off at 900 MHz with +51.2 ps of setup at SS (run r13). This
run times that layout at 1.000 ns, sorts what fails by stage, costs the
candidate fixes and measures the cheapest one first.

The r13 layout was rebuilt from commit 8c88b92 in a fresh build folder (its
final DEF byte-identical to r13's, sha1 fab9d4fb). It was then timed with the
constraints of commit 46e5d45, which take the period from ``FUNC_PERIOD``:

- the flow's own extraction, ``flow/stage_slack.tcl`` and
  ``flow/worst_paths.tcl`` with ``FUNC_PERIOD=1000``,
- the sign-off, ``signoff run signoff/xsa_1ghz.toml --only slack``.

The sign-off's verdict on the r13 layout at 1.000 ns::

    FAIL  slack        35 of 36 items passed, 339 s
            fail setup/func/SS: -0.059754 ns (at least 0), u_kv_bcast.line_q[855]$_DFFE_PP_/QN to
                 gen_lane[1].u_lane.u_accum.product[376]$_DFFE_PP_/D; 978 of 23123 endpoints miss, by 19.78 ns in all
    figures: period_ns=1 setup_slack_ns=-0.059754 hold_slack_ns=0.009175

Failing endpoints by stage
--------------------------

``flow/stage_slack.tcl`` gives each failing setup endpoint at SS (func mode)
the stage of its register, and a path from or to a port its interface. By the
flow's extraction 1,114 endpoints fail, 136 more than by the sign-off's:

================  =====  ==========  ==========  ================================================
stage             count  worst (ps)  total (ps)  worst path
================  =====  ==========  ==========  ================================================
ingress ports     0
egress ports      0
SRAM pins         0
score D1, D2      0
score D3          13     -64.4       -334.7      ``d2_rows`` to ``d3_sum[40]``, final add
score S1          32     -45.2       -825.7      ``d3_scale`` to ``s1_score``, scale multiply
softmax M1, E1    0
A1 products       634    -65.0       -13,354.5   value line ``line_q[855]`` to ``product[376]``
A2 loops          314    -64.4       -9,375.3    ``a1_rise[5]`` to ``accumulator[582]``
kv_bcast          0
normalizer        120    -61.1       -2,972.7    ``divisor_d[3]`` to ``remainder_d[4]``
sequencer         0
ingress           1      -37.4       -37.4       ``read_q`` to ``ring_free_q[6]``
egress            0
all               1,114              -26,900.3
================  =====  ==========  ==========  ================================================

By start point, 629 of the A1 ends come from the value line and 5 from the
weight register; 251 of the A2 ends come from the registered rise of the
maximum and 62 from the accumulators themselves, that is the loop alone; 93
of the normalizer's ends are the divider's two restoring steps a stage.

Worst paths
-----------

``make worst-paths`` on the r13 layout at 1.000 ns (flow extraction, SS; ps)::

     #  slack  launch capture  skew   net nominal  logic  wire  setup  endpoint <- startpoint
     1  -65.0   267.8   228.1  39.7  27.1   -1.3  984.0   6.0   18.0  lane[1] product[376]     <- kv_bcast line_q[855]
     2  -64.4   261.2   223.6  37.6  20.0   -3.1  980.9  10.7   22.7  lane[0] accumulator[582] <- softmax a1_rise[5]
     3  -64.4   265.0   222.5  42.5  17.7    2.3  987.0   2.7   27.0  lane[1] score d3_sum[40] <- score d2_rows[0]
     4  -63.2   267.8   227.6  40.3  27.6   -0.7  981.4   5.9   18.3  lane[1] product[370]     <- kv_bcast line_q[855]
     5  -62.6   261.2   225.2  36.0  12.9   -3.8  986.6  10.1   23.0  lane[0] accumulator[472] <- softmax a1_rise[5]
     6  -62.4   267.8   227.3  40.5  27.8   -0.5  980.4   5.9   18.3  lane[1] product[366]     <- kv_bcast line_q[855]
     7  -62.0   261.2   221.8  39.4  21.9   -1.1  974.9  12.4   22.8  lane[0] accumulator[375] <- softmax a1_rise[5]
     8  -62.0   261.2   225.0  36.2  18.6   -4.9  967.5  15.4   30.3  lane[0] accumulator[546] <- softmax a1_rise[5]
     9  -61.5   269.7   228.6  41.1   8.1   -0.7  993.0   7.7   22.8  lane[1] accumulator[676] <- accumulator[687]
    10  -61.4   267.8   227.4  40.5  27.8   -0.5  979.4   5.9   18.3  lane[1] product[367]     <- kv_bcast line_q[855]

In the report's own terms (its logic column holds the clock to output), path
1 has 1,000 - 30 - 27.1 = 942.9 ps for logic, wire and setup, and uses
984.0 + 6.0 + 18.0 = 1,008.0 ps. The logic of these paths was mapped for
1.111 ns, and wire is 3 to 15 ps a path, so the time is in the gates.

Candidate fixes
---------------

Each candidate was costed in cells, registers and power at 1 GHz (energy a
cycle), at about 1.9 uW for a register that clocks on every key:

=====================================  ============  ==========  ==============  ====================
fix                                    cells         registers   power at 1 GHz  for
=====================================  ============  ==========  ==============  ====================
synthesis and layout at 1.000 ns       +1,468 synth  0           measured in     every stage
                                                                 r15
value line's last register, one copy   +128          +128        +0.24 mW        A1 (629 ends)
at each lane in place of the shared
one
four copies a lane of the rise,        +86           +86         +0.16 mW        A2 (251 ends)
decoded into one-hot shift selects
radix-4 divider step, three times the  about +530    +130        small, idle     normalizer (93 ends)
divisor carried                                                  between rows
one more score stage (final add or     about +100    +100        +0.19 mW        D3, S1 (45 ends)
scale)
parallel-prefix accumulator adders     about +6,400  0           not estimated   A2 loop (62 ends)
=====================================  ============  ==========  ==============  ====================

The first costs no register and is not multiplied by 32, so it was measured
first. Synthesis at 1.000 ns (same RTL, ``make synth``) gave 55,755 cells
against 54,287, SLVT 16.0% against 12.7% of the synthesized cells, and the
estimate ``the clock of 1000 ps is met with 1 ps to spare``. The layout built
from it (commits 46e5d45 and 5a6c95e, with the release 1.1 tree settings) met
1.000 ns in the flow (ECO at SS +37.9 ps, hold at FF +9.0 ps), and the
sign-off's slack, clocks and electrical checks on it passed::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       7 of 7 items passed
    figures: period_ns=1 setup_slack_ns=0.044852 hold_slack_ns=0.008542

On that layout no setup endpoint fails at 1.000 ns, so no line of a
1.000 ns report calls for the second to sixth fixes, and they were not built. The RTL stays as frozen, and the pipeline, the lane interface and the
1,536-cycle window are those of release 1.1. The value-line and shift-select
fixes were written as a trial and passed the bench (all 12 runs,
``window_cycles`` 1,536), but were not synthesized and are not in the
repository.

The same layout missed two drop-in targets: the registers' mean arrival came
out 7.7 ps early at SS and 5.9 ps early at FF (257.2 and 166.3 ps against
264.9 and 172.2 ps), and the pin placer, given the new netlist, moved 206
stream pins (``make lef-dropin``: 412 differences). Run r15 closes both.

The sign-off's power figure
---------------------------

Release 1.1's sign-off power (53.1748 mW) equalled release 1.0's to 0.002 mW
although about 2,900 hold buffers were gone. Both layouts were rebuilt from
their commits (2b746d7 and 857207c) and the sign-off's ``power`` group run
alone on each: 53.1735 and 53.1748 mW, the recorded figures. Its generated
scripts and logs show what it reads:

- the final netlist, written from the final DEF and flattened, so hold
  buffers, the clock tree and the scan stitching are in it, and every pin
  was annotated (``unannotated.txt`` empty);
- activity from the bench's sustained run on that netlist in Verilator,
  without cell delays, over the whole run (0 to 25,543 ns at 1.111 ns, reset
  included), not the bench's measurement window;
- parasitics that it extracts itself from the final layout (TT, the kit's one
  rule set), and the TT Liberty of all three Vt flavours;
- each SRAM's clock pin at 1.345 pJ an edge from the kit's typical view
  (2.42 mW), plus the 1.5 mW of the limits' ``macro_mw``, 28.51 mW for seven.

By class, from the check's ``instances.tsv`` (mW)::

    class                 r11 cells      r11   r13 cells      r13   change
    SRAMs (view)                  7   18.012           7   18.011   -0.001
    registers, clock gates   11,367   11.407      11,367   11.393   -0.014
    clock tree                  266    2.866         269    3.003   +0.137
    hold buffers              5,193    0.308       2,296    0.205   -0.103
    other buffers             1,082    0.394       1,096    0.412   +0.017
    logic                    44,355    9.686      44,000    9.652   -0.035
    total                              42.674               42.675   +0.001

The figure does follow the layout's cells, but those that changed carry
little power. The removed hold buffers sat mostly on SRAM write data, which
changes about once in 40 cycles, and saved 0.116 mW; the SRAM clock branch,
which switches on every edge, added 0.160 mW; logic, registers and the rest
of the tree moved -0.043 mW. The agreement to 0.002 mW is these changes
cancelling. The class split and the tracing of hold buffers to their ends
were made by scripts outside the project and not cross-checked.

What went unchecked
-------------------

- The first layout at 1.000 ns was judged by the sign-off's slack, clocks and
  electrical groups only, not by a whole run.
- The costs of the divider, score and prefix-adder fixes are estimates from
  the RTL, not synthesized.
- The power comparison ran on layouts rebuilt from their commits, not on the
  databases of runs r11 and r13, which were not kept.

