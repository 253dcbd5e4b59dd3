#!/usr/bin/env python3
import argparse
import hashlib
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

LEVELS = ("ptf_lane", "ptf_top")
CORNERS = ("ss", "tt", "ff")
REPORTS = ("readback.txt", "port_check.txt", "gray_skew_report.txt")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as channel:
        for block in iter(lambda: channel.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*words):
    return subprocess.run(["git", *words], check=True, capture_output=True, text=True).stdout.strip()


parser = argparse.ArgumentParser()
parser.add_argument("folder", type=Path)
arguments = parser.parse_args()

files = [path for level in LEVELS for path in sorted((arguments.folder / level).glob("*")) if path.is_file()]
files += [arguments.folder / name for name in REPORTS if (arguments.folder / name).is_file()]
if not files:
    print(f"FAIL manifest: no hand-off files in {arguments.folder}")
    sys.exit(1)
hashes = {path: sha256(path) for path in files}

# EXTRACTIONS
# Every corner's SPEF of a level must be the one extraction, since the platform has one RC set.
notes = []
for level in LEVELS:
    spefs = [arguments.folder / level / f"{level}_{corner}.spef" for corner in CORNERS]
    if not all(path in hashes for path in spefs):
        print(f"FAIL manifest: {level} lacks a SPEF of one of the corners {' '.join(CORNERS)}")
        sys.exit(1)
    if len({hashes[path] for path in spefs}) != 1:
        print(f"FAIL manifest: the SPEF files of {level} differ, but the platform has one RC set")
        sys.exit(1)
    notes.append(f"# {', '.join(path.name for path in spefs)} are the same extraction of the final database "
                 "(one RC rule set for every corner in ASAP7, rcx_patterns.rules), so the files are identical.")

changes = git("status", "--porcelain")
state = f"dirty, {len(changes.splitlines())} paths differ from the commit" if changes else "clean"
lines = [f"# Hand-off views of ptf_lane and ptf_top, commit {git('rev-parse', 'HEAD')} ({state}).",
         "# Check with 'sha256sum -c MANIFEST.txt' in this folder."]
lines += notes
lines += [f"{hashes[path]}  {path.relative_to(arguments.folder)}" for path in files]
(arguments.folder / "MANIFEST.txt").write_text("\n".join(lines) + "\n")

counts = defaultdict(int)
for path in files:
    counts[path.suffix] += 1
print(f"manifest: {len(files)} files ({', '.join(f'{count} {suffix}' for suffix, count in sorted(counts.items()))}), "
      f"commit {state}")
