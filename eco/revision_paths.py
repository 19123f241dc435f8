import json
import sys
from pathlib import Path

# The design files of a revision's copy name the copy's sources, relative to the repository's
# root, so that the sign-off command reads the patched files. The specification stays the
# repository's plan, which states the revisions.
source = Path(sys.argv[1])
prefix = source.as_posix().rstrip("/") + "/"
for design in sorted((source / "designs").glob("*.json")):
    data = json.loads(design.read_text())
    data["files"] = [prefix + name for name in data["files"]]
    data["bench"]["files"] = [prefix + name for name in data["bench"]["files"]]
    if data.get("model"):
        data["model"] = prefix + data["model"]
    design.write_text(json.dumps(data, indent=2) + "\n")
