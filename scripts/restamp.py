#!/usr/bin/env python3
# =============================================================================
# restamp.py : keep source dates while their content is unchanged
# =============================================================================
# A checkout gives files new dates without new content, which would make
# redo hours of layout. Files whose content is unchanged get their recorded
# dates back before make compares dates.

import hashlib
import json
import os
import subprocess
import sys

SOURCE_DIRS = ("rtl", "flow", "constraints", "scripts", "model", "tests", "tb",
               "signoff", "designs", "eco")
SOURCE_FILES = ("design.json",)


def source_files():
    try:
        listed = subprocess.run(["git", "ls-files", *SOURCE_DIRS, *SOURCE_FILES],
                                check=True, capture_output=True, text=True).stdout.split()
        return [path for path in listed if os.path.isfile(path)]
    except (OSError, subprocess.CalledProcessError):
        found = [path for path in SOURCE_FILES if os.path.isfile(path)]
        for folder in SOURCE_DIRS:
            for root, _, names in os.walk(folder):
                found.extend(os.path.join(root, name) for name in names)
        return found


def digest(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


def main():
    database = sys.argv[1] if len(sys.argv) > 1 else "build/content_stamps.json"
    try:
        with open(database) as handle:
            recorded = json.load(handle)
    except (OSError, ValueError):
        recorded = {}

    restored = 0
    current = {}
    for path in source_files():
        content = digest(path)
        mtime = os.stat(path).st_mtime_ns
        entry = recorded.get(path)
        if entry and entry["sha256"] == content and entry["mtime_ns"] != mtime:
            os.utime(path, ns=(entry["mtime_ns"], entry["mtime_ns"]))
            mtime = entry["mtime_ns"]
            restored += 1
        current[path] = {"sha256": content, "mtime_ns": mtime}

    os.makedirs(os.path.dirname(database) or ".", exist_ok=True)
    temporary = database + ".tmp"
    with open(temporary, "w") as handle:
        json.dump(current, handle, indent=0, sort_keys=True)
    os.replace(temporary, database)
    if restored:
        print(f"restamp: {restored} unchanged files given their recorded dates back")


if __name__ == "__main__":
    main()
