r18: where the sustained power goes
===================================

The sustained run draws 29.97 mW in standard cells at TT and 900 MHz, and
33.28 mW at 1 GHz (SRAMs left out). The next release must draw 10% less,
that is 3.0 mW less at 900 MHz and 3.3 mW less at 1 GHz. This run splits
that power by unit and by cell class, counts how often each register is
clocked while it holds, and ranks the fixes by what they would save.

The layout is the release 2.1 final database (``build/xsa/pnr/xsa_final.odb``
with its SPEF), which is also the base of release 2.2. The dumps were
simulated again from the final netlist and kept::

    make CHECKS_STAGE=final CHECKS_CLOCK_STAGE=final GRADE=xsa CHECKS_KEEP_VCD=1 CHECKS_THREADS=1 \
      build/xsa/checks/final/power_xsa/{sustained,idle,quarter}.vcd
    make ... GRADE=xsa_1ghz ...
    make ... GRADE=xsa power-split register-activity     (and GRADE=xsa_1ghz)

``checks/power_split.tcl`` reads the database, the SPEF and one dump as
``checks/power_ratios.tcl`` does, and adds every cell's power from
``report_power -instances``. Its sums are the power_ratios figures exactly
(29.9712 mW and 33.2846 mW, difference 0.0000%), and its clock classes equal
the timer's Clock group (6.0308 mW and 6.6983 mW). All 7,319 cells that the
flow added at top level or that synthesis left unnamed were given a unit, by
the cells they drive, their net's name or their driver.

Method
------

- Units follow the instance names. A lane's ``query`` unit holds its query
  registers, its own clock gate and the lane's tree nodes above the split into
  score, softmax and accumulators. Tree buffers take the unit of their sinks.
- The timer gives no power per pin. The flops are therefore reported a second
  time with their D, SE, SI and QN pins at zero activity and their measured
  duty, and the internal power left is that of the clock pin (``reg_clock``).
  ``reg_data`` is the rest of the flop power, including the switching of QN
  and the leakage.
- ``gate`` is the clock gates with the switching of the gated clock nets they
  drive, ``tree`` the tree and SRAM clock buffers. Hold buffers are split into
  those that end at a scan input and the functional ones. ``repair`` holds the
  repair, slew and port buffers.

Split at 900 MHz (mW)
---------------------

::

    mW                   tree      gate reg_clock  reg_data     logic hold_scan hold_func    repair     spare     total  share
    ingress             0.343     0.092     0.095     0.094     0.029     0.000     0.031     0.099     0.000     0.782   2.6%
    sequencer           0.200     0.032     0.042     0.012     0.009     0.000     0.000     0.001     0.000     0.295   1.0%
    kv_bcast            0.579     0.687     1.548     1.352     1.014     0.011     0.029     0.084     0.000     5.305  17.7%
    lane0 score         0.182     0.358     0.782     0.752     1.633     0.004     0.000     0.132     0.000     3.843  12.8%
    lane0 softmax       0.025     0.059     0.116     0.061     0.115     0.000     0.000     0.033     0.000     0.409   1.4%
    lane0 accum         0.325     0.577     1.310     0.763     2.929     0.004     0.001     0.171     0.000     6.079  20.3%
    lane0 query         0.238     0.018     0.003     0.002     0.020     0.000     0.000     0.083     0.000     0.364   1.2%
    lane1 score         0.120     0.369     0.783     0.772     1.639     0.002     0.000     0.181     0.000     3.866  12.9%
    lane1 softmax       0.059     0.060     0.117     0.064     0.113     0.000     0.000     0.004     0.000     0.418   1.4%
    lane1 accum         0.359     0.564     1.309     0.768     2.985     0.004     0.000     0.229     0.000     6.218  20.7%
    lane1 query         0.325     0.018     0.003     0.002     0.004     0.000     0.000     0.101     0.000     0.453   1.5%
    normalizer          0.148     0.076     0.105     0.184     0.119     0.001     0.121     0.007     0.000     0.760   2.5%
    egress              0.029     0.005     0.005     0.004     0.005     0.000     0.002     0.003     0.000     0.052   0.2%
    top                 0.185     0.000     0.002     0.000     0.664     0.000     0.000     0.274     0.000     1.125   3.8%
    spares              0.000     0.000     0.000     0.000     0.000     0.000     0.000     0.000     0.001     0.001   0.0%
    total               3.116     2.915     6.219     4.830    11.277     0.026     0.185     1.402     0.001    29.971 100.0%
    share               10.4%      9.7%     20.7%     16.1%     37.6%      0.1%      0.6%      4.7%      0.0%

Split at 1 GHz (mW)
-------------------

::

    mW                   tree      gate reg_clock  reg_data     logic hold_scan hold_func    repair     spare     total  share
    ingress             0.381     0.102     0.105     0.104     0.032     0.000     0.034     0.110     0.000     0.869   2.6%
    sequencer           0.222     0.036     0.046     0.013     0.010     0.000     0.000     0.001     0.000     0.328   1.0%
    kv_bcast            0.643     0.764     1.720     1.501     1.126     0.013     0.032     0.094     0.000     5.893  17.7%
    lane0 score         0.202     0.397     0.869     0.835     1.813     0.005     0.000     0.147     0.000     4.269  12.8%
    lane0 softmax       0.027     0.065     0.129     0.068     0.128     0.000     0.000     0.037     0.000     0.454   1.4%
    lane0 accum         0.361     0.641     1.455     0.847     3.253     0.004     0.001     0.190     0.000     6.751  20.3%
    lane0 query         0.265     0.020     0.003     0.002     0.022     0.000     0.000     0.092     0.000     0.404   1.2%
    lane1 score         0.133     0.410     0.869     0.858     1.820     0.002     0.000     0.201     0.000     4.294  12.9%
    lane1 softmax       0.066     0.066     0.131     0.071     0.125     0.000     0.000     0.005     0.000     0.464   1.4%
    lane1 accum         0.399     0.627     1.455     0.853     3.314     0.004     0.000     0.254     0.000     6.905  20.7%
    lane1 query         0.360     0.021     0.003     0.002     0.004     0.000     0.000     0.113     0.000     0.503   1.5%
    normalizer          0.164     0.084     0.117     0.203     0.132     0.001     0.135     0.007     0.000     0.843   2.5%
    egress              0.032     0.005     0.005     0.004     0.005     0.000     0.002     0.004     0.000     0.058   0.2%
    top                 0.206     0.000     0.003     0.000     0.737     0.000     0.000     0.304     0.000     1.249   3.8%
    spares              0.000     0.000     0.000     0.000     0.000     0.000     0.000     0.000     0.001     0.001   0.0%
    total               3.460     3.238     6.909     5.363    12.522     0.029     0.206     1.557     0.001    33.285 100.0%
    share               10.4%      9.7%     20.8%     16.1%     37.6%      0.1%      0.6%      4.7%      0.0%

Every entry is 1.11 times its 900 MHz figure, so the energy per cycle is the
same at both periods and a saving scales with the clock. The clock network,
its gates and the flops' clock pins take 12.3 mW (41%) at 900 MHz. The
highest single cells are the kv_bcast and lane leaf buffers and the SRAM clock
buffers at 0.025 to 0.031 mW each.

Register activity
-----------------

``checks/register_activity.py`` counted 13,824 cycles of ``clk`` in the
window, the same at both periods. The datapath is busy in 13,782 of them.
Synthesis has already given every register with an enable its own clock gate
(1,414 gates on 127 enables), so the wide registers are clocked only when
they load, and they change at almost every edge they see:

===============================================  =====  =======  =======  ============  =====================
register group                                   bits   edges    held     toggles       power, mW (900 MHz)
                                                                          a edge        clock pin + data
===============================================  =====  =======  =======  ============  =====================
``u_kv_bcast.line_q[*]``                         896    13,780   0        399           0.982 + 0.847 = 1.829
``gen_lane[1].u_lane.u_score.d1_term[*]``        592    13,775   0        294           0.616 + 0.614 = 1.230
``gen_lane[1].u_lane.u_accum.product[*]``        560    13,781   230      238           0.592 + 0.549 = 1.140
``gen_lane[0].u_lane.u_accum.accumulator[*]``    688    13,782   833      119           0.718 + 0.219 = 0.937
``u_kv_bcast.key_q[*]``                          256    13,774   0        115           0.269 + 0.273 = 0.542
``u_kv_bcast.select_q[*]``                       256    13,773   0        114           0.269 + 0.232 = 0.501
``gen_lane[1].u_lane.u_softmax.m1_rise[*]``      6      13,779   13,197   0.05          below 0.01
``u_normalizer.u_divider.divisor_d[1][*]``       24     2,304    2,160    0.55          below 0.01
===============================================  =====  =======  =======  ============  =====================

Lane 0 is within 1% of lane 1 in every row. Held edges are 6% of the
accumulators' and 2% of the products'. The groups that are held most of the
time (the rise of the softmax maximum, the divider's divisor, the control
flags) are a few bits wide, so their clock pins add up to well under 0.2 mW.

The value delay line (``line_q``, seven stages of 128 bits) is the largest
register group. Every value word is written into stage 0 and then copied six
times, so it is clocked 896 bits a key for 128 bits of information. The score
stage D1 registers each product as a 37-bit shifted term (592 bits a lane),
where the significand product, its shift and its sign are 14 bits.

Candidate fixes
---------------

The savings below come from the group and class figures above. At 1 GHz they
are 1.11 times the 900 MHz figure. Setup is the final layout's at SS and
1 GHz (worst +43.0 ps, ``u_normalizer.u_divider.remainder_d``); hold at FF is
+9.0 ps against +5 (its worst endpoints are scan inputs).

1. **Value line as a ring.** Six entries written in turn from ``select_q``
   and read through a 6-to-1 multiplexer into ``line_q[6]``, which stays the
   register that feeds the products. Two registers of 128 bits are clocked a
   key instead of seven. Saves 0.70 mW of clock pins, 0.59 mW of data (from
   399 to about 121 bit toggles a key) and about 0.16 mW of gated clock
   nets, and costs about 0.2 mW in the multiplexer: **1.25 mW at 900 MHz,
   1.39 mW at 1 GHz**. Cells: 640 flops fewer, about 400 multiplexer cells
   and a 6-bit pointer more. Setup: the path from ``line_q[6]`` to the
   products (+49.2 ps at the worst product) is unchanged, and the new paths
   lie inside kv_bcast, none of whose endpoints is among the 20 worst
   (above +53 ps). Hold: the new register-to-register paths are of the kind
   the flow already pads. Drop-in clock: 640 sinks leave the kv_bcast
   branch, which moves the register mean arrival. That must be measured
   against the room left (1.7 ps upward at SS, 3.7 ps downward at FF). The
   SRAM lead (3.3 ps above 29 ps) is on its own branch and does not change.
2. **Compact D1 term.** Register sign, significand product and shift
   (14 bits an element, 224 a lane) and shift after the register. Saves
   0.38 mW of clock pins and about 0.38 mW of data a lane: **1.5 mW at
   900 MHz, 1.7 mW at 1 GHz**. Cells: 736 flops fewer, the shifters move.
   Setup: the D2 stage gains the shifter (five multiplexer levels) ahead of
   its carry-save tree. ``d2_rows`` is not among the 20 worst endpoints, but
   its own slack was not read, so this fix needs a synthesis trial first.
3. **Fewer clock gates.** 1,414 gates serve 127 enables, seven flops a gate,
   and the ``gate`` class is 2.92 mW (9.7%). Merging gates on the same
   enable saves gate clock pins but needs tree buffers below the gates. No
   saving is predicted, because the split does not separate a gate's own
   power from that of its gated net. A synthesis and tree trial is needed,
   and the drop-in figures are its limit.
4. **Products from weight and factor.** ``product`` is 2.28 mW for both
   lanes, and registering the shared weight with each element's factor and
   shift would need 160 flops a lane instead of 560. It puts the multiply
   into the accumulator loop, whose worst endpoint has +49.5 ps at 1 GHz, so
   it is not taken.
5. **Enables on held registers.** Held edges of all groups together are
   worth under 0.2 mW, less than the cost of the enables.
6. **Operand isolation of the normalizer and divider.** The whole normalizer
   with its divider is 0.76 mW and its logic 0.12 mW, and the divider is
   clocked in 2,304 of 13,824 cycles already. Under 0.1 mW.
7. **Hold buffers.** 0.185 mW functional and 0.026 mW on scan hops. None can
   go while hold stays at +9.0 ps against +5.
8. **Tree buffers and leaf wire.** 3.1 mW, spread over many leaf buffers of
   0.02 to 0.03 mW. No tree change is predicted inside the drop-in room.

Fixes 1 and 2 together are predicted at 2.75 mW at 900 MHz and 3.06 mW at
1 GHz (9.2%), short of the 10% by 0.25 mW. Fix 3 or a part of fix 4 must
close the rest, and both need trials.

Not run or not checked
----------------------

- The register group power comes from the 900 MHz run only, and the 1 GHz
  savings are scaled by 1.11, as the unit table supports.
- The slack of each group's own paths was not queried. The worst paths of
  the final reports (``final_ss_setup_ends.rpt``, ``final_ff_hold_ends.rpt``)
  were used instead.
- The first 1 GHz sustained dump failed as the disk filled. The quarter
  dumps were deleted to make room, so the quarter run was not split. The idle
  run was split at 900 MHz only (0.747 mW, 75% of it tree buffers).
- The multiplexer cost of fix 1 and the data saving of fix 2 are estimates
  from bit toggles, not simulated.
