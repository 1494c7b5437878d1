"""Excerpt of a sign-off run for its run record.

Prints the verdict, the worst three setup paths at the slow corner and the worst three hold paths
at the fast corner in each mode, each with what it is, then power, IR drop of each rail and cells.
Usage: signoff_excerpt.py SIGNOFF_DIR
"""

import json
import pathlib
import re
import sys


def kind(start, end):
    if start.startswith(("u_acs.", "u_bmu.")) and end.startswith(("u_acs.", "u_bmu.")):
        return "trellis loop"
    if "u_macro" in start and "u_macro" not in end:
        return "SRAM read"
    if "u_macro" in end:
        return "SRAM input"
    if "(input port" in start or "(output port" in end or "/" not in end and "." not in end:
        return "port"
    return "register to register"


def paths(report):
    text = report.read_text()
    found = []
    for block in re.split(r"\n(?=Startpoint: )", text):
        start = re.search(r"^Startpoint: (.*)$", block, re.M)
        end = re.search(r"^Endpoint: (.*)$", block, re.M)
        slack = re.search(r"^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if start and end and slack:
            found.append((float(slack.group(1)), start.group(1).strip(), end.group(1).strip()))
    if not found:
        sys.exit(f"signoff_excerpt: no path in {report}")
    return sorted(found)[:3]


def main():
    folder = pathlib.Path(sys.argv[1])
    report = json.loads((folder / "report.json").read_text())
    print(f"verdict: {report['verdict']}")
    figures = report["figures"]
    cases = [("setup", "func", "slow_1p08V_125C"), ("setup", "shift", "slow_1p08V_125C"),
             ("hold", "func", "fast_1p32V_m40C"), ("hold", "shift", "fast_1p32V_m40C")]
    for side, mode, corner in cases:
        print(f"worst {side}, {mode}, {corner}:")
        for slack, start, end in paths(folder / "timing" / mode / corner / f"{side}.rpt"):
            print(f"  {slack:+.3f} ns  {start.split(' (')[0]} -> {end.split(' (')[0]}  ({kind(start, end)})")
    for item in report["checks"]["ir"]["items"]:
        print(f"IR {item['name']}: {item['text']}")
    for name in ("power_mw", "clock_power_mw", "macro_power_mw", "leakage_power_mw", "synth_cells", "placed_cells",
                 "setup_slack_ns", "hold_slack_ns", "die_area_um2"):
        if name not in figures:
            sys.exit(f"signoff_excerpt: no figure {name}")
        print(f"{name}: {figures[name]:.6g}")


main()
