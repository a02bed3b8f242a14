#!/bin/bash
# Patched copy of the design for the CONTROL register ECO
set -euo pipefail

out=${1:-build/eco1/src}
patches=(eco/control_rtl.patch eco/control_bench.patch eco/control_model.patch)

# Copy the frozen sources
rm -rf "$out"
mkdir -p "$out"
cp -a rtl tb model tests design.json "$out"/

# Apply each patch that exists
for patch in "${patches[@]}"; do
  if [[ -f $patch ]]; then
    echo "apply: $patch"
    patch -p1 --quiet --no-backup-if-mismatch -d "$out" < "$patch"
  fi
done

# Point the design description at the copy
python3 - "$out" <<'PY'
import json, sys
out = sys.argv[1]
path = out + "/design.json"
design = json.load(open(path))
prefix = lambda f: out + "/" + f
design["files"] = [prefix(f) for f in design["files"]]
design["bench"]["files"] = [prefix(f) for f in design["bench"]["files"]]
design["model"] = prefix(design["model"])
json.dump(design, open(path, "w"), indent=2)
open(path, "a").write("\n")
PY
echo "apply: patched copy in $out"
