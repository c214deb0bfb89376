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
``long_query``   at one query a window, long query packets each followed directly
                 by a query packet that the block stores; each flags its own
                 window alone (``tests/cases/README.rst``)
``queue_jump``   a query packet of window 9 while window 1 holds its query alone,
                 so that the seven windows queued for the jump fill the eighth
                 entry of the window queue, and the packet waits at the head
                 while window 8 sits in that entry (``tests/cases/README.rst``)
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

The sign-off's design check takes twelve runs at most, and ``design.json``
holds twelve. The cases ``long_query`` and ``queue_jump`` are played by
``+test=case +case=NAME`` of the same bench outside them, at the malformed
run's pacing:

- as extra benches of each grade's sign-off configuration, which the
  sign-off's coverage and mutant checks run, though not its bench, gate-level
  or ``--release`` runs;
- by ``make case-runs`` on the RTL of each level, in CI;
- by ``make case-gates`` on each level's final netlist, among the own checks
  of ``make signoff``.

Each case has a self-test in CI, on a copy of the RTL with one line of the
ingress changed by ``checks/rtl_fault.py``, where the case must fail at the
window given below.

=======================  ==============  ===========================================  ==========
target                   case            change                                       fails at
=======================  ==============  ===========================================  ==========
``case-runs-selftest``   ``long_query``  ``long_q`` read at a packet's first beat     window 1
``queue-tail-selftest``  ``queue_jump``  the last window queue entry loads            window 9
                                         ``queue_in`` in every cycle except the
                                         push into it
=======================  ==============  ===========================================  ==========

The last queue entry is used only when all eight are valid. ``queue_full`` in
the lead run fills it with a window queued without queries, whose entry word is
the one that ``queue_in`` carries while a key-value packet waits at the head.
On the second change above, the bench's twelve runs and ``long_query`` all pass
on the base's RTL. In ``queue_jump`` the query packet of window 9 waits at the
head while window 8 is in the last entry, and an entry taken from ``queue_in``
then gives window 8 one received query and eight ring words. Window 8 has no
tokens and its rows are zero either way, but the sequencer reads eight ring
words for it, so window 9 reads the wrong queries.

The SRAM model gives ``rd_out`` a meaning only in the cycle after a read. At
every other edge it turns to x in four-state runs and to the inverse of the
word last read in two-state runs, so any run that uses an SRAM output later
than that fails, on the RTL and on the netlists alike.

The runs ``sustained``, ``idle`` and ``quarter`` print ``FIGURE measure_start_ns``
and ``FIGURE measure_end_ns`` around their steady part, for the power ratios.

Surviving mutants
-----------------

The sign-off's mutant check on ``signoff/xsa.toml`` catches 30 of 30 mutants
of the whole draw and 19 of 20 in control logic (run r21). The one survivor
(number 103 of that draw) is the first mutant below. No stimulus at the pins
can tell it from the design, so the bench gains no case or run for it, and it
is proved equal to the design instead; it stays listed as a survivor, with
the proof. The second mutant below survived up to release 2.2, and the
sign-off now proves it equivalent itself; its proof is kept.

========  ===================================================  ===========================
label     change                                               outcome
========  ===================================================  ===========================
100       ``m1_valid | e1_valid`` inverted in the term         equal at the pins, proved
          ``active`` of lane 1's softmax, which enables the    with no bound
          lane's clock gate
110       ``produce`` inverted as the load condition of the    equal at the pins, proved
          sequencer's ``query_scale_q`` alone                  with no bound
========  ===================================================  ===========================

The labels are those of ``proofs/``, from the draw in which the mutants
first survived.

Mutant 100 changes only when lane 1's clock runs. A pass is 192 keys in a row,
so while ``m1_valid`` or ``e1_valid`` is set, ``a1_valid`` or an earlier stage
of the lane is set as well and the gate stays open. With neither set the
mutant opens the gate in every cycle, and these extra edges change no register,
because every register of the lane loads only under a valid bit, a load or the
reset. The mutant costs clock power while the lane is idle, and nothing else.

Mutant 110 loads the scale at every edge of the sequencer's gate except a load
of the lanes. After a window is taken it holds the scale of the window before
until the next edge without a load. A load can follow the take at once only
when the window has no ring word, which is a window queued without queries.
All its queries are zero, and a zero query gives a score of zero at any scale.
Every other window's queries get their own scale.

The proof is ``proofs/mutant_proof.py``. ``make -f proofs/Makefile
mutant-proofs`` runs it on both mutants and fails unless both are proved; on
the release 3.1 RTL both are proved.
``make -f proofs/Makefile mutant-proofs-selftest`` runs it on a control mutant
that inverts the load of ``query_data_q``, where the proof must find a
difference, and it does so 10 cycles from the start. Results go to
``build/signoff/mut_proofs``. The equivalence checker, run in its sequential
mode from reset, gave no answer on mutant 100 within 900 s, so the proof uses
Yosys 0.69 with its built-in ``read_slang`` and the ABC of the same build.

The script reads the RTL as the mutant check does and makes the mutant in the
elaborated netlist, so mutant 100 changes lane 1 alone. The model is built as
follows:

- Every register behind a clock gate moves to ``clk``, with the gate's
  ``ENA | SE`` as its enable. ``scan_en`` and every other input are free.
- The SRAMs are cut out. Both designs read the same free word, and the proof
  requires their SRAM accesses (``ce``, and ``we``, address and data where they
  matter) to be equal in every cycle.
- Each lane's score product is zero for a zero sum and otherwise free, and it
  is the same in both designs for the same operands. Every real product is one
  of these values.
- Every register starts at zero, the start that the mutant check uses, and no
  reset is assumed.

The mutant runs on the design's registers, except those that can hold another
value in it, which keep the mutant's own logic. For 110 these are
``query_scale_q`` and each lane's ``shadow_scale``, ``scale`` and ``d3_scale``.
The property is that in every reachable state the mutant's next value of every
shared register, its outputs and its SRAM accesses equal the design's. Both
designs then pass through the same states from the same start, and their pins
agree in every cycle.

The proof has two steps, and neither has a bound:

1. Invariants hold in every reachable state. For 100 it is one, that
   ``m1_valid`` or ``e1_valid`` of lane 1 implies another term of the lane's
   gate enable, proved by property-directed reachability (ABC ``pdr``) in
   under a second. For 110 they are 52 invariants on the loader, the window
   queue, the key stream of each lane and the zero terms of a zero query. They
   are inductive together, and ABC proves them with ``bmc3 -F 2`` for the start
   and ``ind -F 2`` for the step.
2. From any state that meets the invariants, with every register free, no
   mismatch can occur in one step. ABC's ``dsat`` finds this unsatisfiable.

The mutant figures of run ``mut_final``
(``signoff run signoff/xsa.toml --only lock,design,bench,coverage,mutants``,
in ``build/signoff/mut_final``) are those before it, since the bench is
unchanged:

==================================  =======================================
figure                              value
==================================  =======================================
mutants caught, all                 30 of 30
mutants caught, control logic       18 of 20, survivors 100 and 110
control mutants proved equivalent   2 (101 and 109), not counted
lines and branches covered          100%
==================================  =======================================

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

Reserved packets of one beat
----------------------------

A reserved packet of one beat flags the next query window, as an ignored
configuration word does, and a longer one flags none. The rule came in with
release 2.2 as a fix in metal alone on the release 2.1 layout, with the RTL
term, model, cases and testbench as a patch beside the frozen design, and from
release 3.0 it is part of the RTL, model, cases and testbench of the project.
The testbench and cases are those that the patch left.

The four new cases are played at the end of run ``malformed``, after
``lost``, with the same random gaps and ready. ``+test=case +case=NAME`` plays
one case alone with that timing.

===================  ==========================================================
case                 contents
===================  ==========================================================
``reserved_config``  configuration words that change only ``score_scale``,
                     sent with types 5 to 7, each of which flags the next query
                     window and leaves it at the old scale
``reserved_kv``      one-beat reserved packets between the levels of an open
                     window, two of which flag one window, and at a query lead
                     of six one in window 6 that flags window 12 and not 6
``reserved_query``   one-beat reserved packets just ahead of a query packet, at
                     four and at one query a window, and one ahead of a tag
                     jump, whose flag goes to the window queued without queries,
                     then one after the last window, which leaves the flag set
``reserved_long``    reserved packets of 2 to 129 beats before a query, after it
                     and between levels, none of which flags a window, then a
                     one-beat packet that flags the next query window
===================  ==========================================================

The generator requires that the old and the new scale give different rows in
every window whose scale a reserved configuration word could change, so that
an applied word shows in the data as well as in the flag.

The last packet of ``reserved_query`` tests the reset. The malformed run
resets the block before ``reserved_long`` with ``pending_q`` still set, and
the reset must clear it, or window 0 of ``reserved_long`` leaves flagged.

At release 2.2 the testbench with these cases ran in the simulator at 1 GHz on
three RTLs:

=====================  ==========================  ====================================
RTL                    run                         result
=====================  ==========================  ====================================
release 2.1            case ``reserved_config``    fails at window 1, flag 0 for 1
release 2.1            case ``reserved_kv``        fails at window 2, flag 0 for 1
release 2.1            case ``reserved_query``     fails at window 1, flag 0 for 1
release 2.1            case ``reserved_long``      windows 0 to 7 match, fails at
                                                   window 8, flag 0 for 1
release 2.1            ``malformed``               fails at window 34 of
                                                   ``malformed``, flag 0 for 1
release 2.2 mutant     ``malformed``               fails at window 0 of
                                                   ``reserved_long``, flag 1 for 0
release 2.2 mutant     every other run             pass
release 2.2            every case alone            pass
release 2.2            all twelve runs             pass
=====================  ==========================  ====================================

The mutant is release 2.2 with a reset that keeps ``pending_q`` once it is
set. It passed all twelve runs before ``reserved_query`` ended with the extra
packet, and it still passes each case alone, because a case played alone
starts from a clear flag. Every failure on release 2.1 is a flag alone, and
the data of the beat matches. An RTL whose new term leaves out ``head_last``
fails ``reserved_long`` at window 1, the first with long reserved packets.

The sign-off's function group on the release 2.2 copy gave the figures of
release 2.1:

==================================  =======================================
figure                              value
==================================  =======================================
sustained window                    1,536 cycles
lines covered                       681 of 681
branches covered                    392 of 392
mutants caught, all                 30 of 30
mutants caught, control logic       18 of 20, two survivors
==================================  =======================================

The two survivors in control logic are those of release 2.1, the inverted
``m1_valid | e1_valid`` of lane 1's softmax and the inverted ``produce``
condition of the sequencer's ``query_scale_q``. Two more control mutants were
proved equivalent and are not counted.

One existing case changes its expected flags. In ``malformed`` the one-beat
reserved packet between levels 0 and 1 of window 33 now flags window 34, the
next query window, so the 32 beats of window 34 change their flag and keep
their data. Every other reserved packet of ``malformed`` and ``lost`` has 8 to
128 beats and flags nothing, as before. In the model's self-test the reserved
packet after a query of ``test_reserved`` now has two beats, and new tests
cover the packet of one beat in each place.

The reset of ``pending_q`` has priority over the new term, as over the old
ones, and the priority shows at no pin. ``take`` is not gated by ``reset_q``,
so in the first cycle of reset a beat still in the skid buffer is decoded and
can raise ``pending_set``. But ``reset_q`` stays high for about 8 cycles and
clears ``pending_q`` again, so no window after the reset can take the flag.
The equivalence check of the edited netlist against the patched RTL was the
test of the priority in release 2.2, and the sign-off's equivalence check of
each netlist against the RTL is its test from release 3.0.

Three-lane derivative
---------------------

The derivative ``xsa_l3`` is judged by the same bench and cases.
``tb/derive_benches.py`` writes its benches into ``tb/xsa_l3/`` from the
locked ones, marked as generated, with two changes, each of which must match
exactly once in its source: the module under test becomes ``xsa_l3``, and the
quarter-rate run spaces its windows by four of the derivative's windows
(4 x 1,152 cycles) in place of four of the base's (4 x 1,536). The power
bench is copied with its instance of the function bench checked. ``make
derived-benches-check`` (in ``make ci``) writes them again and fails on any
difference from the committed files. The bench's own bound of 1,600 cycles a
window stays, and the derivative's limits add the goal of 1,216.

=================================  ============================================
figure (run r21)                   value
=================================  ============================================
runs passing on RTL                12 of 12, and on both netlists
window of 16 queries               1,152 cycles (``FIGURE window_cycles``)
lines and branches covered         100%
mutants caught, whole draw         29 of 30, one survivor
mutants caught, control logic      18 of 20, two survivors
=================================  ============================================

No stimulus at the pins tells any of the three survivors from the design, so
they are proved equal at the pins by ``proofs/mutant_proof.py`` on
``xsa_l3`` (``make -f proofs/Makefile mutant-l3-proofs``), each with a control
mutant that must end in a counterexample (``mutant-l3-proofs-selftest``):

========  ===================================================  ===========================
mutant    change                                               outcome
========  ===================================================  ===========================
24        ``reset_q`` stuck at 0 in the egress clock gate's    equal at the pins, proved
          enable                                               with no bound
94        the next value of lane 2's ``key_last_q`` in the     equal at the pins, proved
          broadcast stuck at 1, so every key is marked last    with no bound
105       the reset value of ``swap_q`` inverted, which the    equal at the pins, proved
          draw reads as one bit for all three lanes            with no bound
========  ===================================================  ===========================

Mutant 24 still opens the egress gate while the synchronized reset is low,
so a reset of two cycles or more gets its edge. It loses only the edge right
after reset ends, when the skid buffer is empty and ``m_axis_tvalid`` low,
and that edge would write back what is already there; after a reset of one
cycle it can leave both pointers one entry on, which with an empty buffer
only renames the entries. Mutant 94 reaches only lane 2's ``row_done``,
which nothing reads since the normalizer copies on lane 0's, and lane 2's
held row, which is already set whenever the normalizer copies. Mutant 105
swaps each lane's shadow query in once after reset, and every pass swaps its
query in again with its first key before the query is used. The invariants
of each proof are needed: without them the one-step check finds a possible
mismatch for all three.
