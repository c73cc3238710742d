# PASS-THROUGH ECO, NEW ROUTER MARKERS
# Compares the router's markers in the ECO's window on the spliced database with those on release 1.3's. Every new
# marker is printed and blocked on its layer, 18 nm round it, for the next routing round; the script then fails.
# Run: python3 flow/eco_route_markers.py BASE_REPORT ECO_REPORT BLOCKAGES
import re
import sys

MARGIN = 18  # nm, half the M2 pitch


def markers(path):
    found, current = [], None
    with open(path) as report:
        for line in report:
            if line.startswith("violation type:"):
                current = [line.strip()]
                found.append(current)
            elif current is not None and line.strip():
                current.append(line.strip())
    return [" | ".join(marker) for marker in found]


base_report, eco_report, blockages = sys.argv[1:4]
before = set(markers(base_report))
new = [marker for marker in markers(eco_report) if marker not in before]
with open(blockages, "a") as out:
    for marker in new:
        print("ECO_ROUTE FAIL new marker: " + marker)
        match = re.search(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)", marker)
        if match is None:
            sys.exit("ECO_ROUTE FAIL unread marker: " + marker)
        x1, y1, x2, y2 = (round(float(value) * 1000) for value in match.groups()[:4])
        out.write("%s %d %d %d %d\n" % (match.group(5), x1 - MARGIN, y1 - MARGIN, x2 + MARGIN, y2 + MARGIN))
print("ECO_ROUTE %d markers on release 1.3, %d new" % (len(before), len(new)))
sys.exit(1 if new else 0)
