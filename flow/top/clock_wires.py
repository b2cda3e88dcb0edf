# Routed length by layer and extracted R and C of the top's clock trunk nets
# Usage: clock_wires.py DEF SPEF [NET_REGEX]
import collections
import re
import sys

def_path, spef_path = sys.argv[1], sys.argv[2]
pattern = re.compile(sys.argv[3] if len(sys.argv) > 3 else r"^clock_(root|north|south|foot)")

# routed wires from the DEF
lengths = {}
dbu = 1000.0
with open(def_path) as def_file:
    in_nets = False
    name = None
    text = []
    for line in def_file:
        if line.startswith("UNITS DISTANCE MICRONS"):
            dbu = float(line.split()[3])
        if line.startswith("NETS"):
            in_nets = True
            continue
        if not in_nets:
            continue
        stripped = line.strip()
        if stripped.startswith("- ") or stripped.startswith("END NETS"):
            if name:
                by_layer = collections.Counter()
                for segment in re.split(r"\+ ROUTED|\+ FIXED|\+ COVER|\bNEW\b", "".join(text))[1:]:
                    layer = segment.split()[0]
                    previous = None
                    for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", segment):
                        point = (previous[0] if x == "*" else float(x), previous[1] if y == "*" else float(y))
                        if previous:
                            by_layer[layer] += (abs(point[0] - previous[0]) + abs(point[1] - previous[1])) / dbu
                        previous = point
                lengths[name] = by_layer
            if stripped.startswith("END NETS"):
                break
            net = stripped.split()[1]
            name = net if pattern.search(net) else None
            text = [line]
        elif name:
            text.append(line)

# total resistance and capacitance from the SPEF
extracted = {}
names = {}
with open(spef_path) as spef_file:
    section = None
    net = None
    for line in spef_file:
        if line.startswith("*NAME_MAP"):
            section = "map"
            continue
        if section == "map":
            if re.match(r"\*\d", line):
                key, value = line.split(None, 1)
                names[key] = value.strip()
                continue
            if line.strip():
                section = None
        if line.startswith("*D_NET"):
            fields = line.split()
            net = names.get(fields[1], fields[1])
            net = net if net in lengths else None
            if net:
                extracted[net] = [float(fields[2]) * 1000.0, 0.0]
            section = None
        elif net and line.startswith("*RES"):
            section = "res"
        elif net and line.startswith("*END"):
            net = None
            section = None
        elif net and section == "res":
            fields = line.split()
            if len(fields) == 4:
                extracted[net][1] += float(fields[3])

print("%-34s %8s %8s %8s %7s  %s" % ("net", "length", "R ohm", "C fF", "ohm/um", "um by layer"))
for net in sorted(lengths):
    total = sum(lengths[net].values())
    capacitance, resistance = extracted.get(net, (float("nan"), float("nan")))
    layers = " ".join("%s %.0f" % (layer, length) for layer, length in sorted(lengths[net].items()) if length >= 0.5)
    print("%-34s %8.1f %8.1f %8.2f %7.2f  %s" % (net, total, resistance, capacitance,
                                                  resistance / total if total else float("nan"), layers))
if not lengths or not extracted:
    sys.exit("clock_wires: no trunk net found in the DEF or the SPEF")
