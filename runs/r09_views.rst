r09: hand-off views the chip can use
=====================================

The views were written by ``make views`` (commits 429bffb and 4613c8f) from
the final layout of commit 4fae02c, rebuilt with the pending ingress and
sequencer RTL. That layout closes at +41.1 ps setup and +22.9 ps hold at SS and
+5.7 ps hold at FF by the final stage's own timing, and has 9,922 scan flops.
The view checks then ran with ``make check-views check-views-selftest``, every
layout-tool session on three threads.

Abstract
--------

``write_abstract_lef -bloat_occupied_layers`` blocks every layer in use over
the whole die. The keep-out was therefore covered on M1 to M4, and on the four
implant layers that the cells bring, so the chip could neither place its
thermal sensor and process monitor there nor route to them.

The corner-free views are now written in a session of their own. It takes the
keep-out from the database (the hard placement blockage of full density, here
73.462 79.424 93.462 99.424 um) and cuts out of each obstruction of the
abstract, on its layer, the part of every database obstruction that lies in the
keep-out. The implant layers lose the keep-out box itself, since only cells
occupy them and none lies in the keep-out. Every obstruction then leaves the
keep-out open by exactly its box, and the macro's own shapes stay at least one
spacing outside it, as the floorplan keeps them. M5 to M7 stay blocked over the
keep-out, because this floorplan has no obstruction there. An access window
made of obstructions on those layers would be opened the same way. This was
tried in a scratch session that added grown M1 to M4 obstructions and a window
on M5 to M7 to the final database.

``check-lef`` reads the abstract back with the technology LEF, takes the
keep-out from the final DEF and lists every obstruction or pin shape on M1 to
M4 or an implant layer that shares area with it. It also checks that M1 to M4
stay closed just outside the keep-out, so that no more than the keep-out is
opened::

    keep-out 73.462 79.424 93.462 99.424 in the macro, layers M1 M2 M3 M4 LVTN LVTP RVTN RVTP SLVTN SLVTP
    obstruction rectangles: LVTN 4, LVTP 4, SLVTN 4, SLVTP 4, M1 4, M2 4, M3 4, M4 4, M5 1, M6 1, M7 1; 1889 pin shapes
    LEF KEEP-OUT PASS: no obstruction or pin shape on M1, M2, M3, M4, LVTN, LVTP, RVTN, RVTP, SLVTN, SLVTP meets the keep-out, and M1, M2, M3, M4 are closed around it

========================================  ================  ===============
abstract                                  as written        cut
========================================  ================  ===============
shapes in the keep-out, M1 to M4          4                 0
shapes in the keep-out, implant layers    4                 0
obstruction rectangles, M1 to M4          4                 16
``check-lef``                             FAIL (self-test)  PASS
========================================  ================  ===============

The self-test also refuses a copy of the cut abstract that has lost one M2
obstruction beside the keep-out (``open outside the keep-out: M2 at 93.463
89.424``).

Pins
----

``check-pins`` compares the LEF with both Liberty views. It passes with 15
ports (225 pins) and the two supplies, and prints the port table that the
integration notes take their pin list from::

    PINS PASS: 15 ports (225 pins) and 2 supplies agree between xsa.lef and xsa_ss.lib, xsa_ff.lib

The supply pins of the abstract carry the M7 straps and also the rail and strap
ends that reach the die edge (M1, M2 and M6 for both, M5 for VSS). Its
self-test refuses a turned pin, a renamed pin, a bus one bit short and a
missing view.

Liberty views
-------------

Each view was read in a fresh timing session with a top that drives every
input from a DFFHQNx2 and captures every output in one, with the clock,
uncertainty, derates and loads of the hand-off SDC. The block was timed on its
final layout in the same way, from the same constraints, with each input
driven by the same flop. Setup and hold are given against the clock edge at the
``clk`` pin, and outputs as their arrival after it, in ps. The table gives the
worst pin of each group and the largest difference of any pin and edge (model
less layout).

==============  ============  ======  ======  ======  ======  ======  ======
port group      figure        SS                      FF
--------------  ------------  --------------  ------  --------------  ------
\               \             model   layout  diff    model   layout  diff
==============  ============  ======  ======  ======  ======  ======  ======
s_axis_tdata    setup         -13.5   -13.4   -0.2    -35.7   -35.6   -0.1
s_axis_tdata    hold          141.5   141.4   +0.2    107.7   107.7   +0.1
s_axis_tuser    setup         -35.2   -35.0   -0.2    -50.0   -50.0   -0.1
s_axis_tuser    hold          124.1   124.1   +0.2    102.4   102.4   +0.1
s_axis_tlast    setup         -44.1   -44.0   -0.0    -54.2   -54.2   -0.0
s_axis_tlast    hold          121.1   121.0   +0.1    99.9    99.9    +0.0
s_axis_tvalid   setup         125.6   124.9   +0.7    34.3    34.1    +0.3
s_axis_tvalid   hold          117.3   117.2   +0.1    99.4    99.4    +0.1
s_axis_tready   late output   389.3   389.2   +0.1    235.8   235.8   -0.1
s_axis_tready   early output  321.2   324.6   -4.2    198.7   200.9   -2.4
m_axis_tdata    late output   389.5   389.2   +0.4    229.4   229.3   +0.2
m_axis_tdata    early output  304.0   304.3   -0.5    186.8   187.0   -0.3
m_axis_tuser    late output   373.4   372.9   +0.4    224.8   224.5   +0.3
m_axis_tuser    early output  308.6   309.4   -1.1    191.8   192.4   -0.6
m_axis_tlast    late output   370.2   369.9   +0.4    223.2   223.0   +0.2
m_axis_tlast    early output  305.0   305.9   -1.2    190.5   191.1   -0.6
m_axis_tvalid   late output   394.5   394.4   +0.2    236.1   236.1   +0.0
m_axis_tvalid   early output  319.8   322.8   -3.6    198.3   200.0   -1.9
m_axis_tready   setup         109.5   109.8   -0.6    22.8    22.9    -0.2
m_axis_tready   hold          139.1   138.8   +0.6    108.6   108.5   +0.2
scan_in         hold          142.8   142.8   +2.2    104.1   104.1   +2.1
scan_out        late output   535.9   536.1   +0.3    316.7   316.8   +0.2
scan_out        early output  330.7   330.9   -0.6    199.1   199.2   -0.3
rst_n           setup         -152.9  24.8    -177.7  -110.1  -1.7    -108.5
==============  ============  ======  ======  ======  ======  ======  ======

``check-liberty`` holds every figure to 5 ps and passed at both corners::

    VIEWS PASS SS: 872 figures within 5 ps
    VIEWS PASS FF: 872 figures within 5 ps

The largest difference is 4.2 ps at SS and 2.4 ps at FF, both on an early
output, where the model is the earlier and so errs on the side of hold at the
chip. ``rst_n`` is left out, because the block bounds it by a maximum delay
that ignores clock latency, which Liberty cannot hold, and the model gives it a
plain setup arc to the synchronizer instead. The chip must bound ``rst_n`` as
the block does. ``scan_en`` is held at 0 in the functional constraints, so
neither side times it. The self-test refuses the fast view against the slow
layout (727 of 872 figures off), a figure moved by 10 ps, a missing figure, an
unreadable line and a missing file.

Scan chains
-----------

``xsa_scan_chains.txt`` in the views lists each chain from ``scan_in[c]`` with
its flops in order and the polarity of the data at every SI against
``scan_in``. The chains were followed through the final database: 2,697
buffers and no inverter lie on the connections, so the polarity alternates from
stage to stage, true at the first flop. A chain file with two flops swapped
stops the session at the first wrong stage.

=====================  =======  ============================
chains                 flops    at ``scan_out[c]``
=====================  =======  ============================
0, 1, 2, 4, 5, 6       1,240    true
3, 7                   1,241    inverted
=====================  =======  ============================

After N shifts of a pattern, where N is the chain's length, the tester sees the
first bit shifted in at ``scan_out[c]``, inverted when N is odd. The own
check ``scan-shift`` agreed on the hand-off netlist
(``make scan-shift CHECKS_NETLIST=build/xsa/views/xsa.v CHECKS_STAGE=views``),
with ``SCAN PASS 8 chains`` and each chain reported true or inverted as above.

Not checked
-----------

- No sign-off run was made on the views, and the chip-level timing of four
  copies was not tried.
- The model leaves out the exceptions with ``-to``, so the setup false path to
  ``scan_out`` is missing from it and a chip would time those outputs at the
  functional clock. This is on the safe side, and only ``scan_out`` is
  affected.
- ``check-lef`` does not look at M5 to M7, where the abstract blocks the whole
  die.
- The figures rest on the SRAM's single timing view, so they are estimates
  wherever an SRAM lies on a port path.
