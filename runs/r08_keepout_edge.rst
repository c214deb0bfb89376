r08: keep-out edge and access window
====================================

The base build (the flow of commit 00576d2, with the ingress and sequencer of
run r07) routed clean by the router's count, but the router's full check of
its final database listed four M4 spacing markers. Each lies between the M4
pads of a VSS via stack and the keep-out obstruction. The stacks join the rail
along the keep-out's south edge (y 79.38 um) to the M5 straps, and their pads
end 0.032 um below the edge, where M4 needs 0.072 um beside a wide shape. The
router leaves markers at supplies and blockages out of its count, and the
sign-off does not judge the keep-out, so nothing stopped the build.

The chip places its thermal sensor and process monitor in the keep-out and
draws up to its edge, so the four pads are faults at chip level. The same is
true of every rail end that stops 0.018 to 0.022 um from the west and east
edges, since a line end on M1 to M3 needs 0.031 um ahead of it. The grid check
of this run, applied to the base floorplan, counts 390 grid shapes within
these margins (148 on M1, 222 on M2, 12 on M3, 8 on M4).

Fix
---

The margins and the access window are derived in the architecture note
(section Keep-out edge and access window). The flow now:

- grows each keep-out obstruction by its layer's margin less the plain spacing
  (0.013 um on M1 to M3, 0.048 um on M4), since the grid keeps only the plain
  spacing from an obstruction, so the four via stacks are left out
- cuts the rows at the M1 margin, rounded outward to the site
- closes a window of 1.152 um square at the keep-out's centre to straps and
  routes on M5 to M7, with obstructions grown the same way
- stops in the grid stage on any grid shape within its margin, via stacks
  included, and in the last stage on any marker of the router's full check

The floorplan check takes the margins from the technology LEF and now refuses
a shape within them. It was run on the placed and on the final DEF.

Results
-------

From the grid stage, the last stage and the floorplan check of this run::

    grid shapes within their margin of the keep-out or the access window: 0 (M1 0, M2 0, M3 0, M4 0, M5 0, M6 0, M7 0)
    check_drc: 0 markers
    check_floorplan: 10741 shapes on M1/M2/M3/M4 within 1 um of the keep-out, closest on M1 0.035, M2 0.035, M3 0.040, M4 0.127 um
    check_floorplan: 170 shapes on M5/M6/M7 within 1 um of the access window, closest on M5 0.154, M6 0.112, M7 0.122 um
    check_floorplan: PASS (0 faults)

The same stops and check on the base build (the grid stage run on its
floorplan, the last stage on its ECO database)::

    check_drc: 4 markers
    grid shapes within their margin of the keep-out or the access window: 390 (M1 148, M2 222, M3 12, M4 8, M5 0, M6 0, M7 0)
    check_floorplan: FAIL 150 cells overlap the keep-out or come within 0.031 um of it, such as PHY_EDGE_ROW_294_east_Left_2190
    check_floorplan: FAIL 390 shapes on M1/M2/M3/M4 come within their layer's margin of the keep-out edge, such as M1 at 93.480 79.641 238.464 79.659, 0.018 um from it against 0.031

The router's own lines are in ``tools/logs/r08_keepout_edge.txt``. Slacks are
at the flow's last stage (extracted wires) unless marked as sign-off's, which
come from ``signoff run ... --only slack`` on each final DEF.

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - r08
     - r08, no window
   * - router markers, full check
     - 4
     - 0
     - 0
   * - grid shapes within the margins
     - 390
     - 0
     - 0
   * - floorplan check, placed DEF
     - FAIL (2 faults)
     - PASS
     - not run
   * - global route, edges over derated capacity (short of tracks)
     - 102 (0)
     - 89 (0)
     - 103 (0)
   * - global route wirelength (um)
     - 702,142
     - 671,296
     - 676,324
   * - track capacity M5 / M6 / M7
     - 875,699 / 551,274 / 570,700
     - 875,633 / 551,218 / 570,655
     - 875,699 / 551,274 / 570,700
   * - setup SS / FF (ps)
     - +41.1 / +341.3
     - +45.7 / +352.9
     - +46.7 / +349.1
   * - hold SS / FF (ps)
     - +22.9 / +5.7
     - +20.6 / +8.7
     - +26.0 / +4.1
   * - sign-off setup, func SS (ps)
     - +45.8
     - +52.0
     - not run
   * - sign-off hold, func SS / TT / FF (ps)
     - +23.9 / +13.7 / +1.8
     - +18.5 / +13.3 / +1.3
     - not run
   * - utilization, routed
     - 58.2%
     - 57.9%
     - 57.9%

The window costs 66, 56 and 45 units of track capacity on M5, M6 and M7, about
0.01% of each. It also changes global placement a little, so the last two
columns differ by a whole new placement, as the first two do. A second build
of r08 gave the same placement and the same figures, so the differences are
not run-to-run noise, but they are of the size that any placement change
brings and show no cost of the window.

Setup closes at SS with more margin than in r06 (+37.5 ps). Hold at FF is
tight in both builds (+1.8 and +1.3 ps at sign-off, against +8.1 ps in r06),
so it comes with the base build and not with this change.

Not checked
-----------

- The whole sign-off was not run, only its slack check and its drc check. The
  drc check passed on the GDS streamed from the r08 final DEF
  (``--only drc``, build/signoff/r08_drc), on 72 of the die's 360 windows.
  Whether those windows hold the keep-out edge was not looked at.
- The hand-off views were not rebuilt. The abstract LEF is written with every
  layer blocked up to M7, so it shows neither the keep-out nor the window, and
  the chip must open both in its copy.
- The chip's own shapes in the keep-out and the window were not drawn, so the
  margins are checked against the areas' edges, not against real shapes.
- The router also warns that two pairs of SRAMs abut with pins or
  obstructions too near (the level 0 and level 1 pairs of the north row). This
  is unchanged from the base build and was not looked into.
