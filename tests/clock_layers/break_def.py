#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "flow"))
import clock_layers  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("definition", type=Path)
parser.add_argument("output", type=Path)
parser.add_argument("--net", choices=["branch", "line"], required=True)
parser.add_argument("--layer", required=True)
parser.add_argument("--length", type=float, default=10.0)
args = parser.parse_args()

text = args.definition.read_text()
scale = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
vias = clock_layers.via_layers(text)
begin = text.index("\nNETS ")
end = text.index("\nEND NETS")

# the net of the class with the longest run on M6 or M7
best = None
position = begin
for entry in text[begin:end].split(";"):
    name = re.match(r"\s*-\s+(\S+)", entry)
    if name and clock_layers.DISTRIBUTION_NETS.match(name.group(1)) and clock_layers.net_class(name.group(1)) == args.net:
        for layer, start, stop in clock_layers.routed_segments(entry, vias, scale):
            length = abs(stop[0] - start[0]) + abs(stop[1] - start[1])
            if layer in clock_layers.DISTRIBUTION_LAYERS and (best is None or length > best[0]):
                best = (length, name.group(1), start, stop, position + len(entry))
    position += len(entry) + 1
if best is None:
    sys.exit(f"no {args.net} net runs on M6 or M7 in {args.definition}")

# a run on the given layer from the middle of that segment, along it
length, name, start, stop, insert = best
middle = ((start[0] + stop[0]) / 2, (start[1] + stop[1]) / 2)
horizontal = start[1] == stop[1]
run = min(args.length, length / 2)
far = (middle[0] + run, middle[1]) if horizontal else (middle[0], middle[1] + run)
points = " ".join(f"( {round(point[0] * scale)} {round(point[1] * scale)} )" for point in (middle, far))
args.output.parent.mkdir(parents=True, exist_ok=True)
args.output.write_text(text[:insert] + f"\n      NEW {args.layer} {points}" + text[insert:])
print(f"{name}: {run:.1f} um on {args.layer} added at {middle[0]:.2f} {middle[1]:.2f}")
