#!/usr/bin/env python3
"""Design file of the patched copy, with its paths from the project's root.

Usage: design_json.py SRC_DIR/design.json SRC_DIR > OUT.json

Every RTL and bench file of the copy is named by its path under SRC_DIR;
the bench's data folders stay those of the project.
"""
import json
import sys

design = json.load(open(sys.argv[1]))
src = sys.argv[2].rstrip("/")
design["files"] = [f"{src}/{f}" for f in design["files"]]
design["inc"] = [f"{src}/{f}" for f in design["inc"]]
bench = design["bench"]
bench["files"] = [f"{src}/{f}" for f in bench["files"]]
bench["inc"] = [f"{src}/{f}" for f in bench["inc"]]
json.dump(design, sys.stdout, indent=2)
print()
