#!/usr/bin/env python3
"""Source file dates by content"""
# A checkout gives every file a new date, which would make the flow rebuild
# every stage. Each tracked file whose content is unchanged since the last
# build gets back the date it had then, so only changed inputs look new.
import hashlib
import json
import os
import subprocess
import sys

manifest_path = sys.argv[1] if len(sys.argv) > 1 else "build/mtimes.json"


def digest(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


# tracked files of the checkout
listing = subprocess.run(["git", "ls-files", "-z"], capture_output=True, check=True)
files = [name for name in listing.stdout.decode().split("\0") if name and os.path.isfile(name)]

# load the dates of the last build
try:
    with open(manifest_path) as handle:
        manifest = json.load(handle)
except FileNotFoundError:
    manifest = {}

# restore or record each date
restored = 0
changed = 0
for name in files:
    sha = digest(name)
    entry = manifest.get(name)
    if entry and entry["sha"] == sha:
        if os.stat(name).st_mtime != entry["mtime"]:
            os.utime(name, (entry["mtime"], entry["mtime"]))
            restored += 1
    else:
        if entry:
            changed += 1
        manifest[name] = {"sha": sha, "mtime": os.stat(name).st_mtime}

os.makedirs(os.path.dirname(manifest_path) or ".", exist_ok=True)
# a file of this process's own, since make -j runs several at once
temporary = f"{manifest_path}.{os.getpid()}.tmp"
with open(temporary, "w") as handle:
    json.dump(manifest, handle)
os.replace(temporary, manifest_path)
print(f"restore_mtimes: {len(files)} files, {restored} dates restored, {changed} changed since the last build")
