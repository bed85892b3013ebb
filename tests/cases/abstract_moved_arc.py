#!/usr/bin/env python3
# Abstract with one moved setup arc

import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()

# Move the rise setup arc of in_last to clk by 10 ps
pattern = re.compile(r'(pin\("in_last"\) \{.*?timing_type : setup_rising;\s*rise_constraint\(scalar\) \{\s*values\(")([-0-9.]+)("\))', re.S)
match = pattern.search(text)
if not match:
    sys.exit(f"abstract_moved_arc: no rise setup arc of in_last in {source}")
value = float(match.group(2))
text = text[:match.start(2)] + f"{value + 10:.5f}" + text[match.end(2):]
open(target, "w").write(text)
print(f"abstract_moved_arc: in_last setup rise {value:.5f} -> {value + 10:.5f} in {target}")
