r02: trial placement at 900 MHz
===============================

The first synthesized netlist (r01) was taken through the floorplan, power
grid, scan swap, global placement, scan stitching, repair and detailed
placement (``make place``, commit 8244b2e, 4 threads, about 20 s).

Floorplan
---------

Cells and macros take 7,920.3 + 10,892.7 = 18,813.0 um2, so 53% starting
utilization needs a core of 35,496 um2. At 1.6:1 that is 148.95 um high,
rounded up to a whole number of rows and M4 tracks (149.04 um), and 238.464 um
wide. The die equals the core. The keep-out lies at 73.462 to 93.462 um in x
and 79.424 to 99.424 um in y, 2.8 um below the north SRAM row.

Results
-------

===============================  ==================
figure                           value
===============================  ==================
placed cells (with 3,685 taps)   60,225
utilization after repair         55.8%
WNS / TNS at SS (ideal clocks)   +48.1 ps / 0
worst hold at SS                 +0.65 ps
SLVT share                       5.7%
scan chains                      8, of 1,224 or 1,225 flip-flops
``scan_en`` tree                 469 buffers and inverters, 11,220 pins
===============================  ==================

The worst path runs from the registered rise ``a1_rise`` in lane 1's softmax to
an accumulator bit. About 220 ps go into the six-stage buffer tree that fans
the rise out to about 700 shifter inputs, 90 ps into the shift select and
640 ps into a ripple of 16 full adders. The top 20 endpoints are all
accumulator or product bits, between +48 and +62 ps. Interface paths have
large margins (SRAM read to the select register +392 ps, ingress inputs
+409 ps, egress outputs +367 ps, ``m_axis_tready`` +325 ps).

A trial global route outside the flow started with 2,190 overflowing tracks
and reached 0 after four extra iterations, at 16.7% average use. The tightest
spot is over ``u_sram_l0b`` just above the keep-out's north-west corner, at
120% of detailed-routing capacity.

The placed, scan-inserted netlist was proved equal to the RTL with
``scan_en`` held at 0 and the scan outputs left out (``make equiv``, exit 0).

Not run: clock tree, routing and hold repair at FF.
