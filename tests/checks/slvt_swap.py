#!/usr/bin/env python3
"""Copies a DEF with every third standard cell moved to its SLVT master"""

import re
import sys

source, target = sys.argv[1:3]
count = 0


def swap(found):
    global count
    count += 1
    if count % 3:
        return found.group(0)
    return found.group(1) + "_ASAP7_75t_SL"


with open(source) as stream:
    text = stream.read()
text = re.sub(r"(^\s*-\s+\S+\s+(?!TAPCELL|FILLER|DECAP)\w+)_ASAP7_75t_(?:L|R)\b", swap, text, flags=re.M)
with open(target, "w") as stream:
    stream.write(text)
