r01: first synthesis and the number of lanes
=============================================

The whole RTL was synthesized at SS with LVT as the base and SLVT where timing
needed it, scan-ready flip-flops only, clock gates kept and inferred, and every
register kept (``make synth``, RTL of commit 9a4d873, ``LANES`` = 2).

Counts
------

=============================  ======  =========  ===========
unit                           cells   registers  area (um2)
=============================  ======  =========  ===========
lane 0 (``gen_lane[0]``)       19,466  2,396      2,737.4
   accumulators                12,588  1,248      1,707.4
   score                        5,781    760        842.5
   softmax                        573    107         81.2
lane 1 (``gen_lane[1]``)       19,548  2,396      2,748.3
ingress                         2,144  1,110        452.9
sequencer                         902    245      1,643.4 [#]_
key-value broadcast             3,775  1,433      9,745.0 [#]_
normalizer                      5,366  2,007        988.0
egress                            465    205         87.0
top-level glue                  2,444      0        139.5
total standard cells           54,106  9,794      7,920.3
=============================  ======  =========  ===========

.. [#] Includes the query SRAM (1,517 um2).
.. [#] Includes the six key-value SRAMs.

SLVT was 11.4% of the cells, and 14 of the 9,794 registers run on the free
clock (0.1%). Synthesis's layout estimate called the 1,111 ps clock met with
3 ps to spare. Its own report with ideal clocks and fan-out wires showed
-167 ps, on the divider's leading-one select in the normalizer, a net that
placement buffers.

Choice of lanes
---------------

A lane is about 19,500 synthesized cells and the shared logic about 15,100.
The trial placement (r02) added 1,036 repair buffers, 1,891 repair inverters
and 3,685 taps, so

============  ==================  ====================================
``LANES``     synthesized cells   placed cells (estimate from r02)
============  ==================  ====================================
2             54,106              60,225 (measured, with taps)
3             about 73,600        about 81,700
============  ==================  ====================================

Two lanes come nearest the plan's 48,000 placed cells and meet the throughput
(1,536 cycles a window in the sustained run), so ``LANES`` stays 2. The count
is still 25% above the plan, mostly in the accumulators (12,600 cells a lane
against 11,000 planned, of which about 4,800 are the 16 barrel shifters and
1,300 the inverters that the library's inverted-output flip-flops need). No
function was cut or padded. The planned size in the architecture note is
corrected to the measured one.

The synthesized netlist was proved equal to the RTL (``make equiv-synth``,
exit 0) with ``scan_en`` held at 0.
