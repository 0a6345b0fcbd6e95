#!/usr/bin/env python3
"""Print the RTL file list for synthesis: design.json's files, else the local stand-in."""
import json
import os
import pathlib
import sys

root = pathlib.Path(__file__).resolve().parent.parent
design = root / "design.json"
stub = root / "build" / "flow" / "stub" / "marg_stub.sv"

# MARG_SOURCES=stub keeps the stand-in while the RTL is still incomplete
files = []
if design.exists() and os.environ.get("MARG_SOURCES") != "stub":
    files = [str(root / name) for name in json.loads(design.read_text()).get("files") or []]
    missing = [name for name in files if not pathlib.Path(name).exists()]
    if missing:
        sys.exit(f"design.json names missing files: {' '.join(missing)}")
if not files:
    if not stub.exists():
        sys.exit("no design.json file list and no stand-in at build/flow/stub")
    files = [str(stub)]
print(" ".join(files))
