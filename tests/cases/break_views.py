# ===========================================================================
# break_views.py -- abstract with two south-edge pins swapped
# ===========================================================================
"""Copy an abstract LEF with the pin shapes of the two westmost signal pins exchanged."""
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()

pins = []
for match in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
    body = match.group(2)
    rect = re.search(r"RECT\s+([-\d.]+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s*;", body)
    if "USE SIGNAL" in body and rect:
        pins.append((float(rect.group(1)), match.start(2) + rect.start(), match.start(2) + rect.end()))
if len(pins) < 2:
    sys.exit(f"break_views.py: fewer than two signal pins in {source}")

pins.sort()
(_, first_start, first_end), (_, second_start, second_end) = pins[0], pins[1]
first = text[first_start:first_end]
second = text[second_start:second_end]
if first_start < second_start:
    text = text[:first_start] + second + text[first_end:second_start] + first + text[second_end:]
else:
    text = text[:second_start] + first + text[second_end:first_start] + second + text[first_end:]
open(target, "w").write(text)
