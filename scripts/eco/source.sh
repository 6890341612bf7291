#!/usr/bin/env bash
# ==========================================================================
# source.sh  Patched copy of the sources for the ECO
# ==========================================================================
set -euo pipefail

out_dir=$1
shift

rm -rf "$out_dir"
mkdir -p "$out_dir"
cp -r design.json rtl tb tests model macros "$out_dir"/

for patch in "$@"; do
  patch --quiet --forward -p1 -d "$out_dir" < "$patch"
done

# The design description names the copy's files from the project's root.
python3 - "$out_dir" <<'PYTHON'
import json
import os
import sys

source = sys.argv[1]
with open(os.path.join(source, "design.json")) as handle:
    design = json.load(handle)

design["files"] = [os.path.join(source, name) for name in design["files"]]
design["bench"]["files"] = [os.path.join(source, name) for name in design["bench"]["files"]]
design["model"] = os.path.join(source, design["model"])

with open(os.path.join(os.path.dirname(source.rstrip("/")), "design.json"), "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
PYTHON
