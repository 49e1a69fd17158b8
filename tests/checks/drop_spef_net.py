#!/usr/bin/env python3
"""Copy of a SPEF file without the parasitics of one net"""

import re
import sys

source, net, target = sys.argv[1:4]
text = open(source).read()

mapped = re.search(r"^\*(\d+) " + re.escape(net) + r"$", text, re.M)
key = f"*{mapped.group(1)}" if mapped else net
block = re.compile(r"^\*D_NET " + re.escape(key) + r" .*?^\*END\n", re.M | re.S)
text, count = block.subn("", text)
if count != 1:
    sys.exit(f"drop_spef_net: {count} parasitic blocks of {net} in {source}, not one")
open(target, "w").write(text)
