Verification
============

The block is verified against a bit-exact reference model written from the
interface note. The model writes each test's input stream and the expected
output into ``tests/cases/``, and the self-checking top-level testbench replays
the stream and compares every output beat. What a window produces depends only
on packet order, so the testbench is free to choose the timing of both streams.

Case files
----------

Each case is a pair of text files, one beat a line, fields in hexadecimal and
separated by one space.

=================  ==========================================================
file               line
=================  ==========================================================
``NAME.in``        ``TUSER TLAST TDATA``: 2, 1 and 32 digits (``s_axis``)
``NAME.out``       ``TUSER TLAST TDATA``: 1, 1 and 16 digits (``m_axis``)
=================  ==========================================================

A reset case is two pairs, ``NAME_a`` before the reset and ``NAME_b`` after it.
The output taken before the reset must be a prefix of ``NAME_a.out``, and the
output after it must equal ``NAME_b.out``.

Cases
-----

===============  ==================================================================
case             contents
===============  ==================================================================
``sustained``    12 windows of 16 queries, no configuration packet, queries sent
                 at the largest legal lead of six windows
``single``       one window of 16 queries
``quarter``      4 windows of 16 queries, offered at a quarter of the sustained rate
``mixed``        8 windows with configuration changes between them
``partial``      windows of 1, 2, 3, 5, 15 and 16 queries and several scales
``malformed``    every row of the error table of the interface note, each in a
                 window of its own between clean windows, and at a query lead of
                 six a reserved packet in place of Q50 while e = 45
``lost``         a lost query or key-value packet, a reserved packet in place of
                 each packet of a window, two reserved query packets in a row,
                 and at a query lead of six seven key-value packets lost in a row
                 (level 2 of window 24 and all of windows 25 and 26) and a
                 reserved packet in place of Q42 while e = 37
``extreme``      largest operands, NaN, subnormals, score saturation at both ends,
                 zero queries, one dominant key, and small terms below the sum's step
``interleave``   every order of the three levels within a window, and query leads
                 from zero to six windows
``reset``        ``reset_a`` and ``reset_b``: traffic that a reset cuts, then clean
                 traffic
``lead_8``       the query packets of windows 0 to 7 before any key-value packet,
                 so windows 0 and 1 are closed early and windows 0 to 2 flagged
``lead_9``       the same with windows 0 to 8, windows 0 to 3 flagged
``queue_full``   a key-value packet of window 8 with no packet of windows 2 to 8
                 before it, while window 1 waits for its swap, so that the seven
                 windows queued for it fill the eighth entry of the window queue
===============  ==================================================================

Runs
----

The testbench has one run a line in ``design.json``. Every run has a watchdog,
checks every output beat against its case, checks the AXI4-Stream rules on both
ports, and ends with ``BENCH PASS`` or ``BENCH FAIL``.

================  ==========================================================================
run               what it shows
================  ==========================================================================
``sustained``     back-to-back windows with no stall; prints ``FIGURE window_cycles N``, the
                  mean cycles a window in steady state; the power workload
``idle``          the clock running with no traffic, then one window that ends with all its
                  rows and tlast
``quarter``       input offered at a quarter of the sustained rate
``stalls``        random gaps in valid and random ready on both sides (two seeds)
``backpressure``  egress ready low for hundreds of cycles at random points in mid-window
``partial``       partial windows and configuration changes
``malformed``     malformed, duplicate, stale and lost packets; every window is checked
                  with its flag, and the block never hangs
``extreme``       extreme values
``interleave``    legal level orders and query leads
``reset``         reset in mid-traffic at its minimum length, with ready and valid checked
                  against the latencies of the interface note, and a beat offered in the
                  first cycle after reset ends
``lead``          cases ``lead_9``, ``lead_8`` and ``queue_full`` at full rate on both ports,
                  every window checked with its flag
================  ==========================================================================

The SRAM model gives ``rd_out`` a meaning only in the cycle after a read. At
every other edge it turns to x in four-state runs and to the inverse of the
word last read in two-state runs, so any run that uses an SRAM output later
than that fails, on the RTL and on the netlists alike.

The runs ``sustained``, ``idle`` and ``quarter`` print ``FIGURE measure_start_ns``
and ``FIGURE measure_end_ns`` around their steady part, for the power ratios.

Own checks
----------

The sign-off command judges the bench, the netlists, timing, layout and the
decks. These checks cover the targets that it does not measure, each from its
own run, and each has a self-test that feeds it a bad input and requires it to
fail (``make own-checks-selftest``).

================  ===========================================================================
check             what it shows
================  ===========================================================================
``scan-shift``    a pattern longer than the longest chain, shifted at 10 ns with ``scan_en``
                  high, leaves every ``scan_out`` after exactly its chain's length, with the
                  polarity that the chain's inverting stages give
``reset-x``       in a four-state run of the RTL and of the netlist, from an unknown start,
                  ``s_axis_tready``, ``m_axis_tvalid``, ``m_axis_tlast`` and ``m_axis_tuser``
                  are known from the fourth edge of reset, through a window and a reset
                  during an egress stall
``slvt``          SLVT cells are at most 28% of the netlist's cells (taps, fill and the SRAMs
                  left out)
``clock-skew``    clock latency at SS at every register, and the port registers within 5% of
                  the period or 30 ps of their mean
``power-ratios``  standard-cell power at TT of the runs ``idle`` and ``quarter`` as shares of
                  the run ``sustained``, each over the window that the bench prints, from the
                  netlist's own activity; limits 15% and 40%
================  ===========================================================================

The ratios leave out the SRAMs and rest on the SRAM model's activity, so they
are estimates. The SRAM abstract has one typical view, whose clock pin draws
the same energy at every edge whether the SRAM is enabled or not, so the
SRAMs' own figure is an estimate too.

``make power-report`` writes the figures of the same three runs on the final
layout into ``build/xsa/views/xsa_power.rpt``. For each run it gives the
standard-cell power by group (sequential, combinational, clock) with leakage,
the SRAMs' power from their one typical view as an estimate, the corner, the
window and the share of annotated pins, and it ends with both ratios.
