#!/usr/bin/env python3
import re
import sys

LIMIT = 25.0
CELL = re.compile(r"^\w+_ASAP7_75t_(L|SL|R|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAPx\d+)_ASAP7")


def masters_in_def(text):
    body = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not body:
        sys.exit("vt_share: no COMPONENTS section")
    return re.findall(r"^\s*-\s+\S+\s+(\S+)", body.group(1), re.M)


def masters_in_verilog(text):
    return [m.group(1) for m in re.finditer(r"^\s*(\w+)\s+\S+\s*\(", text, re.M)]


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: vt_share.py NETLIST.v|LAYOUT.def")
    path = sys.argv[1]
    with open(path) as stream:
        text = stream.read()
    masters = masters_in_def(text) if path.endswith(".def") else masters_in_verilog(text)
    cells = [m for m in masters if CELL.match(m) and not PHYSICAL.match(m)]
    if not cells:
        sys.exit(f"vt_share: no standard cells found in {path}")
    slvt = sum(1 for m in cells if m.endswith("_SL"))
    share = 100.0 * slvt / len(cells)
    print(f"SLVT {slvt} of {len(cells)} cells: {share:.1f}% (limit {LIMIT:.0f}%)")
    if share > LIMIT:
        sys.exit(f"vt_share: SLVT share {share:.1f}% is over {LIMIT:.0f}%")


if __name__ == "__main__":
    main()
