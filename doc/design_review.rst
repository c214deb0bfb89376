Design review
=============

The plan was reviewed against the requirements before design work began, by
working concrete cases through it. Each row gives the failing case, its
severity, the fix now in the architecture (or the reason for none) and the test
or run that covers it. Rows D14 to D16 come from a second reading of the plan
and were settled in the interface note before the RTL was written. Rows D17 to
D20 were found after the RTL freeze by working cases through the interface as
changed, and each was fixed in the interface note, the model and the RTL.
Rows D21 to D25 come from a reading of the release 1.1 clock-tree plan, and
rows D26 to D32 from a reading of the new clock tree section of the
architecture note against the requirements, before the layout was rebuilt.
Rows D33 to D38 come from a reading of the release 2.0 plan for the 1 GHz
grade, and rows D39 to D47 from a reading of the release 2.0 sections of the
architecture note against the requirements and the interface note. Rows D48 to
D51 come from a reading of the plan for spare cells and a fix in metal alone
(releases 2.1 and 2.2), with the flow's scripts and the sign-off's frozen
check at hand. Row D52 was found by reasoning over the error table, rows D53
and D54 in the same reading as D48 to D51, and rows D55 to D60 by a reader who
had no part in the change, who read the interface note, the patch and the list
of pin connections of release 2.2 against the requirements and worked packet
sequences through the patched bench. Rows D61 to D63 come from a reading of the
release 3.0 plan (the change folded in, power, clocked spares and DRC windows),
and rows D64 and D65 from a reading of the release 4.0 plan for the three-lane
derivative ``xsa_l3`` with the two-lane RTL that it reuses.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 26 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - One window and then no traffic: the rows of the last pass would leave
       only when the next pass's first key arrives, so the block stalls at the
       first window boundary.
     - serious
     - A last-key flag moves each lane's row when it leaves the accumulate
       stage. The next window starts once the previous one has issued its
       last read.
     - bench runs ``idle`` (one window after idle, all rows and tlast) and
       ``sustained``
   * - D2
     - 191 keys at p = 2^-9 with values 2^-5: each term is 2^-14, below a
       2^-13 accumulator step, so the accumulators drop what the sum keeps
       and the result is 27% low.
     - serious
     - Accumulators of 43 bits with 24 fraction bits, so every p x v adds
       exactly.
     - directed case in ``extreme``, bit-exact against the model, which is
       held within 1% of the real-number softmax there
   * - D3
     - Q0, K0L0, K0L1, K0L2, Q1, K1L0, K1L1, Q2, K2L0, K1L2 kept the first
       sender rules, yet K2L0 waits for a swap that needs K1L2 behind it.
     - serious
     - All key-value packets of window w come before any of window w+1.
       Packets now carry a window tag, so a packet of a later window closes
       the earlier one instead of waiting for it.
     - bench runs ``interleave`` (every level order and lead) and
       ``malformed`` (duplicates end flagged, no hang)
   * - D4
     - ``m_axis_tready`` low for 600 cycles: rows arrive every 192 cycles and
       overwrite held rows.
     - serious
     - Lanes stop at a pass boundary when the result buffer is not free (see
       D14 for the exact rule).
     - bench run ``backpressure``
   * - D5
     - With the query ring full, Q8 waits for window 0's words and KV1 waits
       behind it, about 1,730 to 1,936 cycles a window.
     - serious
     - Ring words are freed when read, shadow queries are loaded at the start
       of a pass, and the sender runs at most six windows ahead.
     - bench run ``sustained`` at the largest lead, ``window_cycles`` at most
       1,600
   * - D6
     - A unit idle at reset keeps its clock gated, so its flip-flops keep X or
       stale state and ``m_axis_tvalid`` stays high through reset.
     - serious
     - Each gate's enable includes its unit's reset. The synchronizer and the
       reset registers run on the free clock, and the synchronizer clears
       the ready and valid flip-flops directly.
     - own check ``reset-x``, a four-state run of the RTL and the netlist
       with no unknown control output after reset; bench run ``reset`` with a
       reset during an egress stall
   * - D7
     - SRAMs rotated by 90 degrees put their 521 M4 pins across the M4
       direction, and their M4 supply stripes run parallel to the M5 straps,
       which then never join them.
     - serious
     - R0 or MY only, mirrored pairs sharing a 20 um escape channel.
     - floorplan check in CI (orientations), placement and routing with no
       pin access error, the sign-off macros and grid checks
   * - D8
     - Lanes of 24,000 cells give 37,100 placed cells at one lane and 63,300
       at two, so "nearest 48,000" picks one lane, which needs 3,072 cycles a
       window.
     - serious
     - ``LANES`` is 2 or 3 only.
     - cell counts per lane of the first synthesis, in the run records
   * - D9
     - With ``m_axis_tready`` into one register, the output group either
       repeats a beat or drops tvalid before the handshake.
     - moderate
     - Ready drives the output group's load enable and the skid state, and
       the ready passed back into the pipeline is registered.
     - bench runs ``stalls`` and ``backpressure`` with the AXI4-Stream hold
       check on every beat
   * - D10
     - A stream with no configuration packet has no defined ``query_count``
       or ``score_scale``.
     - moderate
     - Reset values 16 and 0x05C, kept until the next configuration.
     - bench run ``sustained``, which sends no configuration packet
   * - D11
     - Beats are taken between ``rst_n`` falling and the unit reset, and an
       egress window cut by reset merges with the next at the receiver.
     - moderate
     - The synchronizer's output clears the ready and valid flip-flops. Entry
       and exit latencies are stated, and the neighbours share ``rst_n``.
     - bench run ``reset``: ready and valid checked cycle by cycle, and a
       beat offered in the first cycle after reset ends
   * - D12
     - q = k = 448 gives a product of 200,704, which wraps in a signed 36-bit
       field in units of 2^-18.
     - moderate
     - Sign and 36-bit magnitude, and a 41-bit signed sum.
     - directed case in ``extreme`` with the largest operands
   * - D13
     - ``cells = 96000`` in the limits allows synthesis to reach 144,000
       cells, twice the estimate.
     - moderate
     - No change. The figure is a ceiling on synthesized size. The size
       itself is held by the ``LANES`` rule, the 53% starting utilization and
       the outline frozen at RTL freeze.
     - cells counted at every synthesis in the run records
   * - D14
     - Two lanes, passes back to back. Pass p's rows enter the result buffer
       at about cycle 202 and egress ready then stays low for 300 cycles.
       Pass p+1 started at cycle 192, when nobody could know that the buffer
       would be free at 394, when its rows arrive. Short random stalls never
       show it.
     - serious
     - Rows move only into an empty buffer and otherwise wait in the lanes'
       gated accumulators. A pass starts only in a cycle in which the buffer
       is empty. Passes stay back to back, because the buffer drains in
       under 100 cycles.
     - bench run ``backpressure`` (ready low for hundreds of cycles in
       mid-window)
   * - D15
     - A reserved-type packet in place of window 0's level 1 packet makes
       window 1's level 0 packet a duplicate and shifts every later window by
       one level, without a flag. Two reserved query packets in a row leave a
       key-value window with no query, and the next key-value packet then
       waits forever for a swap ahead of the query that could start it.
     - serious
     - Query and key-value packets carry a window tag. A packet of a later
       window closes the earlier one with its missing parts zero and flags
       it. A key-value packet whose query is missing queues a flagged window
       with zero queries first.
     - case ``lost`` in bench run ``malformed``
   * - D16
     - A query packet of 10 beats with ``query_count`` 16: the ingress writes
       five ring words, while a sequencer using ``query_count`` frees eight
       and reads the next window's queries from then on. A sequencer using
       the received count instead sends 40 beats where the receiver expects
       64.
     - moderate
     - Every window produces ``query_count`` rows and owns
       ``ceil(query_count/2)`` ring words. The missing queries are zero and
       the window is flagged. Extra beats are dropped.
     - case ``malformed`` (short and long query packets) in bench run
       ``malformed``
   * - D17
     - The loader takes odd query 2k+1 from the upper half of the query
       ring's ``rd_out`` one or more cycles after the read, across cycles in
       which the ingress writes the ring or the SRAM is deselected. A real
       macro gives ``rd_out`` no meaning then. The SRAM model held the word,
       so no run showed it.
     - serious
     - The sequencer registers the upper half of the ring word at the even
       query's load and takes the odd query from that register. The SRAM
       model now spoils ``rd_out`` at every edge but the one after a read.
     - every bench run, on the RTL and in the gate-level runs of both
       netlists, with the key-value SRAM reads held to the same model (before
       the fix each run failed at its first odd query)
   * - D18
     - At a query lead of six, window 2's level 2 packet and all of windows 3
       and 4 are lost, seven key-value packets in a row. Windows 2 to 9 fill
       the eight-entry window queue and the 64 ring words, Q10 waits at the
       head for a queue entry, and the packet that would close window 2 is
       behind it, so ``s_axis_tready`` stays low for good.
     - serious
     - A query packet of window t closes every open window up to t-6, flagged
       and with its missing levels zero, in tag order and one swap apart,
       before it waits for a queue entry or ring room.
     - case ``lost`` (the same loss at windows 24 to 26) in bench run
       ``malformed``, model tests
   * - D19
     - Nine query packets sent ahead of window 0's key-value packets fill the
       window queue and deadlock, while the interface note promised only a
       stall to a stream that breaks the lead rule.
     - moderate
     - With the rule of D18 no lead of query packets can hang the block. The
       interface note states what such a stream loses: at a lead of L from 7
       to 14, windows 0 to L-7 are closed early and windows 0 to L-6 flagged.
     - cases ``lead_8`` and ``lead_9`` in bench run ``lead``, and a model test
       of the note's rule at leads 1 to 14
   * - D20
     - At a query lead of six a reserved packet in place of Q8 arrives while
       e = 3 and flags window 3, although window 3 is complete.
     - moderate
     - A reserved packet is dropped up to its tlast and flags no window. The
       tags flag whatever it replaced (here window 8, queued with no
       queries). Release 2.2 keeps this for packets of two or more beats
       (D52, D53).
     - cases ``lost`` and ``malformed`` in bench run ``malformed``, model
       tests
   * - D21
     - The SRAM clock offset was to be set at SS, but the SRAM's 50 ps hold
       binds at FF, where the tree is about 35% shorter. An offset of 40 ps
       at SS shrinks to about 26 ps at FF and leaves nearly every write bit
       short of hold.
     - serious
     - The offset is derived at FF (architecture note, "SRAM clock offset")
       and the branch is chosen by its FF arrival. SS only bounds it from
       above through the SRAM input setup.
     - SRAM clock arrivals at both corners after the tree and on the final
       layout, and the SRAM-input hold buffers, run r13
   * - D22
     - The worst paths' skew was put down to two clock gates in series on the
       launch side, with the inferred gates to be dropped. The capture
       registers sit behind gates too, and dropping the inferred gates would
       put a feedback multiplexer on every enabled register, inside the
       accumulator and maximum loops, and add thousands of cells.
     - moderate
     - The inferred gates stay. The ten worst paths are balanced within 5 ps
       with the derates off, and their loss is the early and late reading of
       the tree that their ends do not share (architecture note, "Skew on
       the worst paths").
     - ``make worst-paths`` (net and nominal skew) and the placed-cell count,
       run r13
   * - D23
     - The ECO repaired hold to 2 ps, while the sign-off read up to 3.5 ps
       below the flow on the worst end, so an end left at +2 ps would sign
       off below zero.
     - moderate
     - The gap is measured end by end (``make hold-gap``). The ECO margin is
       the +5 ps target plus the gap, and the tree and global-route margin
       lies 2.9 ps (the global-route drift) above it.
     - FF hold at sign-off and the gap on the final layout, run r13
   * - D24
     - The targets disagreed: the placed cells of r11 less the hold buffers
       saved, plus the 2,600 hold buffers allowed, came to 59,670 against a
       cap of 59,500.
     - minor
     - Hold buffers at most 2,600 and placed cells without taps at most
       59,900, which leaves about 230 cells for the new branch and repair.
     - cell breakdown of the final layout, run r13
   * - D25
     - A hand-off SDC on the ports with one insertion delay is wrong by some
       80 to 90 ps at the other corner, and a read-back that only counts
       constrained ports cannot see it.
     - moderate
     - One hand-off SDC a corner, each read back on that corner's Liberty
       view and compared port by port with the block's own timing.
     - ``make check-handoff-sdc`` and its self-test (the FF file read at SS
       is refused), run r13
   * - D26
     - The note, the script and the built branch gave three different SRAM
       offsets (45, 35 and 27 ps), and the script took whichever branch came
       nearest to 35 ps, so the result followed the registers' latency.
     - moderate
     - The script takes the earliest branch that does not pass the derived
       offset, and the note says that the branch cannot reach it.
     - SRAM clock arrivals and SRAM-input hold buffers, run r13
   * - D27
     - The offset's terms were optimistic: the shortest clock to output at FF
       is that of an SLVT scan flip-flop (22 ps early), and the timer's early
       arrival on the tree lies about 12% below its late one, not 10%.
     - moderate
     - The derivation uses both, giving 60 ps for a bare path.
     - architecture note table, SRAM-input hold buffers in run r13
   * - D28
     - The read path's figures were wrong: the SRAM's read delay is 218 ps
       before the derate (240 ps late at SS), and the offset takes hold slack
       from the read path rather than giving it. The SS bound was argued from
       write data only, while address and enables lose the same setup.
     - minor
     - The note gives the read path's FF hold as about 120 ps and the setup
       slack of every SRAM input class at SS is recorded.
     - setup slack at SS by SRAM input class, run r13
   * - D29
     - The skew explanation did not add up: two 5% derates on the unshared
       tree give 15 to 25 ps, not the 35 to 45 ps of the skew column, part
       of which the reconvergence credit returns.
     - minor
     - The worst-path report gives the net loss (skew less the credit) and
       the nominal skew with the derates off, and the note explains the
       column from them.
     - ``make worst-paths``, run r13
   * - D30
     - The hold margins rested on a gap measured on the old SRAM clocking, and
       the SRAM pins' 7.6 ps gap was left out of the ECO margin.
     - moderate
     - The gap is measured again on the rebuilt layout, by class, before the
       margins are judged.
     - ``make hold-gap`` on the final layout, run r13
   * - D31
     - A tap inside the tree would load one subtree and move its registers,
       which the selection did not look at.
     - minor
     - Only the clock port's net and the root buffer's net are tried as taps.
     - clock-skew check (register spread and port-register window), run r13
   * - D32
     - The branch's cells are kept from repair, so their clock slew is not
       repaired either, and the 20 ps spread allowed among the SRAM pins had
       no stated source.
     - minor
     - The sign-off's clock slew limit covers the branch's pins. The 20 ps is
       the limit of release 1.1, reported by ``make sram-clocks``.
     - sign-off check ``clocks``, ``make sram-clocks``, run r13
   * - D33
     - A shallower tree was to give 10 to 25 ps at 1.000 ns. The timer reads
       late and early about 12% apart on the unshared tree, so 37 ps less
       tree gains about 4 ps, and the cut would move the SRAM branch against
       its launching registers, the ingress hold at FF (about 15 ps) and the
       insertion delay that the chip balances to.
     - serious
     - The tree is built as in release 1.1 and its root is trimmed for
       release 1.1's register means. The means within 5 ps at SS and FF and
       the SRAM pins at least 29 ps before the mean at FF are targets.
     - ``make clock-skew`` at SS and FF and ``make sram-clocks`` on the
       release layout, run r15
   * - D34
     - The caps left no room for the plan's own fixes: about 900 registers
       clocked on every key (1.9 uW each at 1 GHz) use up the 1.8 mW above
       equal energy a cycle, and a parallel-prefix form of the 43-bit
       accumulator adders costs some 200 cells each, 6,400 for all 32.
     - moderate
     - Every fix is costed in cells (times 32 where it is per element),
       registers and energy a cycle before it is chosen. The caps are 68,000
       placed cells and 37.8 mW at 1 GHz (12% more energy a cycle).
     - costed fixes, run r14; cell breakdown and power report, run r15
   * - D35
     - The stage-matching rule left out the sum and the lane's operands: with
       the A1 products split, the accumulators take a pass's last key a cycle
       after the sum and ``row_done``, so back-to-back passes copy a row
       without its last key, and a scale multiply moved ahead of S1 would
       take the previous window's scale for a pass's first key.
     - serious
     - Every operand travels with its key, and the sum and the accumulators
       take a pass's last key on one edge, with ``row_done`` after it. No
       stage was split in the end, so the pipeline and the lane interface are
       those of release 1.1.
     - the locked bench's back-to-back and configuration-change runs, both
       grades, run r15
   * - D36
     - The budget counted the clock to output twice: the worst-path report's
       logic column holds it already, so the worst path has 943 ps for logic,
       wire and setup against 1,008 ps.
     - minor
     - The budget is given in the report's own terms.
     - architecture note, "Budget at 1.000 ns"; worst paths, run r14
   * - D37
     - The ``rst_n`` bound was a literal 1,111 ps in both modes, so at
       1.000 ns it no longer stood for one functional clock, and the reset
       edge counts of the interface note would rest on it.
     - moderate
     - Every figure in the constraints that stands for a period follows
       ``FUNC_PERIOD``, which each configuration sets for both modes.
     - sign-off checks ``sdc`` and ``constrained`` of both configurations,
       run r15
   * - D38
     - Only the 900 MHz side ran before a full sign-off: CI's bench and early
       run read ``signoff/xsa.toml`` alone, and the own power runs passed the
       bench no period, so the 1 GHz power and ratios would have been 900 MHz
       figures.
     - moderate
     - CI runs the lock and the early run of both configurations, and the
       power runs pass the bench each grade's period.
     - CI; power report at both periods, run r15
   * - D39
     - The root trims held the register means with the driver that the
       block's constraints put on ``clk``, while the chip balances to the
       means from an ideal edge at the pin. A smaller root cut the pin's load
       and the driver's delay, so the ideal-edge mean at SS moved +5.8 ps
       while the driven one moved +2.9 ps.
     - serious
     - The trims are taken out: the root and the ``clk`` net's loads stay as
       in release 1.1, and the means are held in both frames.
     - ``make clock-dropin`` and its self-test, run r15
   * - D40
     - The trim arithmetic did not hold: the trims moved SS between 1.3 and
       2.5 times as far as FF, with some of opposite sign, and the late over
       early ratio at FF was taken as 1.105 at the tree stage and 1.171 in
       the ECO, against 1.163 to 1.171 measured.
     - moderate
     - The trims are gone. The tree stage scales FF early arrivals by the
       measured 1.17, and the note gives the measured ratio.
     - ``make clock-dropin``, run r15
   * - D41
     - The SRAM read path's hold binds at SS, not at FF: the early read delay
       stays 196 ps while the branch leads the registers by over 100 ps, so
       the query SRAM kept 42 ps against 117 ps in release 1.1, and a branch
       at the derived 60 ps on its latest pin would leave none.
     - moderate
     - The lead of the earliest pin is bounded at 75 ps at FF from the read
       hold at SS; the branch selection refuses more and the note derives it.
     - read hold at SS and FF, ``make clock-dropin``, run r15
   * - D42
     - The offset was judged on the mean of the seven pins, and the table
       counted 2 ps for their spread, while with a centre a row the pins
       spread 27 ps and the latest binds. The 29 ps floor was not enforced.
     - moderate
     - The branch is chosen by its latest and earliest pins, the table
       applies to each pin, and every pin is held between 29 and 75 ps.
     - ``make clock-dropin``, run r15
   * - D43
     - The release figures stood on records not yet written, and the layout
       that the note described had no sign-off at either grade.
     - moderate
     - Both configurations ran whole on the release layout with their
       records before any figure was quoted.
     - runs r14 and r15
   * - D44
     - The budgets, the ``clk`` port and the integration tables were written
       for 900 MHz only.
     - moderate
     - The budgets give both periods, the interface note both grades, and
       the integration notes the insertion delay and port figures of both.
     - architecture note, interface note, integration notes
   * - D45
     - The block's own SDC among the views is written at the flow's period,
       1.000 ns, so a 900 MHz integrator would read the 1 GHz clock from it.
     - minor
     - The integration notes say so; the chip times the macro with the
       hand-off SDC of its grade.
     - integration notes, Hand-off views
   * - D46
     - The SRAMs' IR figure stays at 1.5 mW each at 1 GHz, the
       specification's estimate for 900 MHz; scaled by the access rate it
       would be 1.67 mW.
     - minor
     - The 1 GHz IR figure is marked as resting on the unscaled estimate.
     - IR check, run r15
   * - D47
     - The cost table gave power in a column named energy a cycle, and its
       value-line row did not say that two copies replace one.
     - minor
     - The column is power at 1 GHz and the row says what replaces what.
     - architecture note, run r14
   * - D48
     - The plan's "ECO stage" and "routed database" are the flow's post-route
       repair (``flow/eco.tcl``, which adds, resizes and moves cells and
       gives the FF hold margin) and the database before it and before fill.
       A metal fix in place of that stage loses the repair, and one started
       from the routed database, or passed through the finish stage again,
       changes the base layers.
     - serious
     - The metal fix is a stage of its own after the finish stage. It reads
       the final database after fill, which is also the start of the frozen
       check, checks the start's DEF hash against the release's record, and
       leaves ``flow/eco.tcl`` and the finish stage as they are.
     - frozen check of the release 2.1 trial, run r16
   * - D49
     - A spare scan flip-flop with its clock tied low stops the flow at
       placement: the scan stitch traces every clock pin to ``clk`` and
       errors on a tie cell, the constrained-endpoint check flags the
       unclocked register, and the floorplan check fails a scan flip-flop in
       no chain.
     - serious
     - The three scripts, and the scan view and the register clock means,
       leave the spare name pattern out with the reason, and self-tests show
       that a functional flip-flop clocked by a tie cell or left out of the
       chains still fails.
     - CI's flow through placement, ``make scan-stitch-selftest``,
       ``constrained-selftest``, ``check-floorplan-selftest``
   * - D50
     - The router may move neighbouring wires, the clock's among them, while
       the frozen check compares the tree's cells, places and sinks but not
       its wires, and the margins are thin (FF hold +8.9 ps against +5, the
       north SRAM row 33.0 ps ahead against 29).
     - moderate
     - The metal fix reroutes only the nets that it touched, with the other
       wires held, lists every net whose wiring differs from the start, and
       fails on a clock net among them. Timing and the clock drop-in check
       run again on its layout.
     - the stage's net list and its self-test, clock drop-in of the release
       2.1 trial, run r16
   * - D51
     - Fixed spares change the placement while the root, the SRAM branch and
       the root's load stay, so a move of the registers' mean arrival by more
       than 5 ps would have no remedy within the plan.
     - minor
     - Such a move is set below the root (first-level sizes, or a delay ahead
       of the register branch), never by the root's load on ``clk``.
     - ``make clock-dropin`` of release 2.1, run r16
   * - D52
     - A configuration packet carries no tag, so one whose type bits arrive
       as a reserved code (5 to 7) is dropped and flags no window. Type 0
       lies two or three bits from every reserved code, so such a word has
       taken two bit errors. A lost change of ``score_scale`` alone leaves
       every later window computed with the old scale and clean.
     - serious
     - Release 2.2: a reserved packet of one beat, the length of a
       configuration packet, flags the next query window, as an ignored
       configuration word does; the windows after it still leave clean until
       the next configuration packet. Made in metal alone on release 2.1.
     - ECO bench case ``reserved_config``, sign-off of ``xsa_eco1`` and
       ``xsa_1ghz_eco1``, run r17
   * - D53
     - Every reserved packet flagging the next query window would mostly
       flag clean windows: the reserved codes lie one bit from types 1 to 4,
       so most reserved packets are damaged query or key-value packets whose
       own windows the tag rules flag.
     - moderate
     - Only a reserved packet of one beat sets the flag; longer ones keep the
       rule of D20, and the error table says that only the next window is
       flagged.
     - ECO bench cases ``reserved_kv`` and ``reserved_long``, run r17
   * - D54
     - A bench case where the new term and the clear at ``queue_push`` meet
       cannot be written, since a reserved first beat is neither a query
       beat nor a placement. The term does meet the reset, in the first
       cycle of reset with a beat still in the skid buffer, and a spare gate
       after the reset and the clear would give ``pending_q`` another next
       state than the RTL's, seen at no pin.
     - moderate
     - The term joins the old flag condition ahead of the reset and the clear,
       inside the AO221 that computes the next state, so the priorities stay
       the RTL's. The equivalence check is its test.
     - ``make eco-prove`` on the release 2.1 netlist, the sign-off's equiv of
       the ECO configurations, run r17
   * - D55
     - A configuration word damaged by one bit into type 2 or 4 is taken as
       a key-value packet; its ``score_scale`` change is lost and the windows
       that use the old scale are not flagged.
     - moderate
     - No fix in metal: taking every one-beat packet of types 2 to 7 would
       flag a clean window on a stray ``tlast`` of a key-value first beat.
       The interface note states the gap.
     - interface note, "Reserved packets"
   * - D56
     - Only the first window after a lost configuration word is flagged; the
       later ones are computed with the old configuration and leave clean.
     - moderate
     - A sticky flag would need a clocked spare flip-flop, and the metal-only
       stage refuses a change of a clock net. The interface note states it
       and asks the sender to resend the configuration after a flagged
       window.
     - interface note, "Reserved packets"
   * - D57
     - No case showed that reset clears a pending flag already set: an RTL
       whose reset keeps ``pending_q`` passed every run of the ECO bench.
     - minor
     - ``reserved_query`` ends with a one-beat reserved packet, so the reset
       before the next case must clear the flag; that RTL now fails.
     - ECO bench run ``malformed``, run r17
   * - D58
     - The error table's reserved rows read as if only long packets were
       dropped, and "the next query window" was defined in one section only,
       naming one of the two ways a window is queued without queries.
     - minor
     - The rows carry their scope in the case column, and the next query
       window is defined once, ahead of the table.
     - interface note
   * - D59
     - The verification note gave a wrong reason for the reset's priority
       showing at no pin, and its mutant figures mixed all mutants with the
       control ones.
     - minor
     - The note gives the reset's length as the reason and counts the two
       groups apart.
     - verification note, "ECO 1 testbench"
   * - D60
     - The first proof of the change list ran on a netlist without spare
       cells and with a placeholder cluster, not on the release 2.1 netlist.
     - minor
     - ``make eco-prove`` was run again from the release 2.1 netlist with
       cluster 4_3: equivalent to the patched RTL and, register by register,
       to its synthesis; the unedited netlist and HEAD's RTL fail on
       ``pending_q`` alone.
     - ``make eco-prove``, run r17
   * - D61
     - A spare flip-flop whose clock pin joins ``clk`` at the floorplan is
       still marked do-not-touch there with the rest of its cluster, and the
       tree builder stops at a do-not-touch sink, so the tree never reaches
       it. The spare check and the power report would also fail a clocked
       spare, one for a pin off its tie net and the other for dynamic power.
     - major
     - The spare flip-flops are marked do-not-touch only after the tree is
       built, and the tie cells keep the mark from the floorplan. The spare
       check expects the clock pin on the tree, and the power report gives
       the idle spare flip-flops' clock power as a line of its own. Both
       self-tests were changed so that each still fails on a bad input.
     - tree stage of the release 3.0 layout, ``make check-spares``, the power
       report and both self-tests, run r19
   * - D62
     - Forty seeds of the sign-off's DRC were taken to judge every window,
       on the belief that each run draws windows evenly. The draw favours
       windows with more wires, so in the seven runs of r17 157 of 360
       windows were never drawn, and the windows lying wholly on an SRAM come
       up about once in 50 runs.
     - moderate
     - Distinct seeds are run until every window that holds standard cells or
       signal wires is judged, at most 40. A window left after that is listed
       with its seeds, and the windows on an SRAM alone are listed with what
       they hold and the seeds that judged them.
     - window table of run r19
   * - D63
     - The bench and cases now locked carry the fix of release 2.2, so a
       later sign-off at the commit of release 2.1 or 2.2 (the product, or one
       more fix in metal on it) fails the lock check in every configuration.
     - moderate
     - Such a sign-off runs in a folder whose lock is the copy kept from the
       sign-off of release 2.2. The README gives the command.
     - none until such a sign-off is asked for
   * - D64
     - At three lanes the normalizer's row index is two bits wide and the
       result buffer holds three rows, so code 3 indexes past the last row.
       Operation never reaches it, but the unknown that such a read leaves
       must be covered by the equivalence proof, and the same construct in
       the value buffer left that proof undecided in run r19.
     - major
     - The row is chosen by an explicit select that falls back on row 0,
       generated only above two lanes, so the two-lane netlist does not
       change. No other index sized by ``LANES`` can point past its end
       (the loader's slot only selects a shift and a compare).
     - equivalence of the derivative's netlists (``make LEVEL=xsa_l3 equiv``
       and the sign-off's equiv), and the base's final DEF rebuilt
       byte-identical, run r20
   * - D65
     - The bench spaces the quarter-rate windows by four two-lane windows
       (6,144 cycles). The derivative sustains a window every 1,152 cycles,
       so that run would offer 18.75% of its rate, and the power ratio would
       be judged at the wrong load.
     - moderate
     - The derivative's benches are generated from the locked ones and space
       those windows by four of its own (4,608 cycles); the run record gives
       the sustained figure that this assumes.
     - the derivative's quarter-rate power run and power-ratio check, run r20
