#!/usr/bin/env python3
"""Writes the partition's wire patch (eco_wires.def, read by flow/common/eco_wires.tcl) from a routed DEF.

Sign-off's routing check of bg-14 found one M3 corner spacing between net7061 and _034168_ at (75.951, 202.977) um:
net7061 rose on M3 at x = 75.933 um to a via at y = 202.959 um and turned left there on M2 to x = 75.285 um, so its
M3 end came 18 nm beside and 8 nm below the M3 start of _034168_ at x = 75.969 um. The patch makes net7061 turn left
on M2 at y = 202.545 um, where its M2 already runs, and rise on M3 at x = 75.285 um from there: the M3 piece at
x = 75.933 um and its two vias go. Usage: eco_wires.py ROUTED_DEF > eco_wires.def
"""
import sys

NET = "net7061"
DROP = {
    "NEW M3 ( 75933 202545 ) ( * 202959 )",
    "NEW M2 ( 75933 202545 ) VIA23",
    "NEW M2 ( 75933 202959 ) VIA23",
}
REPLACE = {
    "NEW M2 ( 75285 202959 ) ( 75933 * )": "NEW M2 ( 75285 202545 ) ( 75933 * )",
    "NEW M3 ( 75285 202959 ) ( * 203535 )": "NEW M3 ( 75285 202545 ) ( * 203535 )",
    "NEW M2 ( 75285 202959 ) VIA23": "NEW M2 ( 75285 202545 ) VIA23",
}


def main():
    lines = open(sys.argv[1]).read().split("\n")
    start = lines.index(next(line for line in lines if line.startswith(f"    - {NET} ")))
    end = start + 1
    while not lines[end].startswith("    - ") and not lines[end].startswith("END NETS"):
        end += 1
    section = lines[start:end]
    found = set()
    out = []
    for line in section:
        text = line.strip()
        if text in DROP:
            found.add(text)
            continue
        if text in REPLACE:
            found.add(text)
            line = line.replace(text, REPLACE[text])
        out.append(line)
    missing = (DROP | set(REPLACE)) - found
    if missing:
        sys.exit(f"eco_wires.py: not in {NET}'s routing: {sorted(missing)}")
    print(f"# Written by flow/beamlet_group/eco_wires.py from {sys.argv[1].split('/')[-1]} of bg-14; do not edit.")
    print('VERSION 5.8 ;\nDIVIDERCHAR "/" ;\nBUSBITCHARS "[]" ;\nDESIGN beamlet_group ;\nUNITS DISTANCE MICRONS 1000 ;')
    print("NETS 1 ;")
    print("\n".join(out).rstrip("\n"))
    print("END NETS\nEND DESIGN")


if __name__ == "__main__":
    main()
