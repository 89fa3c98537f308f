#!/usr/bin/env python3
# Threshold-voltage share of the placed cells

import argparse
import re
import sys

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP|FILLERxp)")
FLAVOURS = {"_SL": "SLVT", "_L": "LVT", "_R": "RVT", "_SRAM": "SRAM"}


def read_components(path):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not match:
        raise SystemExit("vt_share: no COMPONENTS section in %s" % path)
    expected = int(match.group(1))
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", match.group(2), re.M)
    if len(masters) != expected:
        raise SystemExit("vt_share: %s lists %d components, read %d" % (path, expected, len(masters)))
    return masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--slvt-limit", type=float, default=32.0,
                        help="largest SLVT share of the standard cells, in percent")
    arguments = parser.parse_args()

    # Count the standard cells by flavour
    counts = {name: 0 for name in FLAVOURS.values()}
    macros = 0
    physical = 0
    for master in read_components(arguments.def_file):
        if PHYSICAL.match(master):
            physical += 1
            continue
        suffix = re.search(r"_ASAP7_75t(_SL|_L|_R|_SRAM)$", master)
        if not suffix:
            if master.startswith("fake"):
                macros += 1
                continue
            raise SystemExit("vt_share: cannot tell the flavour of %s" % master)
        counts[FLAVOURS[suffix.group(1)]] += 1

    # Report and judge the share
    cells = sum(counts.values())
    if cells == 0:
        raise SystemExit("vt_share: no standard cells in %s" % arguments.def_file)
    print("vt_share: %d standard cells, %d macros, %d tap, fill and decap cells" % (cells, macros, physical))
    for name, count in counts.items():
        print("vt_share: %-5s %7d  %5.1f%%" % (name, count, 100.0 * count / cells))
    share = 100.0 * counts["SLVT"] / cells
    if share > arguments.slvt_limit:
        print("vt_share: FAIL, SLVT %.1f%% is above %.1f%%" % (share, arguments.slvt_limit))
        sys.exit(1)
    print("vt_share: PASS, SLVT %.1f%% of %.1f%% allowed" % (share, arguments.slvt_limit))


if __name__ == "__main__":
    main()
