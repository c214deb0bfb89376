#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from pathlib import Path

import klayout.db as db

CHECK = Path(__file__).with_name("mask_compare.py")
SITE_UM = 0.054
INVERTER = "INVx1_ASAP7_75t_L"
LARGER_INVERTER = "INVx2_ASAP7_75t_L"
FILL = "FILLER_ASAP7_75t_L"
NOT_LOGIC = re.compile(r"^(FILLER|TAPCELL|DECAP|VIA_|fakeram)")


def run_check(base, fixed, platform):
    command = [sys.executable, str(CHECK), "--base", str(base), "--fixed", str(fixed), "--platform", str(platform)]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


# TARGETS
def lowest_instances(layout):
    """The lowest, then leftmost, instance of a logic cell, of the inverter and of the fill cell."""
    top = layout.top_cell()
    names = {cell.cell_index(): cell.name for cell in layout.each_cell()}
    found = {}
    for instance in top.each_inst():
        name = names[instance.cell_index]
        kind = name if name in (INVERTER, FILL) else None if NOT_LOGIC.match(name) else "logic"
        if kind is None:
            continue
        place = (instance.trans.disp.y, instance.trans.disp.x)
        if kind not in found or place < found[kind][0]:
            found[kind] = (place, instance.cell_index, instance.trans)
    missing = {"logic", INVERTER, FILL} - set(found)
    if missing:
        raise SystemExit(f"test_mask_compare: the layout has no {' '.join(sorted(missing))} to edit")
    return {kind: (cell_index, trans) for kind, (_, cell_index, trans) in found.items()}


def find_instance(top, cell_index, trans):
    for instance in top.each_touching_inst(db.Box(trans.disp, trans.disp)):
        if instance.cell_index == cell_index and instance.trans == trans:
            return instance
    raise SystemExit(f"test_mask_compare: no instance at {trans}")


# BAD INPUTS
def move_one_site(layout, targets):
    cell_index, trans = targets["logic"]
    instance = find_instance(layout.top_cell(), cell_index, trans)
    instance.transform(db.Trans(round(SITE_UM / layout.dbu), 0))


def swap_size(layout, targets):
    cell_index, trans = targets[INVERTER]
    instance = find_instance(layout.top_cell(), cell_index, trans)
    instance.cell_index = layout.cell(LARGER_INVERTER).cell_index()


def remove_fill(layout, targets):
    cell_index, trans = targets[FILL]
    find_instance(layout.top_cell(), cell_index, trans).delete()


def box_on(layer, datatype):
    def edit(layout, targets):
        index = layout.layer(layer, datatype)
        layout.top_cell().shapes(index).insert(db.DBox(1.0, 1.0, 1.5, 1.5))
    return edit


def rename_top(layout, targets):
    layout.top_cell().name = "xsa_renamed"


def new_cell(layout, targets):
    top = layout.top_cell()
    cell = layout.create_cell("xsa_probe_cell")
    top.insert(db.CellInstArray(cell.cell_index(), db.Trans()))


def other_unit(layout, targets):
    layout.dbu = 2 * layout.dbu


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, type=Path)
    parser.add_argument("--fixed", required=True, type=Path)
    parser.add_argument("--platform", required=True, type=Path)
    parser.add_argument("--work", required=True, type=Path)
    args = parser.parse_args()

    # REAL PAIR
    code, output = run_check(args.base, args.fixed, args.platform)
    lines = output.splitlines()
    differing = next((line for line in lines if line.startswith("differing layers: ")), "")
    levels = re.findall(r"\d+/\d+ (\w+)", differing)
    if code != 0 or not levels or any(not re.fullmatch(r"[MV]\d", level) for level in levels):
        print(f"the real pair is refused, or it changes no metal or via layer:\n{output}")
        return 1
    merged = next((line for line in lines if line.startswith("merged geometry differs: ")), "")
    print(f"accepted the real pair: {lines[-1]}")
    print(differing)
    if merged:
        print(merged)

    # BAD PAIRS
    args.work.mkdir(parents=True, exist_ok=True)
    fixed = db.Layout()
    fixed.read(str(args.fixed))
    targets = lowest_instances(fixed)
    logic_name = fixed.cell(targets["logic"][0]).name
    cases = [
        ("moved_one_site", move_one_site, f"removed {logic_name} at"),
        ("swapped_size", swap_size, f"instances of {LARGER_INVERTER}: 0 removed, 1 added"),
        ("fill_removed", remove_fill, f"instances of {FILL}: 1 removed, 0 added"),
        ("slvt_shape", box_on(97, 0), "layers below M1 differ: 97/0 SLVT drawing"),
        ("unknown_layer", box_on(140, 0), "cannot place 140/0"),
        ("renamed_top", rename_top, "the top cell differs"),
        ("new_cell", new_cell, "the cell set differs"),
        ("other_unit", other_unit, "the database unit differs"),
        ("missing_gds", "missing", "cannot run: cannot read"),
        ("truncated_gds", "truncated", "cannot run: cannot read"),
    ]
    front_end_cases = ("moved_one_site", "swapped_size", "fill_removed")

    passed = failed = 0
    for name, edit, expected in cases:
        gds = args.work / f"{name}.gds"
        gds.unlink(missing_ok=True)
        if edit == "truncated":
            with open(args.fixed, "rb") as source:
                gds.write_bytes(source.read(1 << 20))
        elif edit != "missing":
            layout = fixed.dup()
            edit(layout, targets)
            layout.write(str(gds))
        code, output = run_check(args.base, gds, args.platform)
        verdict = output.strip().splitlines()[-1] if output.strip() else ""
        refused = code != 0 and "FAIL" in verdict and expected in output
        if name in front_end_cases:
            refused = refused and "reason: layers below M1 differ" in output
        if refused:
            passed += 1
            reasons = [line for line in output.splitlines() if line.startswith("reason: ")]
            print(f"refused {name}: {'; '.join(reasons) or verdict}")
            gds.unlink(missing_ok=True)
        else:
            failed += 1
            print(f"NOT refused {name}: exit {code}, expected '{expected}'\n{output}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
