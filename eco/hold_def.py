#!/usr/bin/env python3
"""Write a copy of a layout with the wiring of every regular net marked FIXED, or back to ROUTED.

A route round of the CONTROL register ECO reads its layout from DEF. The detailed router never
rips up a regular net whose wiring is FIXED, and it checks its new wires against such a net's
wires by the same rules as between any two regular nets; release 1.0's wiring is all ROUTED, so
the round's input is this copy with FIXED in its place, and the spliced layout gets ROUTED back.
Only the status word at the head of each regular net's wiring (a line of the NETS section that
starts with '+ ROUTED' or '+ FIXED') changes; a line of that section that starts with another
wiring status stops the script, as does a layout with no NETS section.
"""

import argparse
import re
import sys

STATUS = re.compile(r"^(\s*)\+ (ROUTED|FIXED|COVER|NOSHIELD) ")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="DEF to read")
    parser.add_argument("out", help="DEF to write")
    parser.add_argument("--status", choices=("FIXED", "ROUTED"), required=True,
                        help="wiring status that every regular net gets")
    args = parser.parse_args()

    inside = False
    seen = False
    changed = 0
    kept = 0
    with open(args.layout) as source, open(args.out, "w") as sink:
        for line in source:
            if re.match(r"^NETS\s+\d+\s*;", line):
                inside = True
                seen = True
            elif re.match(r"^END NETS\s*$", line):
                inside = False
            elif inside:
                match = STATUS.match(line)
                if match:
                    if match.group(2) not in ("ROUTED", "FIXED"):
                        raise SystemExit("hold_def: wiring status %s is not handled: %s"
                                         % (match.group(2), line.strip()[:100]))
                    if match.group(2) == args.status:
                        kept += 1
                    else:
                        line = "%s+ %s %s" % (match.group(1), args.status, line[match.end():])
                        changed += 1
            sink.write(line)
    if not seen:
        raise SystemExit("hold_def: no NETS section in " + args.layout)
    if inside:
        raise SystemExit("hold_def: the NETS section of %s does not end" % args.layout)
    print("hold_def: %d nets' wiring set to %s, %d were already, wrote %s"
          % (changed, args.status, kept, args.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
