#!/usr/bin/env python3
"""Give every tracked file whose content is unchanged since the last build its old date again.

Make compares dates, so a fresh checkout or a touched file would redo every stage. With this
run first, a stage is redone only when the content of one of its inputs changed.
"""
import hashlib
import json
import os
import subprocess
import sys

record_path = sys.argv[1] if len(sys.argv) > 1 else "build/content_dates.json"

tracked = subprocess.run(["git", "ls-files", "-z"], capture_output=True, check=True).stdout.decode().split("\0")
try:
    with open(record_path) as handle:
        record = json.load(handle)
except (OSError, ValueError):
    record = {}

restored = 0
for path in filter(None, tracked):
    if not os.path.isfile(path) or os.path.islink(path):
        continue
    with open(path, "rb") as handle:
        digest = hashlib.sha256(handle.read()).hexdigest()
    seen = record.get(path)
    if seen and seen[0] == digest:
        if os.stat(path).st_mtime != seen[1]:
            os.utime(path, (seen[1], seen[1]))
            restored += 1
    else:
        record[path] = [digest, os.stat(path).st_mtime]

os.makedirs(os.path.dirname(record_path) or ".", exist_ok=True)
with open(record_path + ".new", "w") as handle:
    json.dump(record, handle, indent=0, sort_keys=True)
os.replace(record_path + ".new", record_path)
print(f"content dates: {restored} unchanged files given their old dates", file=sys.stderr)
