import json
import re
import sys

# The top's own sources: its design's files less those of the slice, keeping
# the slice's files that define a module or package that the top also uses.
# The slice itself is a black box.
top = json.load(open(sys.argv[1]))["files"]
slice_design = json.load(open(sys.argv[2]))
slice_files = set(slice_design["files"])
black_box = slice_design["top"]

own = [name for name in top if name not in slice_files]
text = "".join(open(name).read() for name in own)
shared = []
for name in top:
    if name not in slice_files:
        continue
    defined = re.findall(r"^\s*(?:module|package)\s+(\w+)", open(name).read(), re.M)
    if black_box not in defined and any(re.search(rf"\b{unit}\b", text) for unit in defined):
        shared.append(name)

print(" ".join(name for name in top if name in own or name in shared))
