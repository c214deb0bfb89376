#!/usr/bin/env python3
"""Draw the placed cells of a DEF coloured by unit, as SVG."""
import argparse
import re
import sys
from pathlib import Path

UNITS = [
    ("ingress", r"u_ingress\.", "#1f77b4"),
    ("sequencer", r"u_sequencer\.", "#17becf"),
    ("key-value broadcast", r"u_kv_bcast\.", "#9467bd"),
    ("lane 0 score", r"gen_lane\[0\]\.u_lane\.u_score\.", "#d62728"),
    ("lane 0 softmax", r"gen_lane\[0\]\.u_lane\.u_softmax\.", "#ff7f0e"),
    ("lane 0 accumulators", r"gen_lane\[0\]\.u_lane\.", "#e7ba52"),
    ("lane 1 score", r"gen_lane\[1\]\.u_lane\.u_score\.", "#2ca02c"),
    ("lane 1 softmax", r"gen_lane\[1\]\.u_lane\.u_softmax\.", "#000080"),
    ("lane 1 accumulators", r"gen_lane\[1\]\.u_lane\.", "#98df8a"),
    ("lane 2 score", r"gen_lane\[2\]\.u_lane\.u_score\.", "#8c8c00"),
    ("lane 2 softmax", r"gen_lane\[2\]\.u_lane\.u_softmax\.", "#006d6d"),
    ("lane 2 accumulators", r"gen_lane\[2\]\.u_lane\.", "#aec7e8"),
    ("normalizer", r"u_normalizer\.", "#e377c2"),
    ("egress", r"u_egress\.", "#8c564b"),
]
OTHER = ("buffers and top level", "#b0b0b0")
TAP = re.compile(r"^(TAP_|PHY_EDGE_)")
SCALE = 4.0  # pixels per um


def read_sizes(lefs):
    sizes = {}
    for lef in lefs:
        macro = None
        for line in Path(lef).read_text().splitlines():
            fields = line.split()
            if len(fields) >= 2 and fields[0] == "MACRO":
                macro = fields[1]
            elif macro and len(fields) >= 4 and fields[0] == "SIZE":
                sizes[macro] = (float(fields[1]), float(fields[3]))
    return sizes


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [float(v) / units for v in re.search(r"^DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text, re.M).groups()]
    section = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
    cells = []
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section, re.M | re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \) (\S+)", rest)
        if not place:
            raise ValueError(f"{name} is not placed")
        x, y = float(place.group(1)) / units, float(place.group(2)) / units
        cells.append((name.replace("\\", ""), master, x, y, place.group(3)))
    blockages = []
    start = text.find("\nBLOCKAGES ")
    if start >= 0:
        block = text[start:text.index("\nEND BLOCKAGES")]
        for match in re.finditer(r"- PLACEMENT( \+ SOFT)? RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", block):
            soft = bool(match.group(1))
            box = [float(v) / units for v in match.groups()[1:]]
            blockages.append((soft, box))
    return die, cells, blockages


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--macro", required=True, help="SRAM master")
    parser.add_argument("--out", required=True)
    parser.add_argument("--lanes", type=int, default=2)
    parser.add_argument("--wrapper", default="", help="instance of the base inside a wrapping top")
    args = parser.parse_args()
    units = [unit for unit in UNITS
             if not unit[0].startswith("lane ") or int(unit[0].split()[1]) < args.lanes]
    prefix = args.wrapper + "." if args.wrapper else ""

    sizes = read_sizes(args.lef)
    die, cells, blockages = read_def(args.def_file)
    patterns = [(label, re.compile(re.escape(prefix) + pattern), colour) for label, pattern, colour in units]
    width, height = die[2] * SCALE, die[3] * SCALE
    legend = 330
    counts = {label: 0 for label, _, _ in units}
    counts[OTHER[0]] = 0

    def y_of(value):
        return height - value * SCALE

    shapes = []
    macros = []
    for name, master, x, y, orient in cells:
        if master not in sizes:
            raise ValueError(f"no LEF size for {master}")
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        if master == args.macro:
            macros.append((name, x, y, w, h))
            continue
        if TAP.match(name):
            continue
        label, colour = OTHER
        for unit, pattern, unit_colour in patterns:
            if pattern.match(name):
                label, colour = unit, unit_colour
                break
        counts[label] += 1
        shapes.append(f'<rect x="{x * SCALE:.1f}" y="{y_of(y + h):.1f}" width="{w * SCALE:.1f}" '
                      f'height="{h * SCALE:.1f}" fill="{colour}"/>')
    if len(macros) != 7:
        raise ValueError(f"{len(macros)} SRAMs found, not 7")

    # The legend may run below a low die.
    canvas = max(height, 30 + (len(units) + 2) * 40 + 10)
    out = [f'<svg xmlns="http://www.w3.org/2000/svg" width="{width + legend:.0f}" height="{canvas:.0f}">',
           f'<rect x="0" y="0" width="{width + legend:.0f}" height="{canvas:.0f}" fill="white"/>',
           f'<rect x="0" y="0" width="{width:.1f}" height="{height:.1f}" fill="#f4f4f4" stroke="black"/>']
    out += shapes

    # SRAMS
    for name, x, y, w, h in macros:
        short = name.split(".")[-2].replace("u_sram_", "")
        out.append(f'<rect x="{x * SCALE:.1f}" y="{y_of(y + h):.1f}" width="{w * SCALE:.1f}" '
                   f'height="{h * SCALE:.1f}" fill="#505050" stroke="black"/>')
        out.append(f'<text x="{(x + w / 2) * SCALE:.1f}" y="{y_of(y + h / 2):.1f}" font-size="20" '
                   f'fill="white" text-anchor="middle" font-family="DejaVu Sans">SRAM {short}</text>')

    # KEEP-OUT AND CHANNELS
    # Outlines are drawn as thin filled bars, since the converter ignores unfilled strokes.
    def outline(x0, y0, x1, y1, colour, line):
        left, top, right, bottom = x0 * SCALE, y_of(y1), x1 * SCALE, y_of(y0)
        bars = [(left, top, right - left, line), (left, bottom - line, right - left, line),
                (left, top, line, bottom - top), (right - line, top, line, bottom - top)]
        return [f'<rect x="{bx:.1f}" y="{by:.1f}" width="{bw:.1f}" height="{bh:.1f}" fill="{colour}"/>'
                for bx, by, bw, bh in bars]

    for soft, (x0, y0, x1, y1) in blockages:
        if soft:
            out += outline(x0, y0, x1, y1, "#000000", 4)
        else:
            out += outline(x0, y0, x1, y1, "#ff0000", 6)
            out.append(f'<text x="{(x0 + x1) / 2 * SCALE:.1f}" y="{y_of(y1) - 8:.1f}" font-size="24" '
                       f'fill="#ff0000" text-anchor="middle" font-family="DejaVu Sans">keep-out</text>')

    # LEGEND
    for row, (label, colour) in enumerate([(u, c) for u, _, c in units] + [OTHER]):
        top = 30 + row * 40
        out.append(f'<rect x="{width + 20:.0f}" y="{top}" width="28" height="28" fill="{colour}"/>')
        out.append(f'<text x="{width + 56:.0f}" y="{top + 22}" font-size="22" '
                   f'font-family="DejaVu Sans">{label}</text>')
    top = 30 + (len(units) + 1) * 40 + 10
    out += outline((width + 20) / SCALE, (height - top - 28) / SCALE, (width + 48) / SCALE,
                   (height - top) / SCALE, "#000000", 4)
    out.append(f'<text x="{width + 56:.0f}" y="{top + 22}" font-size="22" font-family="DejaVu Sans">channel (soft blockage)</text>')
    out.append("</svg>")
    Path(args.out).write_text("\n".join(out) + "\n")
    for label, count in counts.items():
        print(f"{label:24s} {count:6d} cells")
    if not all(counts[label] for label, _, _ in units):
        sys.exit("a unit has no placed cell")


if __name__ == "__main__":
    main()
