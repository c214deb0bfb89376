#!/usr/bin/env python3
"""Centres of the windows that a sign-off DRC run judged, read from its clipped GDS files.

The sign-off's report names no window, so each window's centre is taken as the median
centre of the layers that the clip cut to a window's size. Run with $PYTHON_EXE.
"""
import glob
import os
import re
import statistics
import sys

import klayout.db as db

for seed_dir in sys.argv[1:]:
    centres = []
    paths = sorted(glob.glob(os.path.join(seed_dir, 'drc', 'window*.gds')),
                   key=lambda p: int(re.findall(r'\d+', os.path.basename(p))[0]))
    for path in paths:
        layout = db.Layout(); layout.read(path)
        top = layout.top_cell()
        xs, ys = [], []
        for li in layout.layer_indexes():
            b = top.dbbox_per_layer(li)
            if b.empty() or b.width() > 20 or b.height() > 20:
                continue
            xs.append(b.center().x); ys.append(b.center().y)
        if not xs:
            raise SystemExit(f'{path}: no clipped layer')
        centres.append((round(statistics.median(xs)), round(statistics.median(ys))))
    if not centres:
        raise SystemExit(f'{seed_dir}: no window GDS found')
    print(os.path.basename(seed_dir), len(centres), ' '.join(f'({x},{y})' for x, y in sorted(centres)))
