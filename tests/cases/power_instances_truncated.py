#!/usr/bin/env python3
# Sign-off run with a truncated instance power table

import os
import sys

source, target, run = sys.argv[1], sys.argv[2], sys.argv[3]

# Link the unchanged inputs
os.makedirs(os.path.join(target, "pnr"), exist_ok=True)
os.makedirs(os.path.join(target, "signoff", run, "power"), exist_ok=True)
os.makedirs(os.path.join(target, "signoff", run, "activity"), exist_ok=True)
links = [os.path.join("pnr", "unit_map.txt"), os.path.join("signoff", run, "report.json"),
         os.path.join("signoff", run, "activity", "activity.tcl")]
power = os.path.join("signoff", run, "power")
links += [os.path.join(power, name) for name in os.listdir(os.path.join(source, power)) if name != "instances.tsv"]
for name in links:
    path = os.path.join(target, name)
    if os.path.lexists(path):
        os.remove(path)
    os.symlink(os.path.abspath(os.path.join(source, name)), path)

# Cut the table in the middle of a line
with open(os.path.join(source, power, "instances.tsv")) as stream:
    text = stream.read()
cut = text.index("\n", len(text) // 2) + 30
with open(os.path.join(target, power, "instances.tsv"), "w") as stream:
    stream.write(text[:cut])
print(f"Cut {os.path.join(target, power, 'instances.tsv')} at byte {cut} of {len(text)}")
