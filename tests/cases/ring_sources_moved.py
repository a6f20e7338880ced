#!/usr/bin/env python3
"""Sign-off configuration with every ring feed point moved 5 um along x."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()


# Move the x of each point
def moved(match):
    return f'["{match.group(1)}", {float(match.group(2)) + 5.0:.3f}, {match.group(3)}]'


text, count = re.subn(r'\["(M[0-9])", ([-0-9.]+), ([-0-9.]+)\]', moved, text)
with open(target, "w") as handle:
    handle.write(text)
print(f"Moved {count} feed points into {target}")
