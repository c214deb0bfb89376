r04: first routed layout and first whole sign-off
=================================================

The trial netlist was taken through the clock tree, repair at SS and FF,
global and detailed routing on M1 to M7, the ECO stage, fill and the GDS merge
(``make gds views``, commit 6b24fe0, about 75 s on 8 threads), and the whole
sign-off ran on it (``signoff run signoff/xsa.toml``, 20 minutes on 6 jobs).

Layout
------

=========================  ======================================================
figure                     value
=========================  ======================================================
clock tree                 243 cells, BUFx12 under a BUFx24 root near the clk pin
insertion at SS (routed)   258.9 to 295.8 ps at the registers, 36.9 ps spread
cells after repair         66,985 (6,522 of them hold buffers), 57.6% utilization
global route               70 gcell edges over the derated capacity, all with
                           free real tracks
detailed route             0 violations
setup / hold at SS         +35.6 / +24.2 ps (the flow's own timing, extracted)
setup / hold at FF         +375.0 / +9.0 ps
=========================  ======================================================

The first detailed route left 21 markers, because eleven M6 side pins sat on
or beside the M6 straps (the pins are placed before the grid exists). The
floorplan now keeps the side pins out of every strap band, and the route
closed at 0. Sign-off's electrical group first failed ``port_buffers`` on
``rst_n`` and three scan outputs, so the clock-tree stage now puts a buffer
beside every port pin that meets other logic.

Sign-off
--------

The verdict was SIGNOFF FAIL, with 26 checks passed. Key lines::

    PASS  slack        36 of 36 items passed
    PASS  clocks       7 of 7 items passed
    PASS  routing      ...
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
            note: 38947 markers lie in 12 rules that stock blocks break too, and are not judged
    FAIL  crossings    3 of 4 items passed
            fail other/rst_n: rst_n: matches no crossing that an earlier entry has not taken
    FAIL  gatesim      0 of 22 items passed
            fail synth/test=sustained: ... extra output beat after the 0 beats of .out ... cycle 1
    ERROR record       0 of 1 items passed

==========================  ===========
figure                      value
==========================  ===========
setup slack, func SS        +40.1 ps
hold slack, func FF         +8.5 ps
clock latency / skew        256.5 / 35.4 ps
port skew                   19.6 ps
clock slew (TT)             27.3 ps
power (workload, TT)        53.3 mW, of which SRAMs 28.5 mW (estimate)
IR drop                     0.54% (3.8 mV)
utilization                 57.6%
placed cells                63,293
==========================  ===========

Causes and fixes:

- crossings: the second ``[[crossing]]`` entry, for the shift mode, matched
  nothing, because the check searches the functional mode only. It was
  removed.
- gatesim: the gate-level runs start from a random state, and the bench
  judged the ports before the first reset had acted. The bench now starts
  its port checks at the third edge of the first reset.
- record: no ``runs/signoff.csv`` yet; the next whole run records it.

The project's four-state reset check, run on this layout, also failed:
``m_axis_tlast`` and ``m_axis_tuser`` stayed unknown after reset until the
first beat, and on the netlist ``m_axis_tvalid`` was unknown after the third
edge because the egress clock gate opened only once ``reset_q`` was
registered. The egress now clears the three flip-flops from the
synchronizer's output and opens its gate from it (commit 083fa6a).
