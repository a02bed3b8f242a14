#!/usr/bin/env python3
"""Own check: the patched layout's netlist against the synthesis of the patched RTL"""

import argparse
import glob
import os
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import netlist as nl  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="netlist written from the patched database")
    parser.add_argument("synthesis", help="synthesis of the patched RTL")
    parser.add_argument("--libs", required=True, help="folder of the Liberty views")
    parser.add_argument("--bits", type=int, default=1 << 18)
    parser.add_argument("--report")
    args = parser.parse_args()

    # Read both netlists
    start = time.time()
    for path in (args.layout, args.synthesis):
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            print("FAIL check_patch: missing or empty netlist %s" % path)
            return 1
    libraries = [path for path in glob.glob(os.path.join(args.libs, "asap7sc7p5t_*_SS_nldm_*"))
                 if "SRAM" not in path and "FAKE" not in path]
    libraries += [os.path.join(args.libs, name + ".lib") for name in ("fakeram_256x128", "fakeram7_64x256", "fakeram7_128x64")]
    library = nl.Library(sorted(libraries))
    layout = nl.Netlist(args.layout, library)
    synthesis = nl.Netlist(args.synthesis, library)
    print("check_patch: read %d and %d instances (%.0f s)" % (len(layout.instances), len(synthesis.instances),
                                                              time.time() - start), flush=True)

    # Compare every register's next state and every output
    synthesis_sim, layout_sim, _, _, changed, added, missing, shown = nl.compare(synthesis, layout, args.bits)
    outputs = [port for port in synthesis.outputs if not port.startswith("scan_out")
               and synthesis_sim.value(port) != layout_sim.value(port)]
    lines = ["registers compared %d" % (len(synthesis.instances) and len([1 for n in synthesis.instances if synthesis.is_register(n)])),
             "registers differing %d" % len(changed),
             "registers only in the synthesis %d" % len(added),
             "registers only in the layout %d" % len(missing),
             "outputs differing %d" % len(outputs),
             "patterns that showed a difference %d of %d" % (shown, args.bits)]
    for key in changed[:20]:
        lines.append("  differs: " + key)
    for key in added[:20]:
        lines.append("  missing from the layout: " + key)
    for key in missing[:20]:
        lines.append("  not in the synthesis: " + key)
    for port in outputs[:20]:
        lines.append("  output differs: " + port)
    failed = changed or added or missing or outputs
    verdict = ("FAIL check_patch: %d registers and %d outputs differ, %d registers unmatched"
               % (len(changed), len(outputs), len(added) + len(missing)) if failed else
               "PASS check_patch: every register's next state and every output equal the synthesis on %d patterns"
               % layout_sim.bits)
    lines.append(verdict)
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.report:
        os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
        open(args.report, "w").write(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
