Runs
====

One row for each run that decided something, newest last. Slacks are at SS
with 30 ps setup uncertainty and 5% OCV, in ps, and placed runs use ideal
clocks. Area is standard cells, taps and macros in um2. A dash means that the
stage does not give the figure.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
   * - r01 first synthesis
     - 9a4d873
     - synthesis
     - -167 (ideal clocks, fan-out wires)
     - -
     - -
     - -
     - -
     - 18,542
   * - r02 trial placement
     - 8244b2e
     - detailed placement
     - +48.1
     - 0
     - +0.65
     - 0 (trial global route)
     - -
     - 19,830

   * - r04 first whole sign-off
     - 6b24fe0
     - GDS, whole sign-off (FAIL)
     - +40.1
     - 0
     - +8.5 (FF)
     - 70 edges over derated capacity, none over real tracks
     - 0
     - 20,480
   * - r05 second whole sign-off
     - 1f5e8ca
     - GDS, whole sign-off (FAIL, stopped)
     - slack passed, figure not kept
     - 0
     - slack passed
     - as r04
     - stale GDS
     - -
   * - r06 sign-off passes
     - b6e1434
     - GDS, SIGNOFF PASS
     - +37.5
     - 0
     - +8.1 (FF)
     - as r04
     - 0
     - 20,630
   * - r07 review faults
     - 413fcef
     - bench, coverage and mutants
     - -
     - -
     - -
     - -
     - -
     - -
   * - r08 hold buffers at their cause
     - 73f7398
     - final layout, sign-off slack only
     - +22.2
     - 0
     - +7.5 (FF)
     - 114 gcell edges over derated capacity, none short of tracks
     - 0 (router)
     - 20,420
   * - r09 hand-off views
     - 4613c8f (layout of 4fae02c with the pending ingress and sequencer RTL)
     - views and view checks, no sign-off
     - +41.1 (final stage's timing)
     - 0
     - +5.7 (FF)
     - -
     - -
     - 20,679
   * - r10 keep-out edge and access window
     - d64b204
     - final database, sign-off slack check only
     - +52.0
     - 0
     - +1.3 (FF)
     - 89 edges over derated capacity, none over real tracks
     - 0 (router's full check)
     - 20,571
   * - r11 rebuilt layout signs off
     - 2b746d7
     - GDS, SIGNOFF PASS
     - +55.3
     - 0
     - +3.5 (FF)
     - 64 edges over derated capacity, none over real tracks
     - 0
     - 20,476
   * - r12 release 1.0
     - 55cee63 (make signoff), ae3c04e (--release)
     - GDS, SIGNOFF PASS twice
     - +55.3
     - 0
     - +3.5 (FF)
     - as r11
     - 0
     - 20,476
   * - r13 SRAM clock branch, release 1.1
     - 825feb5 (layout), 857207c (make signoff), 804e193 (--release)
     - GDS, SIGNOFF PASS three times
     - +51.2
     - 0
     - +9.2 (FF)
     - 68 edges over derated capacity, none over real tracks
     - 0
     - 20,232
   * - r14 release 1.1 at 1.000 ns
     - 8c88b92 (layout), 46e5d45 (constraints)
     - sign-off slack check of the r13 layout at 1.000 ns; first layout at
       1.000 ns to GDS
     - -59.8 (r13 layout), +44.9 (first layout)
     - -19,780 (978 ends), 0
     - +9.2, +8.5 (FF)
     - -
     - -
     - 20,232
   * - r15 release 2.0, 1 GHz grade
     - 3264153 (layout), 0778385 (make signoff), 569d75b (--release)
     - GDS, SIGNOFF PASS at 1.000 and 1.111 ns, three times each
     - +57.6 (1 GHz), +168.6 (900 MHz)
     - 0
     - +8.9 (FF)
     - 34 edges over derated capacity, none over real tracks
     - 0
     - 20,292
   * - r16 release 2.1, spare cells
     - 1ea2237 (layout), 666778d (records), e90891c (make signoff), aaea7cd (--release)
     - GDS, SIGNOFF PASS at 1.000 and 1.111 ns; metal-only fix tried
     - +50.9 (1 GHz), +161.9 (900 MHz)
     - 0
     - +9.0 (FF)
     - 17 edges over derated capacity, none short of tracks
     - 0
     - 20,390
   * - r17 release 2.2, fix in metal
     - bad4cbc (records), e9ea389 (clean-clone make signoff and --release of the four configurations)
     - GDS of the fix, SIGNOFF PASS of the four configurations
     - +50.9 (1 GHz), +161.9 (900 MHz)
     - 0
     - +9.0 (FF)
     - no new routing but 8 nets
     - 0
     - 20,390
   * - r18 power diagnosis
     - ced6a95
     - power split of the release 2.1 layout, no new layout
     - -
     - -
     - -
     - -
     - -
     - -
   * - r19 release 3.0, the next base
     - 35a40db (layout), ec9e208 (clean clone and release)
     - GDS, SIGNOFF PASS of both grades, released
     - +36.5 (1 GHz), +147.5 (900 MHz)
     - 0
     - +9.1 (FF)
     - 0
     - 0
     - 20,155
   * - r20 xsa_l3, the three-lane derivative: placement
     - 8d362da
     - detailed placement
     - +58.4
     - 0
     - -5.1 (ideal clocks)
     - -
     - -
     - 23,059
   * - r20 xsa_l3, the three-lane derivative: first full pass
     - 8d362da
     - GDS, whole sign-off (FAIL: record alone)
     - +50.2 (900 MHz)
     - 0
     - +9.1 (FF)
     - 108 edges over derated capacity, none over real tracks
     - 0
     - 23,329
   * - r21 release 3.1, the ingress mend: base
     - 2811ffb (layout)
     - GDS, SIGNOFF PASS of both grades (--record)
     - +43.2 (1 GHz), +154.2 (900 MHz)
     - 0
     - +7.9 (FF)
     - 174 edges over derated capacity, none over real tracks
     - 0
     - 20,155
   * - r21 xsa_l3 with the ingress mend
     - 2811ffb (layout)
     - GDS, SIGNOFF PASS (--record)
     - +62.9 (900 MHz)
     - 0
     - +8.4 (FF)
     - 74 edges over derated capacity, none over real tracks
     - 0
     - 23,559
   * - r22 case queue_jump, clean clone of both levels
     - 0001411 (layout of 2811ffb)
     - GDS, SIGNOFF PASS of xsa, xsa_1ghz and xsa_l3
     - +43.2 (1 GHz), +154.2 (900 MHz), +62.9 (xsa_l3)
     - 0
     - +7.9 (FF), +8.4 (xsa_l3)
     - as r21
     - 0
     - as r21

Records: ``r01_first_synthesis.rst``, ``r02_trial_placement.rst``,
``r03_function.rst`` (bench, coverage and mutants, no layout figures),
``r04_first_signoff.rst``, ``r05_second_signoff.rst``,
``r06_signoff_pass.rst``, ``r07_review_faults.rst`` (bench, coverage and
mutants), ``r08_hold_buffers.rst``, ``r09_views.rst``,
``r10_keepout_edge.rst``, ``r11_rebuilt_signoff.rst``, ``r12_release.rst``,
``r13_clock_tree.rst``, ``r14_diagnosis.rst``, ``r15_release_2_0.rst``,
``r16_release_2_1.rst``, ``r17_release_2_2.rst`` (with
``r17_drc_windows.txt``), ``r18_power_diagnosis.rst``, ``r19_release_3_0.rst``
(with ``r19_drc_windows.txt`` and ``r19_drc_window_table.txt``),
``r20_derivative_first_pass.rst``, ``r21_release_3_1.rst`` (with
``r21_drc_windows.txt`` and ``r21_drc_window_table.txt``),
``r22_queue_tail.rst``. The sign-off's
own figures of r21 for both grades and the derivative, and of r17 for both ECO
configurations, are in ``signoff.csv``.
