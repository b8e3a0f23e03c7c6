#!/usr/bin/env python3
# ---------------------------------------------------------------------
# rtl_files.py  Source list of one level from its design description
# ---------------------------------------------------------------------

import json
import pathlib
import sys

root = pathlib.Path(__file__).resolve().parents[2]
descriptions = {
    "pge_slice": root / "designs" / "pge_slice.json",
    "pge_top": root / "design.json",
}

if len(sys.argv) != 2 or sys.argv[1] not in descriptions:
    sys.exit(f"rtl_files: usage: rtl_files.py {{{'|'.join(descriptions)}}}")

path = descriptions[sys.argv[1]]
if not path.is_file():
    sys.exit(f"rtl_files: {path.relative_to(root)} does not exist")

design = json.loads(path.read_text())
files = design.get("files") or []
if not files:
    sys.exit(f"rtl_files: {path.relative_to(root)} lists no files")

missing = [name for name in files if not (root / name).is_file()]
if missing:
    sys.exit(f"rtl_files: missing sources {' '.join(missing)}")

print(" ".join(str(root / name) for name in files))
