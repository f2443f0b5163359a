#!/usr/bin/env python3
# ----------------------------------------------------------------
# slvt_share.py
# Share of SLVT standard cells in a netlist
# ----------------------------------------------------------------

import argparse
import re
import sys
import traceback
from collections import Counter

LIMIT_PERCENT = 32.0

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")

# Fillers, taps and decaps carry no logic and are not counted, and
# neither are macros or any other cell outside the standard cells.
PHYSICAL_ONLY = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|TAPCELL_WITH_FILLER|DECAPx\d+b?)_ASAP7_75t_")

VERILOG_INSTANCE = re.compile(
    r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?)\s*\(",
    re.M | re.S)
VERILOG_KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule",
                    "supply0", "supply1", "tri", "function", "task", "always", "initial"}
DEF_COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)", re.M)


def masters_from_verilog(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = len(re.findall(r"^\s*module\b", text, re.M))
    if modules == 0:
        raise ValueError("no module found")
    if modules > 1:
        raise ValueError(f"{modules} modules, and only a flat netlist is counted")
    if len(re.findall(r"\bendmodule\b", text)) != modules:
        raise ValueError("a module has no endmodule, so the file is cut short")
    return [match.group(1) for match in VERILOG_INSTANCE.finditer(text)
            if match.group(1) not in VERILOG_KEYWORDS]


def masters_from_def(text):
    if not re.search(r"^\s*END\s+DESIGN\b", text, re.M):
        raise ValueError("no END DESIGN, so the file is cut short")
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    if not section:
        raise ValueError("no COMPONENTS section")
    masters = [match.group(2) for match in DEF_COMPONENT.finditer(section.group(2))]
    if len(masters) != int(section.group(1)):
        raise ValueError(f"COMPONENTS declares {section.group(1)} and lists {len(masters)}")
    return masters


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells")
    parser.add_argument("netlist", help="Verilog netlist or DEF")
    parser.add_argument("--limit", type=float, default=LIMIT_PERCENT, help="percent of counted cells")
    args = parser.parse_args()

    try:
        with open(args.netlist) as source:
            text = source.read()
        if args.netlist.endswith(".def") or re.match(r"\s*(VERSION|DESIGN)\b", text):
            masters = masters_from_def(text)
        else:
            masters = masters_from_verilog(text)
    except (OSError, UnicodeDecodeError, ValueError) as error:
        print(f"SLVT-SHARE FAIL: cannot read {args.netlist}: {error}")
        return 1

    counted = Counter()
    physical = 0
    others = Counter()
    for master in masters:
        flavour = STANDARD_CELL.search(master)
        if not flavour:
            others[master] += 1
        elif PHYSICAL_ONLY.match(master):
            physical += 1
        else:
            counted[FLAVOURS[flavour.group(1)]] += 1

    total = sum(counted.values())
    print(f"slvt-share {args.netlist}")
    print(f"slvt-share left out: {physical} fillers, taps and decaps, "
          f"{sum(others.values())} macros and other cells"
          + (f" ({', '.join(f'{n} {m}' for m, n in others.most_common(3))})" if others else ""))
    if total == 0:
        print("SLVT-SHARE FAIL: no standard cell found")
        return 1

    print(f"{'flavour':<8}{'cells':>9}{'share':>9}")
    for flavour in ("RVT", "LVT", "SLVT"):
        print(f"{flavour:<8}{counted[flavour]:>9}{100.0 * counted[flavour] / total:>8.1f}%")
    print(f"{'total':<8}{total:>9}")

    share = 100.0 * counted["SLVT"] / total
    if share > args.limit:
        print(f"SLVT-SHARE FAIL: {share:.1f}% of {total} cells are SLVT, over the {args.limit:g}% limit")
        return 1
    print(f"SLVT-SHARE PASS: {share:.1f}% of {total} cells are SLVT, within the {args.limit:g}% limit")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        traceback.print_exc()
        print(f"SLVT-SHARE FAIL: the check stopped ({type(error).__name__}: {error})")
        sys.exit(1)
