#!/usr/bin/env python3
import json
import pathlib
import sys

design, prefix = pathlib.Path(sys.argv[1]), sys.argv[2]
for name in json.loads(design.read_text())["files"]:
    print(f"{prefix}/{name}")
