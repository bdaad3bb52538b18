# ------------------------------------------------------------------
# spare_cluster_removed.py  Bad input of the floorplan check: a missing cluster
# ------------------------------------------------------------------
"""Writes a copy of a placed DEF without the spare cluster that stands farthest from its nearest neighbour.

Usage: spare_cluster_removed.py IN.def OUT.def

Clusters on the open grid stand 166 to 176 um apart, so the standard cells beside the removed one are left more
than 150 um from any other cluster, which the floorplan check must fail.
"""

import math
import re
import sys


def main():
    source, target = sys.argv[1:3]
    with open(source) as handle:
        text = handle.read()

    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        sys.exit(f"spare_cluster_removed: no COMPONENTS in {source}")

    places = {}
    for match in re.finditer(r"- spare_(\d+)_\w+ \S+ .*?\( (-?\d+) (-?\d+) \)", section.group(2)):
        places.setdefault(int(match.group(1)), []).append((int(match.group(2)), int(match.group(3))))
    if len(places) < 2:
        sys.exit(f"spare_cluster_removed: {len(places)} spare clusters in {source}")
    centres = {k: (sum(x for x, _ in v) / len(v), sum(y for _, y in v) / len(v)) for k, v in places.items()}
    index = max(centres, key=lambda k: min(math.hypot(centres[k][0] - x, centres[k][1] - y)
                                           for j, (x, y) in centres.items() if j != k))

    statements = [s for s in section.group(2).split(";") if s.strip()]
    kept = [s for s in statements if not re.match(rf"\s*- spare_{index}_\w+ ", s)]
    body = ";".join(kept) + ";\n"
    text = text[:section.start()] + f"COMPONENTS {len(kept)} ;" + body + text[section.start(2) + len(section.group(2)):]
    text = re.sub(rf" \( spare_{index}_\w+ \w+ \)", "", text)
    with open(target, "w") as handle:
        handle.write(text)
    print(f"spare_cluster_removed: cluster {index}, {len(statements) - len(kept)} cells removed")


if __name__ == "__main__":
    main()
