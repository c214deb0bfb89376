r12: release 1.0
================

``make signoff`` ran from a clean clone of commit 55cee63 with an empty home
folder and an empty build folder (80 minutes). It rebuilt synthesis to GDS and
the views, gave SIGNOFF PASS, and the own checks and the power report passed::

    SIGNOFF PASS xsa: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    PASS  record       18 of 18 items passed
    SCAN PASS 8 chains
    RESET PASS ... known from edge 4 of reset (RTL and netlist)
    slvt_share: PASS SLVT share 6.29% (3916 of 62263 cells), limit 28%
    clock_skew: PASS every port register lies inside the window
    power_ratios: PASS

The lock was not applicable there, since the clone had no copy of the locked
limits beside it. Its final DEF is byte-identical to that of run r11, and its
power report is identical to r11's.

The clone was then brought to commit ae3c04e, which changes only documents and
the picture rule, and ``signoff run signoff/xsa.toml --release -j 8`` ran on
the same build (33 minutes), with the locked limits in reach::

    SIGNOFF PASS xsa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make check-views`` on the clone's views passed::

    LEF KEEP-OUT PASS: no obstruction or pin shape on M1, M2, M3, M4, LVTN, LVTP, RVTN, RVTP, SLVTN, SLVTP meets the keep-out, and M1, M2, M3, M4 are closed around it
    PINS PASS: 15 ports (225 pins) and 2 supplies agree between xsa.lef and xsa_ss.lib, xsa_ff.lib
    VIEWS PASS SS: 872 figures within 5 ps
    VIEWS PASS FF: 872 figures within 5 ps

Liberty against the layout
--------------------------

Worst figure of each port group in ps from the ``clk`` pin, model and layout
(``make check-liberty`` on the same layout in the working build of r11):

=============  ==========  ===========  ===========  ===========  ===========
port group     figure      SS model     SS layout    FF model     FF layout
=============  ==========  ===========  ===========  ===========  ===========
s_axis_tdata   setup       -1.38        -1.32        -34.37       -34.38
s_axis_tdata   hold        134.25       134.25       111.11       111.11
s_axis_tvalid  setup       93.49        92.43        15.47        15.24
s_axis_tready  output_max  389.37       389.15       243.59       243.55
m_axis_tdata   output_max  433.40       433.16       260.47       260.38
m_axis_tdata   output_min  306.32       306.70       196.19       196.48
m_axis_tready  setup       127.87       128.18       27.92        28.05
m_axis_tvalid  output_min  323.14       326.00       206.70       208.47
scan_in        hold        154.29       154.21       107.95       107.91
scan_out       output_max  476.29       476.42       303.16       303.21
=============  ==========  ===========  ===========  ===========  ===========

``rst_n`` is not compared, because its bound ignores clock latency.

Power report
------------

From ``build/xsa/views/xsa_power.rpt`` (TT, extracted parasitics)::

    run           power (mW)     share     limit  verdict
    idle               0.705      2.3%       15%  PASS
    quarter            8.241     27.1%       40%  PASS
    sustained: standard cells 30.4023 mW (sequential 11.0432, combinational
    13.0454, clock 6.3136, leakage 0.1201), SRAMs 18.0551 mW (estimate)

Not judged
----------

DRC covers 72 of 360 windows a run. The SRAM figures are estimates. The
equivalence rests on random simulation for 935 of 31,674 compare points.
