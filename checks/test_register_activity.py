#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).with_name("register_activity.py")
PERIOD = 1000  # ps
CYCLES = 10

NETLIST = """module xsa (clk, enable);
 input clk;
 input enable;
 wire gclk;
 ICGx2_ASAP7_75t_L \\u_unit.clockgate$_1  (.ENA(enable),
    .GCLK(gclk),
    .SE(scan_en),
    .CLK(clk));
 SDFHx1_ASAP7_75t_L \\u_unit.data_q[0]$_DFFE_PP_  (.CLK(gclk),
    .D(d0),
    .QN(q0),
    .SE(scan_en),
    .SI(scan_in));
 SDFHx1_ASAP7_75t_L \\u_unit.data_q[1]$_DFFE_PP_  (.CLK(gclk),
    .D(d1),
    .QN(\\u_unit.q1 ),
    .SE(scan_en),
    .SI(q0));
 SDFHx1_ASAP7_75t_L \\u_unit.flag_q$_DFF_P_  (.CLK(clk),
    .D(d2),
    .QN(flag),
    .SE(scan_en),
    .SI(\\u_unit.q1 ));
 SDFHx1_ASAP7_75t_L u_spare_0_0_flop0 (.CLK(tie_low),
    .D(tie_low),
    .SE(tie_low),
    .SI(tie_low));
endmodule
"""

# The gated clock runs on even cycles. data_q changes at its edges of cycles
# 2 and 6, flag_q at every edge but those of cycles 3, 4 and 8.
DATA_CHANGES = {2, 6}
FLAG_HELD = {3, 4, 8}
EXPECTED = {"u_unit.data_q[*]": (2, 5, 3), "u_unit.flag_q": (1, 10, 3)}


def good_dump():
    lines = ["$timescale 1 ps $end",
             "$scope module xsa_power_tb $end", "$scope module bench $end", "$scope module dut $end",
             "$var wire 1 ! clk $end", "$var wire 1 \" gclk $end", "$var wire 1 # q0 $end",
             "$var wire 1 $ \\u_unit.q1 $end", "$var wire 1 % flag $end",
             "$var wire 8 & bus [7:0] $end",
             "$scope module u_unit.flag_q$_DFF_P_ $end", "$var wire 1 % QN $end", "$var wire 1 ! CLK $end",
             "$upscope $end",
             "$upscope $end", "$upscope $end", "$upscope $end", "$enddefinitions $end",
             "#0", "$dumpvars", "0!", "0\"", "0#", "0$", "0%", "b0 &", "$end"]
    data = [0, 0]
    flag = 0
    for cycle in range(1, CYCLES + 1):
        lines.append(f"#{cycle * PERIOD}")
        lines.append("1!")
        if cycle % 2 == 0:
            lines.append("1\"")
            if cycle in DATA_CHANGES:
                data[cycle % 4 // 2] ^= 1
                lines.append(f"{data[0]}#" if cycle % 4 == 0 else f"{data[1]}$")
        if cycle not in FLAG_HELD:
            flag ^= 1
            lines.append(f"{flag}%")
        lines.append(f"b{cycle:b} &")
        lines.append(f"#{cycle * PERIOD + PERIOD // 2}")
        lines.append("0!")
        lines.append("0\"")
    return "\n".join(lines) + "\n"


def run(netlist, vcd):
    result = subprocess.run([sys.executable, str(SCRIPT), "--netlist", str(netlist), "--vcd", str(vcd)],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def figures(output):
    rows = {}
    for line in output.splitlines():
        match = re.match(r"^(\S+)\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)\s+[\d.]+%", line)
        if match:
            rows[match.group(1)] = tuple(int(match.group(index)) for index in (2, 3, 4))
    cycles = re.search(r"^clk cycles in the window: (\d+)$", output, re.M)
    return rows, int(cycles.group(1)) if cycles else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--netlist", type=Path, help="a real netlist, run with --vcd as a further good case")
    parser.add_argument("--vcd", type=Path)
    args = parser.parse_args()
    args.work.mkdir(parents=True, exist_ok=True)

    netlist = args.work / "netlist.v"
    netlist.write_text(NETLIST)
    dump = good_dump()
    good = args.work / "good.vcd"
    good.write_text(dump)

    # BAD INPUTS
    held = args.work / "flag_held.vcd"
    start = dump.index(f"\n#{PERIOD}\n")
    held.write_text(dump[:start] + re.sub(r"^[01]%\n", "", dump[start:], flags=re.M))
    cut_header = args.work / "cut_header.vcd"
    cut_header.write_text(dump[:dump.index("$enddefinitions")])
    cut_line = args.work / "cut_line.vcd"
    cut_line.write_text(dump[:dump.rindex("b1010 &") + 3])
    no_clock = args.work / "no_clock.v"
    no_clock.write_text(NETLIST.replace(".CLK(gclk),\n    .D(d1)", ".CLK(lost_clock),\n    .D(d1)"))
    no_flops = args.work / "no_flops.v"
    no_flops.write_text(re.sub(r" SDFHx1.*?;\n", "", NETLIST, flags=re.S))

    failed = 0
    code, output = run(netlist, good)
    rows, cycles = figures(output)
    expected = {name: rows.get(name) for name in EXPECTED}
    if code == 0 and expected == EXPECTED and cycles == CYCLES:
        print(f"good dump: counted as expected {EXPECTED}, {cycles} cycles")
    else:
        failed += 1
        print(f"good dump: exit {code}, counted {expected} in {cycles} cycles, expected {EXPECTED}")

    code, output = run(netlist, held)
    rows, _ = figures(output)
    if code == 0 and rows.get("u_unit.flag_q") == (1, 10, 10):
        print("flop held in the dump: flag_q held at all of its 10 edges")
    else:
        failed += 1
        print(f"flop held in the dump: exit {code}, flag_q counted {rows.get('u_unit.flag_q')}, expected (1, 10, 10)")

    cases = [
        ("dump cut in its header", netlist, cut_header, "no $enddefinitions"),
        ("dump cut inside a line", netlist, cut_line, "unparsable vector change"),
        ("clock net not in the dump", no_clock, good, "clock net 'lost_clock' is not in the dump"),
        ("netlist without flops", no_flops, good, "no flops found"),
        ("missing dump", netlist, args.work / "missing.vcd", "No such file"),
    ]
    for name, case_netlist, vcd, expected_text in cases:
        code, output = run(case_netlist, vcd)
        if code != 0 and expected_text in output:
            print(f"refused {name}: {output.strip().splitlines()[-1]}")
        else:
            failed += 1
            print(f"NOT refused {name}: exit {code}, expected '{expected_text}'")

    if args.netlist and args.vcd:
        code, output = run(args.netlist, args.vcd)
        lines = output.strip().splitlines()
        if code == 0:
            print(f"real dump {args.vcd.name}: {lines[-2]}")
        else:
            failed += 1
            print(f"real dump {args.vcd.name}: exit {code}, {lines[-1] if lines else ''}")

    for path in (netlist, good, held, cut_header, cut_line, no_clock, no_flops):
        path.unlink()
    print("test_register_activity: " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
