"""Top fed from the four inner bump rows only: the bump map with its outer rows removed."""

import re
import sys

INNER = (40.0, 200.0)

text = sys.stdin.read()


def keep_inner(match):
    points = re.findall(r"\{([0-9.]+) ([0-9.]+)\}", match.group(2))
    inner = [f"{{{x} {y}}}" for x, y in points if INNER[0] < float(y) < INNER[1]]
    if not inner or len(inner) == len(points):
        sys.exit("inner_rows: the bump map has no outer rows to remove")
    return f"  {match.group(1)} {{{' '.join(inner)}}}"


result, count = re.subn(r"^  (VDD|VSS) \{(\{.*)\}$", keep_inner, text, flags=re.M)
if count != 2:
    sys.exit(f"inner_rows: expected the feeds of two rails, found {count}")
print("# Top fed from the four inner bump rows only")
print(result, end="")
