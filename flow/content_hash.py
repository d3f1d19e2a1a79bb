#!/usr/bin/env python3
import hashlib
import os
import sys

# rewrite the stamp only when the inputs' content changed, so make sees a new
# date exactly then
stamp = sys.argv[1]
digest = hashlib.sha256()
for item in sys.argv[2:]:
    digest.update(item.encode() + b"\0")
    if os.path.isfile(item):
        with open(item, "rb") as handle:
            digest.update(handle.read())
    digest.update(b"\0")
value = digest.hexdigest() + "\n"
old = open(stamp).read() if os.path.exists(stamp) else None
if old != value:
    os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
    with open(stamp, "w") as handle:
        handle.write(value)
