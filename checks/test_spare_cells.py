#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from pathlib import Path

CHECK = Path(__file__).with_name("spare_cells.py")


def run_check(def_file, settings, extra=()):
    result = subprocess.run([sys.executable, str(CHECK), "--def", str(def_file), "--settings", str(settings),
                             *extra], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def first_cluster(text):
    return re.search(r"^\s*- (u_spare_\d+_\d+)_inv0 ", text, re.M).group(1)


# NETS
def split_nets(text):
    start = re.search(r"^NETS \d+ ;", text, re.M)
    if not start:
        raise ValueError("the DEF has no NETS section")
    return text[:start.start()], text[start.start():]


def net_with(text, pin):
    """The raw name of the net that holds the pin, given as it stands in the DEF."""
    found = re.search(rf"^\s*- (\S+) [^;]*?\( {re.escape(pin)} \)", split_nets(text)[1], re.M)
    if not found:
        raise ValueError(f"no net holds ( {pin} )")
    return found.group(1)


def move_pin(text, inst, pin, net):
    """The pin taken off its net and, unless net is None, put on net."""
    head, nets = split_nets(text)
    nets, count = re.subn(rf"\( {re.escape(inst)} {pin} \) ?", "", nets, count=1)
    if count != 1:
        raise ValueError(f"{inst}/{pin} is on no net")
    if net is not None:
        nets, count = re.subn(rf"^(\s*- {re.escape(net)} )", lambda m: f"{m[1]}( {inst} {pin} ) ", nets, count=1,
                              flags=re.M)
        if count != 1:
            raise ValueError(f"no net {net}")
    return head + nets


def component_of(text, master_pattern, skip_prefix="u_spare_"):
    for found in re.finditer(rf"^\s*- (\S+) ({master_pattern}) ", text, re.M):
        if not found.group(1).startswith(skip_prefix):
            return found.group(1)
    raise ValueError(f"no cell of {master_pattern} outside the spares")


# BAD INPUTS
def kind_missing(text, settings_text):
    cluster = first_cluster(text)
    return re.sub(rf"^\s*- {cluster}_xor0 .*\n", "", text, count=1, flags=re.M), settings_text


def input_untied(text, settings_text):
    cluster = first_cluster(text)
    return text.replace(f"( {cluster}_nand0 A ) ", "", 1), settings_text


def input_on_functional_net(text, settings_text):
    cluster = first_cluster(text)
    gate = component_of(text, r"ICGx\d+_ASAP7_75t_\w+")
    return move_pin(text, f"{cluster}_nand0", "A", net_with(text, f"{gate} ENA")), settings_text


def clock_on_cluster_tie(text, settings_text):
    cluster = first_cluster(text)
    return move_pin(text, f"{cluster}_flop0", "CLK", f"{cluster}_tie0_low"), settings_text


def clock_on_other_tie(text, settings_text):
    cluster = first_cluster(text)
    tie = component_of(text, r"TIELOx\d+_ASAP7_75t_\w+")
    return move_pin(text, f"{cluster}_flop0", "CLK", net_with(text, f"{tie} L")), settings_text


def clock_gated(text, settings_text):
    cluster = first_cluster(text)
    gate = component_of(text, r"ICGx\d+_ASAP7_75t_\w+")
    return move_pin(text, f"{cluster}_flop0", "CLK", net_with(text, f"{gate} GCLK")), settings_text


def clock_open(text, settings_text):
    cluster = first_cluster(text)
    return move_pin(text, f"{cluster}_flop0", "CLK", None), settings_text


def clock_from_port(text, settings_text):
    """On a layout with its tree, a spare clocked straight from the port; before the tree, the
    same layout judged as if the tree were built."""
    if TREE:
        cluster = first_cluster(text)
        return move_pin(text, f"{cluster}_flop0", "CLK", net_with(text, "PIN clk")), settings_text
    return text, settings_text


def output_used(text, settings_text):
    cluster = first_cluster(text)
    return text.replace(f"( {cluster}_tie0 L )", f"( {cluster}_tie0 L ) ( {cluster}_inv0 Y )", 1), settings_text


def spare_not_fixed(text, settings_text):
    cluster = first_cluster(text)
    return re.sub(rf"^(\s*- {cluster}_buf0 \S+ \+ )FIXED", r"\g<1>PLACED", text, count=1, flags=re.M), settings_text


def spare_in_halo(text, settings_text):
    sram = re.search(r"^\s*- \S+ fakeram7_64x256 \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text, re.M)
    cluster = first_cluster(text)
    return re.sub(rf"^(\s*- {cluster}_inv1 \S+ \+ FIXED \( )-?\d+ -?\d+", rf"\g<1>{sram.group(1)} {sram.group(2)}",
                  text, count=1, flags=re.M), settings_text


def wrong_name(text, settings_text):
    cluster = first_cluster(text)
    return text.replace(f"{cluster}_oa0", f"{cluster}_spareoa", 2), settings_text


def registers_out_of_reach(text, settings_text):
    return text, re.sub(r"^set spare_register_reach \S+", "set spare_register_reach 5.0", settings_text, flags=re.M)


def share_too_small(text, settings_text):
    return text, re.sub(r"^set spare_share_min \S+", "set spare_share_min 1.5", settings_text, flags=re.M)


# A fix's list of pin connections handed to the check with --in-use: the cases give it as a
# third member.
def in_use_but_idle(text, settings_text):
    cluster = first_cluster(text)
    return text, settings_text, f"connect {cluster}_buf0 A some_net\n"


def in_use_unknown(text, settings_text):
    return text, settings_text, "connect u_spare_99_99_buf0 A some_net\n"


def in_use_clock_on_tie(text, settings_text):
    """A spare flip-flop in use is still held to its clock pin."""
    cluster = first_cluster(text)
    bad = move_pin(text, f"{cluster}_flop0", "CLK", f"{cluster}_tie0_low")
    gate = component_of(text, r"ICGx\d+_ASAP7_75t_\w+")
    bad = move_pin(bad, f"{cluster}_flop0", "D", net_with(text, f"{gate} ENA"))
    return bad, settings_text, f"connect {cluster}_flop0 D some_net\n"


def in_use_list_unreadable(text, settings_text):
    cluster = first_cluster(text)
    return text, settings_text, f"join {cluster}_buf0 A some_net\n"


TREE = False

CASES = [
    (kind_missing, "not the set in the settings"),
    (input_untied, "not on a tie of its cluster"),
    (input_on_functional_net, "not on a tie of its cluster"),
    (clock_on_cluster_tie, "is tied by"),
    (clock_on_other_tie, "is tied by"),
    (clock_gated, "behind the clock gate"),
    (clock_open, "is open"),
    (clock_from_port, "straight from the port"),
    (output_used, "drives"),
    (spare_not_fixed, "is not a fixed cell"),
    (spare_in_halo, "lies in the halo of"),
    (wrong_name, "does not follow"),
    (registers_out_of_reach, "from the nearest complete cluster"),
    (share_too_small, "of the standard-cell area, outside"),
    (in_use_but_idle, "is named in use but is idle"),
    (in_use_unknown, "is no spare cell of the layout"),
    (in_use_clock_on_tie, "is tied by"),
    (in_use_list_unreadable, "cannot be read"),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--tree", action="store_true")
    args = parser.parse_args()
    global TREE
    TREE = args.tree
    tree_flag = ["--tree"] if args.tree else []
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    code, output = run_check(args.def_file, args.settings, tree_flag)
    if code != 0:
        print(output)
        print("selftest: FAIL, the check does not pass the layout, so bad inputs prove nothing")
        return 1
    print("selftest: the layout passes")

    text = Path(args.def_file).read_text()
    settings_text = Path(args.settings).read_text()
    failures = 0
    for make_bad, expected in CASES:
        bad = make_bad(text, settings_text)
        bad_def, bad_settings = bad[:2]
        extra = list(tree_flag)
        if len(bad) == 3:
            conn_path = work / f"spares_{make_bad.__name__}.conn"
            conn_path.write_text(bad[2])
            extra += ["--in-use", str(conn_path)]
        elif make_bad is clock_from_port and not args.tree:
            extra = ["--tree"]
        elif (bad_def, bad_settings) == (text, settings_text):
            print(f"selftest: FAIL {make_bad.__name__} changed nothing")
            failures += 1
            continue
        def_path = work / f"spares_{make_bad.__name__}.def"
        settings_path = work / f"spares_{make_bad.__name__}.settings.tcl"
        def_path.write_text(bad_def)
        settings_path.write_text(bad_settings)
        code, output = run_check(def_path, settings_path, extra)
        if code != 0 and expected in output:
            print(f"selftest: {make_bad.__name__} is refused ({expected})")
        else:
            print(output)
            print(f"selftest: FAIL {make_bad.__name__} exit {code}, wanted a fault with '{expected}'")
            failures += 1
        def_path.unlink()
    print(f"selftest: {'FAIL' if failures else 'PASS'} ({len(CASES) - failures} of {len(CASES)} bad inputs refused)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
