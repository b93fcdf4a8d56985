#!/usr/bin/env python3
"""A copy of the project's recorded sign-off inputs with three planted changes."""

import argparse
import json
import os
import shutil

parser = argparse.ArgumentParser()
parser.add_argument("--record", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

with open(args.record) as stream:
    record = json.load(stream)

# Every recorded input outside the build folder
for path in record["files"]:
    if not path.startswith("build/"):
        os.makedirs(os.path.join(args.out, os.path.dirname(path)), exist_ok=True)
        shutil.copy(path, os.path.join(args.out, path))

# A constraint changed
with open(os.path.join(args.out, "constraints/func.sdc"), "a") as stream:
    stream.write("set_load 5 [all_outputs]\n")

# A source added to the design description
description_path = os.path.join(args.out, "design.json")
with open(description_path) as stream:
    description = json.load(stream)
description["files"].append("rtl/rce_extra.sv")
with open(description_path, "w") as stream:
    json.dump(description, stream, indent=2)
with open(os.path.join(args.out, "rtl/rce_extra.sv"), "w") as stream:
    stream.write("module rce_extra;\nendmodule\n")

# Another version of the sign-off command
record["version"] = "1.0"
with open(os.path.join(args.out, "record.json"), "w") as stream:
    json.dump(record, stream, indent=1)
