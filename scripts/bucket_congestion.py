#!/usr/bin/env python3
"""Sum a global route congestion report by 25 um square and by the nets of single-net cells."""
import collections
import re
import sys

if len(sys.argv) != 2:
    sys.exit("usage: bucket_congestion.py CONGESTION_REPORT")
text = open(sys.argv[1]).read()
entries = text.split("violation type:")[1:]
if not entries:
    sys.exit(f"{sys.argv[1]}: no congestion entries")

squares = collections.Counter()
single_nets = collections.Counter()
for entry in entries:
    box = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", entry)
    if box is None:
        sys.exit(f"{sys.argv[1]}: entry without a bounding box: {entry[:80]!r}")
    x, y = float(box.group(1)), float(box.group(2))
    squares[(int(x // 25) * 25, int(y // 25) * 25)] += 1
    nets = re.findall(r"net:(\S+)", entry)
    if len(nets) == 1:
        single_nets[nets[0]] += 1

print(f"{len(entries)} overflowing cells")
for (x, y), count in squares.most_common(15):
    print(f"square x {x} to {x + 25} um, y {y} to {y + 25} um: {count}")
for net, count in single_nets.most_common(5):
    print(f"net {net} alone in {count} cells")
