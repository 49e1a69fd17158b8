#!/usr/bin/env python3
"""Copies an RTL file with the synchronous reset of one register taken out"""

import re
import sys

source, register, target = sys.argv[1:4]
with open(source) as stream:
    text = stream.read()
pattern = r"if \(!rst_n\) begin\s*" + re.escape(register) + r" <= [^;]+;\s*end else "
text, count = re.subn(pattern, "", text)
if count != 1:
    sys.exit(f"drop_reset: {count} resets of {register} in {source}")
with open(target, "w") as stream:
    stream.write(text)
