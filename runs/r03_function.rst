r03: bench, coverage and mutants on the first RTL
=================================================

The sign-off function checks ran on the RTL of commit 9a4d873 and again after
two bench changes (commits 3826e7a and 24af210), with
``signoff run signoff/xsa.toml --only lock,design,bench,coverage,mutants``.

=================  =========================  =========================
check              first run                  after the bench changes
=================  =========================  =========================
bench              11 of 11 runs pass         11 of 11 runs pass
``window_cycles``  1,536                      1,536
lines              99.7% (671 of 673)         99.7%
branches           99.7% (386 of 387)         99.7%
mutants, all       30 of 30                   30 of 30
mutants, control   17 of 20                   18 of 20
=================  =========================  =========================

Survivors
---------

- 108 (ingress, the reset of ``kv_window_ready``): no reset came while a
  closed key-value window waited for its swap, so a stale window after reset
  went unseen. The reset run now also resets at that point and checks the
  next window exactly, and the mutant fails it (the first window after the
  reset comes out as zeros).
- 110 (sequencer, the load enable of ``query_scale_q`` inverted): the
  register then loads in every cycle but the one that should load it. Its
  input is the current window's scale, which changes only when the loader
  takes a new window, at least two cycles before the first load, except for
  a window with no queries, whose queries are zero and whose scale therefore
  changes no score. No test at the pins can show it.
- 112 (ingress, the load enable of ``kv_write_addr`` inverted): the address
  then loads in every cycle but the value beat's. Between a key beat and its
  value beat the token index does not change, so the register holds the same
  address either way. No test at the pins can show it.

Both remaining survivors are listed as weaknesses of the bench, with the
reason above; the design was not changed for them.

Directed back-pressure case
---------------------------

The backpressure run now holds ``m_axis_tready`` low for 600 cycles from the
first beat of the third row of the first window, so the next pass finishes
while the result buffer is full (review finding D14). On a scratch copy of the
RTL in which the sequencer ignores ``result_free``, this run failed at window
0, row 4, beat 0, while the sustained run and the random-stall run still
passed. On the design it passes.

Not covered: the one uncovered line and branch write the window queue's
eighth entry (``xsa_ingress.sv`` line 392), because no case fills the queue
with eight windows.
