#!/usr/bin/env python3
# design.json of the patched copy
#
# signoff reads design.json paths from the project's root, so every source,
# bench and model path of the copy gets the copy's folder in front. The bench
# data and the flow settings stay those of the root: the patch changes neither.

import json
import os
import sys

source, prefix, out = sys.argv[1:]
if not os.path.exists(source):
    sys.exit(f"eco_design: {source} not found")
design = json.load(open(source))

# point sources, bench and model at the copy
design["files"] = [os.path.join(prefix, name) for name in design["files"]]
design["inc"] = [os.path.join(prefix, name) for name in design["inc"]]
design["bench"]["files"] = [os.path.join(prefix, name) for name in design["bench"]["files"]]
design["bench"]["inc"] = [os.path.join(prefix, name) for name in design["bench"]["inc"]]
design["model"] = os.path.join(prefix, design["model"])

for name in design["files"] + design["bench"]["files"] + [design["model"]]:
    if not os.path.exists(name):
        sys.exit(f"eco_design: {name} is missing from the copy")
with open(out, "w") as stream:
    json.dump(design, stream, indent=2)
    stream.write("\n")
print(f"eco_design: wrote {out} with {len(design['files'])} RTL files under {prefix}")
