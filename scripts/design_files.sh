#!/bin/sh
set -eu
cd "$(dirname "$0")/.."

python3 - <<'PYTHON'
import glob
import json
import os
import re


def existing(paths):
    return [path for path in paths if os.path.isfile(path)]


def module_names(path):
    with open(path) as source:
        return re.findall(r"^\s*module\s+(\w+)", source.read(), re.M)


# ENGINE
package = "rtl/common/dsl_pkg.sv"
common = [package] + sorted(set(glob.glob("rtl/common/*.sv")) - {package})
tile = sorted(glob.glob("rtl/tile/*.sv"))
engine = sorted(glob.glob("rtl/engine/*.sv"))
engine_files = existing(common) + tile + engine
bench_files = existing(["tb/dsl_model_pkg.sv", "tb/dsl_engine_tb.sv"])

# TILE
# The tile takes the package and the common wrappers that its own files instantiate.
tile_text = "".join(open(path).read() for path in tile)
used = [path for path in common[1:] if any(re.search(rf"\b{name}\b", tile_text) for name in module_names(path))]
tile_files = existing([package]) + used + tile
rest = [path for path in engine_files if path not in tile_files]

for name, files, bench in (("engine", engine_files, bench_files), ("tile", tile_files, rest + bench_files)):
    path = f"designs/{name}.json"
    with open(path) as source:
        design = json.load(source)
    design["files"] = files
    design["bench"]["files"] = bench
    with open(path, "w") as sink:
        json.dump(design, sink, indent=2)
        sink.write("\n")
    print(f"{path}: {len(files)} design files, {len(bench)} bench files")
PYTHON
