"""Copies the design sources into a release build, applies the release patches
in order and writes a design.json whose paths point into the copy."""

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

COPIED = ["rtl", "tb", "doc", "model", "design.json"]

parser = argparse.ArgumentParser()
parser.add_argument("--patch", required=True, action="append", help="applied in the order given")
parser.add_argument("--source", required=True, help="folder of the patched copy")
parser.add_argument("--design", required=True, help="design.json to write, with paths from the project's root")
args = parser.parse_args()

root = Path.cwd()
source = Path(args.source)
if source.exists():
    shutil.rmtree(source)
source.mkdir(parents=True)

for name in COPIED:
    if (root / name).is_dir():
        shutil.copytree(root / name, source / name)
    else:
        shutil.copy2(root / name, source / name)

# A hunk that does not apply stops the build, so that the copy never differs
# from the patches.
for patch in args.patch:
    result = subprocess.run(["patch", "-p1", "--batch", "--forward", "--no-backup-if-mismatch", "-i",
                             str((root / patch).resolve())], cwd=source, capture_output=True, text=True)
    print(result.stdout, end="")
    if result.returncode != 0 or "FAILED" in result.stdout or "offset" in result.stdout or "fuzz" in result.stdout:
        print(result.stderr, end="", file=sys.stderr)
        sys.exit(f"make_source: {patch} does not apply cleanly to the sources")

design = json.loads((source / "design.json").read_text())
prefix = source.relative_to(root) if source.is_absolute() else source


def moved(path):
    return str(prefix / path)


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["bench"]["inc"] = [moved(path) for path in design["bench"]["inc"]]
design["spec"] = moved(design["spec"])
design["model"] = moved(design["model"])

Path(args.design).write_text(json.dumps(design, indent=2) + "\n")
print(f"make_source: {args.source} patched, {args.design} written")
