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

Records: ``r01_first_synthesis.rst``, ``r02_trial_placement.rst``,
``r03_function.rst`` (bench, coverage and mutants, no layout figures).
