import re

DISTRIBUTION_NETS = re.compile(r"^core_clk_(root|line|region|branch)")
DISTRIBUTION_LAYERS = {"M6", "M7"}
# wire below M6 within this reach of a pin of its own net is pin access
# ("Scarp-FPE design plan", section "Clocks")
ACCESS_REACH_UM = 2.0
ROUTE_TOKENS = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+[-\d]+)?\s*\)|(\S+)")


def via_layers(text):
    layers = {}
    vias = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.M | re.S)
    for name, body in re.findall(r"-\s+(\S+)(.*?);", vias.group(1) if vias else "", re.S):
        found = re.search(r"\+\s*LAYERS\s+(M\d)\s+\S+\s+(M\d)", body)
        metals = [found.group(1), found.group(2)] if found else sorted(set(re.findall(r"RECT\s+(M\d)\b", body)))
        if len(metals) == 2:
            layers[name] = tuple(metals)
    return layers


# A routing statement starts on its layer and changes layer at every via on
# its way, so each segment lies on the layer that the last via left it on.
def routed_segments(entry, vias, scale):
    segments = []
    routing = re.search(r"\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)\s(.*)", entry, re.S)
    if routing is None:
        return segments
    tokens = ROUTE_TOKENS.findall("NEW " + routing.group(1))
    index = 0
    layer = None
    previous = None
    while index < len(tokens):
        x, y, word = tokens[index]
        index += 1
        if word in ("NEW", "ROUTED", "FIXED", "COVER", "NOSHIELD"):
            layer = tokens[index][2]
            if not re.fullmatch(r"M\d", layer):
                raise RuntimeError(f"unparsed routing statement at layer {layer!r}")
            index += 1
            previous = None
            continue
        if word == "":
            point = (previous[0] if x == "*" else float(x) / scale, previous[1] if y == "*" else float(y) / scale)
            if previous is not None and point != previous:
                segments.append((layer, previous, point))
            previous = point
            continue
        if word in ("TAPER", "VIRTUAL"):
            continue
        if word in ("TAPERRULE", "STYLE", "SHAPE", "MASK"):
            index += 1
            continue
        if word == "RECT":
            while index < len(tokens) and tokens[index][2] != ")":
                index += 1
            index += 1
            continue
        if re.fullmatch(r"\d+", word):
            continue
        standard = re.fullmatch(r"VIA(\d)(\d)\w*", word)
        pair = vias.get(word) or ((f"M{standard.group(1)}", f"M{standard.group(2)}") if standard else None)
        if pair is None or layer not in pair:
            raise RuntimeError(f"via {word} does not join layer {layer}")
        layer = pair[1] if layer == pair[0] else pair[0]
    return segments


def net_class(name):
    return DISTRIBUTION_NETS.match(name).group(1)


# length of a straight segment that lies within any of the boxes
def covered_length(start, end, boxes):
    horizontal = start[1] == end[1]
    low, high = sorted((start[0], end[0]) if horizontal else (start[1], end[1]))
    fixed = start[1] if horizontal else start[0]
    spans = []
    for left, bottom, right, top in boxes:
        across = (bottom, top) if horizontal else (left, right)
        along = (left, right) if horizontal else (bottom, top)
        if across[0] <= fixed <= across[1] and along[1] > low and along[0] < high:
            spans.append((max(low, along[0]), min(high, along[1])))
    covered = 0.0
    reach = None
    for first, last in sorted(spans):
        if reach is None or first > reach:
            covered += last - first
            reach = last
        elif last > reach:
            covered += last - reach
            reach = last
    return covered


# Wire of the clock distribution by class and layer, with the wire below
# M6 split into pin access (within reach of a pin of its own net) and the
# rest. pins maps a net name to the boxes of its pins in um.
def distribution_wire(text, pins, reach):
    scale = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    vias = via_layers(text)
    nets = text[text.index("\nNETS "):text.index("\nEND NETS")]
    figures = {}
    per_net = {}
    for entry in nets.split(";"):
        name = re.match(r"\s*-\s+(\S+)", entry)
        if not name or not DISTRIBUTION_NETS.match(name.group(1)):
            continue
        name = name.group(1)
        kind = net_class(name)
        boxes = [(left - reach, bottom - reach, right + reach, top + reach) for left, bottom, right, top in pins.get(name, [])]
        totals = figures.setdefault(kind, {"nets": 0, "pins": 0, "upper": 0.0, "access": 0.0, "elsewhere": 0.0, "layers": {}})
        totals["nets"] += 1
        totals["pins"] += len(boxes)
        below = 0.0
        elsewhere = 0.0
        for layer, start, end in routed_segments(entry, vias, scale):
            length = abs(end[0] - start[0]) + abs(end[1] - start[1])
            totals["layers"][layer] = totals["layers"].get(layer, 0.0) + length
            if layer in DISTRIBUTION_LAYERS:
                totals["upper"] += length
                continue
            near = covered_length(start, end, boxes) if start[0] == end[0] or start[1] == end[1] else 0.0
            below += length
            elsewhere += length - near
        totals["access"] += below - elsewhere
        totals["elsewhere"] += elsewhere
        rule = re.search(r"\+\s+NONDEFAULTRULE\s+(\S+)", entry)
        per_net[name] = (len(boxes), below, elsewhere, rule.group(1) if rule else None)
    return figures, per_net


# pin boxes in um of every clock distribution net of an odb block
def distribution_pins(block):
    scale = block.getDbUnitsPerMicron()
    pins = {}
    for net in block.getNets():
        name = net.getName()
        if not DISTRIBUTION_NETS.match(name):
            continue
        boxes = [terminal.getBBox() for terminal in list(net.getITerms()) + list(net.getBTerms())]
        pins[name] = [(box.xMin() / scale, box.yMin() / scale, box.xMax() / scale, box.yMax() / scale) for box in boxes]
    return pins
