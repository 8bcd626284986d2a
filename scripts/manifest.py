#!/usr/bin/env python3
# ----------------------------------------------------------------------
# manifest.py    Size and SHA-256 of the hand-off views
# ----------------------------------------------------------------------

import argparse
import hashlib
import re
from pathlib import Path

from check_results import finish, result

ENTRY = re.compile(r"^([0-9a-f]{64})\s+(\d+)\s+(\S+)$")

# A hand-off constraint file must read in any timer with the views alone,
# so no command of it may source, read, open or run another file.
READS = re.compile(r"(^|[\[;{]|\beval\s)\s*(source|read_\w+|open|exec|load|package|file|glob|include)\b")


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def views(folder):
    return {path.name: path for path in sorted(Path(folder).iterdir()) if path.is_file()}


# ----------------------------------------------------------------------
# Write
# ----------------------------------------------------------------------

def write(folder):
    found = views(folder)
    if not found:
        raise SystemExit(f"manifest: no views in {folder}")
    for name, path in found.items():
        print(f"{digest(path)}  {path.stat().st_size:10d}  {name}")


# ----------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------

def check(folder, manifest):
    try:
        lines = Path(manifest).read_text().splitlines()
    except OSError as error:
        result(False, "handoff_manifest/manifest", f"{manifest} can't be read: {error.strerror}")
        finish()

    recorded = {}
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        entry = ENTRY.match(line.strip())
        if not entry:
            result(False, "handoff_manifest/manifest", f"line {number} of {manifest} is not 'SHA-256 SIZE NAME': {line!r}")
            continue
        recorded[entry.group(3)] = (entry.group(1), int(entry.group(2)))
    if not recorded:
        result(False, "handoff_manifest/manifest", f"{manifest} lists no view")
        finish()

    built = views(folder) if Path(folder).is_dir() else {}
    for name in sorted(set(recorded) | set(built)):
        if name not in built:
            result(False, f"handoff_manifest/{name}", f"recorded, but not built in {folder}")
            continue
        if name not in recorded:
            result(False, f"handoff_manifest/{name}", f"built, but not in {manifest}")
            continue
        sha, size = digest(built[name]), built[name].stat().st_size
        recorded_sha, recorded_size = recorded[name]
        same = sha == recorded_sha and size == recorded_size
        detail = f"{size} bytes, sha256 {sha[:16]}"
        if not same:
            detail += f", recorded {recorded_size} bytes, sha256 {recorded_sha[:16]}"
        result(same, f"handoff_manifest/{name}", detail)

    for name, path in built.items():
        if not name.endswith(".sdc"):
            continue
        reads = [f"line {number}: {line.strip()}" for number, line in enumerate(path.read_text().splitlines(), 1)
                 if READS.search(line.split("#", 1)[0])]
        result(not reads, f"handoff_manifest/{name}/standalone",
               f"{len(reads)} commands that read another file{': ' + reads[0] if reads else ''}")
    finish()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=("write", "check"))
    parser.add_argument("--folder", required=True, help="folder of the built views")
    parser.add_argument("--manifest", help="committed manifest, for check")
    arguments = parser.parse_args()

    if arguments.action == "write":
        write(arguments.folder)
    elif not arguments.manifest:
        parser.error("check needs --manifest")
    else:
        check(arguments.folder, arguments.manifest)


if __name__ == "__main__":
    main()
