r05: second whole sign-off, after the egress reset fix
======================================================

The RTL of commit 083fa6a and the bench of commit 1f5e8ca were rebuilt to GDS
and the whole sign-off ran again. It was stopped before the mutants finished,
because two failures called for a rebuild.

Key lines::

    PASS  crossings    3 of 3 items passed
    PASS  gatesim      ...
    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n
    FAIL  lvs          0 of 3 items passed
            fail gds/wires: 1348208 wires, vias or pins of the database are missing from the GDS
    FAIL  drc          1 of 3 items passed

Causes and fixes:

- port_buffers: repair after the clock tree had taken out the buffer beside
  ``rst_n``. The port buffers are now marked do-not-touch (commit a523d69).
- lvs and drc: the GDS was older than the database. The make rule streamed
  the GDS from the final DEF, whose own rule has no recipe, so make did not
  look at it again once the final stage had rewritten it. The stream now
  depends on the final database (commit c5acb4e).

Gate-level runs passed from three random starts and from all ones with the
bench fix, and the own checks passed on this layout: scan shift through all
eight chains, the four-state reset run, SLVT 4.8%, port-register skew 20.0 ps
and power ratios of 2.0% at idle and 26.9% at a quarter of the sustained rate.
