#!/usr/bin/env python3
"""Centres of the windows that a sign-off DRC run judged, read from its clipped GDS files.

The sign-off's report names no window. Its clips cut most shapes to the window and a margin
round it, while some long shapes (straps) stay whole, so every shape reaches into the
window. A window's centre is therefore taken midway between the largest left edge and the
smallest right edge of its shapes, and likewise in y. Only the layers from V1 to M7 are
read: the clips keep some shapes of M1 and the layers below it whole where a cell crosses
the window's edge.
Run with $PYTHON_EXE.
"""
import glob
import os
import re
import sys

import klayout.db as db

# V1, M2, V2, M3, V3, M4, V4, M5, V5, M6, V6 and M7 of the kit's GDS layer map
ROUTING_LAYERS = (21, 20, 25, 30, 35, 40, 45, 50, 55, 60, 65, 70)

for seed_dir in sys.argv[1:]:
    centres = []
    paths = sorted(glob.glob(os.path.join(seed_dir, 'drc', 'window*.gds')),
                   key=lambda p: int(re.findall(r'\d+', os.path.basename(p))[0]))
    for path in paths:
        layout = db.Layout(); layout.read(path)
        top = layout.top_cell()
        left = right = bottom = top_edge = None
        for li in layout.layer_indexes():
            info = layout.get_info(li)
            if info.datatype != 0 or info.layer not in ROUTING_LAYERS:
                continue
            shapes = top.begin_shapes_rec(li)
            while not shapes.at_end():
                b = shapes.shape().dbbox().transformed(shapes.dtrans())
                left = b.left if left is None else max(left, b.left)
                right = b.right if right is None else min(right, b.right)
                bottom = b.bottom if bottom is None else max(bottom, b.bottom)
                top_edge = b.top if top_edge is None else min(top_edge, b.top)
                shapes.next()
        if left is None:
            raise SystemExit(f'{path}: no shape')
        if left - right > 12 or bottom - top_edge > 12:
            raise SystemExit(f'{path}: shapes span {left - right:.2f} x {bottom - top_edge:.2f} um, more than a window')
        centres.append((round((left + right) / 2, 1), round((bottom + top_edge) / 2, 1)))
    if not centres:
        raise SystemExit(f'{seed_dir}: no window GDS found')
    print(os.path.basename(seed_dir), len(centres), ' '.join(f'({x},{y})' for x, y in sorted(centres)))
