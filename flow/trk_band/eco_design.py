#!/usr/bin/env python3
"""Design description of the patched partition, with its sources under the patched copy."""

import json
import sys
from pathlib import Path

source, target, prefix = sys.argv[1], sys.argv[2], sys.argv[3].rstrip("/")
design = json.loads(Path(source).read_text())


def moved(paths):
    return [f"{prefix}/{path}" for path in paths]


design["files"] = moved(design["files"])
design["inc"] = moved(design["inc"])
design["bench"]["files"] = moved(design["bench"]["files"])
design["bench"]["inc"] = moved(design["bench"]["inc"])
design["bench"]["data"] = moved(design["bench"]["data"])
design["bench"]["plusargs"] = [f"{entry} +cases={prefix}/tests/cases" for entry in design["bench"]["plusargs"]]
design["spec"] = f"{prefix}/{design['spec']}"
design["model"] = f"{prefix}/{design['model']}"
Path(target).write_text(json.dumps(design, indent=2) + "\n")
