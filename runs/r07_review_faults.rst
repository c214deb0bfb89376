r07: four faults of the changed interface
=========================================

A second reading of the interface and of the ingress and sequencer RTL found
four faults, rows D17 to D20 of the design review table. For each, the
case or run came first and ran on the RTL as it stood (commit 4fae02c); the RTL,
the model and the interface note were then fixed and it ran again. Every run is
``signoff run signoff/xsa.toml --only lock,design,bench`` with its own
``--out``.

Before the fixes
----------------

The faults were run one at a time, so that one could not hide another.

- D17 (SRAM output used after its read cycle). The new SRAM model alone, on
  the old RTL and the old cases, fails all 11 runs, each at the first odd
  query::

      fail run/test=sustained: BENCH FAIL sustained: output mismatch at window 0 row 1 beat 0

- D18 (lost key-value packets at the largest lead). The ``lost`` case alone,
  with the old SRAM model, hangs at window 24::

      BENCH FAIL malformed: no beat moved for 5000 cycles with 8658 of 16176 input
      beats taken and 1536 of 2944 output beats seen (case lost, cycle 58358)

- D19 (nine query packets ahead). Run ``lead`` hangs in its first case::

      BENCH FAIL lead: no beat moved for 5000 cycles with 130 of 3600 input beats
      taken and 0 of 576 output beats seen (case lead_9, cycle 5149)

- D20 (a reserved packet flags a complete window). Case ``malformed`` gives a
  flag where the model has none::

      mismatch in malformed.out line 1049: window 33 row 0 beat 0
        expected tuser 0 tlast 0 tdata bebe3de1bec0bd19
        seen     tuser 1 tlast 0 tdata bebe3de1bec0bd19

  With only the reserved type taken out of the ingress's flag condition, the
  same run passes, so this mismatch is D20 alone.

Fixes
-----

- The sequencer registers the upper half of the ring word in the cycle after
  the even query's read, and the odd query takes it from there.
- A query packet of window t closes every queued window up to t-6 that is
  still open, flagged, before it waits for a queue entry or ring room.
- The interface note states what a stream beyond the lead rule loses, and the
  model's error for an overfull queue now says that the closing rules leave at
  most eight windows open.
- A reserved packet is dropped up to its tlast and flags no window.

After the fixes
---------------

``signoff run signoff/xsa.toml --only lock,design,bench,coverage,mutants``
on the fixed RTL:

=================  =========================  =========================
check              r06 (commit b6e1434)       after the fixes
=================  =========================  =========================
bench              11 of 11 runs pass         12 of 12 runs pass
``window_cycles``  1,536                      1,536
lines              99.7%                      100% (681 of 681)
branches           99.7%                      100% (392 of 392)
mutants, all       30 of 30                   30 of 30
mutants, control   18 of 20                   18 of 20
=================  =========================  =========================

The new run ``lead`` holds cases ``lead_9``, ``lead_8`` and ``queue_full``.
``queue_full`` fills the eighth entry of the window queue, which no earlier
case reached, and with it every line and branch is covered. The model tests
(``make model-test``, 57 tests) pass.

Two control mutants survive, and neither can be seen at the pins:

- 100 (softmax, ``m1_valid | e1_valid`` inverted in ``active``, which is part
  of the enable of the lane's clock gate). The enable differs only in a cycle
  where one of these two stages holds a score while the score pipeline, the
  key input and ``a1_valid`` are all idle, and a lane stopped there resumes
  with the same values. No run showed a difference at the pins, and the bench has
  no case that would. It is listed as a weakness of the bench.
- 110 (sequencer, the load enable of ``query_scale_q`` inverted), as in r03.

The mutant of ``kv_write_addr`` that survived in r03 and r06 is no longer
among the survivors.
