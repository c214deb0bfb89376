r22: the last window queue entry, case queue_jump
=================================================

A one-line change of the ingress passed every test in CI: the last of the
eight window queue entries (``g_tail``) loading ``queue_in`` when ``slot[7]``
is low instead of high. The entry then follows ``queue_in`` in every cycle
except the push into it, so it holds its window only while the beat at the
head gives the same entry word. This run adds the case that shows it. The RTL
and the layout are unchanged.

Why the bench passed
--------------------

The last entry is valid only when the queue is full. On a copy of the RTL
with the change (``checks/rtl_fault.py --fault queue_tail_inverted``), the
bench's twelve runs and ``long_query`` all passed on the base. The lead run's
``queue_full`` does fill all eight entries, but window 8 in the last entry is
queued without queries, and its entry word (``query_count``, no queries, no
ring words, flagged) is also the word that ``queue_in`` carries while the
key-value packet of window 8 waits at the head. Copied from ``queue_in``, the
entry is the same.

First attempt
-------------

A query packet whose tag jumps ahead queues the windows it skips, and those
windows hold the queue while the packet waits at the head. There ``queue_in``
carries a query window's word (one received query, ``ceil(query_count/2)``
ring words), which differs from that of a window queued without queries.

The first form of the case sent window 0 and window 1 clean, then a query
packet of window 9, as ``queue_full`` does with its key-value packet. Played
in the lead run, at full rate on both ports, it filled all eight entries and
failed the copy at window 9. That run is among the twelve that the sign-off
takes, and the bench file is compared with its locked copy, so a change of
the run failed the sign-off's lock check (``1 of 47 locked files are missing
or changed: tb/xsa_tb.sv``). Played by ``+test=case`` at the malformed run's
pacing instead, window 1 started while the jump was queuing windows, and the
queue reached seven entries. The copy then passed.

The case
--------

``queue_jump`` (``model/make_cases.py``, seed 135) sends window 0 clean, then
the query packet of window 1 alone, then a query packet of window 9. Window 1
is open, so the jump queues windows 2 to 8 behind it and fills the queue
whatever the pacing. The packet then waits at the head for the closes of
windows 1 to 3 (the lead rule), and window 8 waits in the last entry until
window 1 starts. Windows 1 to 8 are flagged, and windows 9 and 10 are clean.
``make cases`` wrote it and left the nineteen earlier pairs of case files
byte-identical.

A trace of the queue's valid bits on the base, printed from a scratch copy of
the ingress, showed all eight valid from 2,120 ns to the pop at 3,754 ns, with
the query packet of window 9 at the head. On the changed copy, the
pop gives window 8 one received query and eight ring words. Its rows are zero
either way, because it has no tokens, but the sequencer reads eight ring
words for it, so window 9 reads the wrong queries.

==============================  ===========  ===========================================
RTL                             level        ``+test=case +case=queue_jump``
==============================  ===========  ===========================================
base                            ``xsa``      11 windows and 704 beats matched
base                            ``xsa_l3``   11 windows and 704 beats matched
last entry loads ``queue_in``   ``xsa``      BENCH FAIL at window 9 row 0 beat 0
                                             (cycle 16,371)
last entry loads ``queue_in``   ``xsa_l3``   BENCH FAIL at window 9 row 0 beat 0
                                             (cycle 13,453)
==============================  ===========  ===========================================

The case runs beside ``long_query``: as a second extra bench of each grade's
configuration (coverage and mutants), by ``make case-runs`` in CI, and by
``make case-gates`` on each final netlist. ``queue-tail-selftest`` runs the
changed copy in CI on both levels and fails unless the case fails at window
9.

Runs
----

``make LEVEL=xsa function`` (the sign-off's lock, design, bench, coverage and
mutants) passed with both extra benches: lines and branches 100%, mutants
100% and control 95%, the one survivor the softmax's clock-gate term proved
equal at the pins, as in r21.

``make signoff`` in a clean clone of commit 0001411 with an empty build
folder took 86 min. It rebuilt both levels' final DEFs byte-identical to
release 3.1's (sha1 cf4da8f8 for ``xsa``, e708b0f9 for ``xsa_l3``) and gave::

    SIGNOFF PASS xsa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS xsa_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS xsa_l3: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with every own check, both drop-in checks and the power reports passing, and
``case-gates`` on both final netlists::

    case-gates xsa final netlist queue_jump: case queue_jump: 11 windows and 704 beats matched, cycle 23892 BENCH PASS
    case-gates xsa_l3 final netlist queue_jump: case queue_jump: 11 windows and 704 beats matched, cycle 20478 BENCH PASS

``signoff run signoff/NAME.toml --release -j 8 --out
build/signoff/release_NAME`` on that build, one configuration after the
other, gave SIGNOFF PASS 29 for ``xsa``, ``xsa_1ghz`` and ``xsa_l3``, with
``not_run`` empty in each report.

Setup at SS +154.2 ps (900 MHz), +43.2 ps (1 GHz) and +62.9 ps (``xsa_l3``),
hold at FF +7.9, +7.9 and +8.4 ps, and sign-off power 49.6, 55.0 and 55.9 mW
are those of r21. Mutants: 100% and 95% for both grades, 96.7% and 90% for
``xsa_l3``, as in r21.

Not run
-------

- The sign-off's bench, gate-level and ``--release`` runs do not play
  ``queue_jump``, since the design check takes twelve bench runs at most.
- No other fault of the queue was written or tried. Entries 0 to 6 and the
  shift path are used in every run that queues two windows or more.
