# PASS-THROUGH ECO, NEW ROUTER MARKERS
# Compares the router's markers in the ECO's window on the spliced database with those on release 1.3's. Every new
# marker is printed and added to the marker list, with the held nets among its sources (those the scratch design
# held, not routed); the next round's prepare step blocks round them (eco_route_prepare.py). The script then fails.
# With --zones, a scratch route's markers are appended to the zones in which the next round frees held nets, and
# the script fails if there were none.
# Run: python3 flow/eco_route_markers.py BASE_REPORT ECO_REPORT MARKERS ROUTED_NETS
#      python3 flow/eco_route_markers.py --zones SCRATCH_REPORT ZONES
import re
import sys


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


def box(marker):
    match = re.search(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)", marker)
    if match is None:
        sys.exit("ECO_ROUTE FAIL unread marker: " + marker)
    return match.group(5), [round(float(value) * 1000) for value in match.groups()[:4]]


def same_net(marker):
    """A short between a branch net and the held wire of its own net (eco_route.tcl does not count it)."""
    sources = sorted(re.findall(r"net:(\S+)", marker))
    return marker.startswith("violation type: Short") and len(sources) == 2 and \
        sources[1] == "eco_branch_" + sources[0] and "obstruction" not in marker


if sys.argv[1] == "--zones":
    found = [marker for marker in markers(sys.argv[2]) if not same_net(marker)]
    with open(sys.argv[3], "a") as out:
        for marker in found:
            layer, (x1, y1, x2, y2) = box(marker)
            print("ECO_ROUTE scratch marker: " + marker)
            out.write("%s %d %d %d %d\n" % (layer, x1, y1, x2, y2))
    print("ECO_ROUTE %d scratch markers become zones" % len(found))
    sys.exit(0 if found else 1)

base_report, eco_report, marker_list, routed_nets = sys.argv[1:5]
with open(routed_nets) as text:
    routed = {name[len("eco_branch_"):] if name.startswith("eco_branch_") else name for name in text.read().split()}
before = set(markers(base_report))
new = [marker for marker in markers(eco_report) if marker not in before]
with open(marker_list, "a") as out:
    for marker in new:
        print("ECO_ROUTE FAIL new marker: " + marker)
        layer, (x1, y1, x2, y2) = box(marker)
        held = sorted(set(re.findall(r"net:(\S+)", marker)) - routed)
        out.write("%s %d %d %d %d %s\n" % (layer, x1, y1, x2, y2, ",".join(held) or "-"))
print("ECO_ROUTE %d markers on release 1.3, %d new" % (len(before), len(new)))
sys.exit(1 if new else 0)
