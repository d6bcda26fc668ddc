#!/usr/bin/env python3
"""Design description of the patched copy, with its paths from the project's root."""
import json
import sys
from pathlib import Path

source, output = Path(sys.argv[1]), Path(sys.argv[2])
design = json.loads((source / "design.json").read_text())


def moved(path):
    copied = source / path
    if not copied.exists():
        sys.exit(f"eco_design: FAIL {copied} is missing")
    return str(copied)


design["files"] = [moved(path) for path in design["files"]]
design["model"] = moved(design["model"])
bench = design["bench"]
bench["files"] = [moved(path) for path in bench["files"]]
bench["data"] = [moved(path) for path in bench["data"]]
bench["plusargs"] = [f"{entry} +cases={source / 'tests/cases'}" for entry in bench["plusargs"]]
output.write_text(json.dumps(design, indent=2) + "\n")
print(f"eco_design: wrote {output} with {len(design['files'])} RTL files and {len(bench['plusargs'])} bench runs")
