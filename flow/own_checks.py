import argparse
import gzip
import re
import sys
import traceback
from pathlib import Path

import odb

CORE_CLOCK = "core_clk"
INFORMATION_CLOCKS = ["stream_clk"]
MAX_INSERTION_PS = 350.0
MAX_SKEW_PS = 80.0
MAX_TYPICAL_SLEW_PS = 60.0
DISTRIBUTION_NETS = re.compile(r"^core_clk_(root|line|region|branch)")
RULED_NETS = re.compile(r"^core_clk_(root|line\d+_\d+|region\d+_net)$")
DISTRIBUTION_RULE = "trunk_rule"
DISTRIBUTION_LAYERS = {"M6", "M7"}
MIN_DISTRIBUTION_SHARE = 0.9
CORE_MACRO_CLOCK_PINS = 22
SLVT_SHARE = 0.25
WITHDRAWN = "fakeram7_256x256"
PHYSICAL_ONLY_TYPES = {"CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST",
                       "ENDCAP_TOPLEFT", "ENDCAP_TOPRIGHT", "ENDCAP_BOTTOMLEFT", "ENDCAP_BOTTOMRIGHT"}
PHYSICAL_ONLY_NAMES = re.compile(r"^(TAPCELL|FILLER|DECAP)")
PLATFORM_FOLDERS = ["lef", "lib", "gds"]

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True, type=Path)
parser.add_argument("--platform", required=True, type=Path)
parser.add_argument("--clock-report", required=True, type=Path)
parser.add_argument("--clock-log", type=Path)
parser.add_argument("--typical-report", required=True, type=Path)
parser.add_argument("--fast-report", required=True, type=Path)
parser.add_argument("--def", dest="def_file", type=Path)
parser.add_argument("--report", required=True, type=Path)
args = parser.parse_args()

lines = []
failures = []


def say(text):
    print(text)
    lines.append(text)


def check(passed, text):
    say(("PASS  " if passed else "FAIL  ") + text)
    if not passed:
        failures.append(text)


def guarded(name, step):
    """Runs one check, so that a crash counts as a failure and the others still run."""
    try:
        step()
    except RuntimeError as error:
        check(False, f"{name} could not run: {error}")
    except Exception as error:
        traceback.print_exc()
        check(False, f"{name} could not run: {type(error).__name__}: {error}")


say(f"own checks on {args.odb}")
database = None
if args.odb.is_file():
    database = odb.dbDatabase.create()
    odb.read_db(database, str(args.odb))
block = database.getChip().getBlock() if database and database.getChip() else None


def physical_only(master):
    return master.getType() in PHYSICAL_ONLY_TYPES or bool(PHYSICAL_ONLY_NAMES.match(master.getName()))


def need_block():
    if block is None:
        raise RuntimeError(f"no design in {args.odb}")
    return block


# clock tree
def clock_tree():
    where = f", see {args.clock_log}" if args.clock_log else ""
    if not args.clock_report.is_file():
        raise RuntimeError(f"{args.clock_report} was not written{where}")
    text = args.clock_report.read_text()
    if not re.search(r"^complete$", text, re.M):
        raise RuntimeError(f"{args.clock_report} is incomplete{where}")
    source = re.search(r"^database (.+)$", text, re.M)
    if source is None or Path(source.group(1)) != args.odb:
        raise RuntimeError(f"{args.clock_report} was written for another database")
    parasitics = re.search(r"^parasitics (.+)$", text, re.M)
    say(f"      parasitics from {parasitics.group(1) if parasitics else 'an unknown source'}")
    clocks = {}
    for match in re.finditer(r"^clock (\S+) flops (\d+) macro_pins (\d+)(?: latest (\S+) (\S+) earliest (\S+) (\S+))?$", text, re.M):
        name, flops, macro_pins, latest, latest_pin, earliest, earliest_pin = match.groups()
        clocks[name] = (int(flops), int(macro_pins), latest and float(latest), latest_pin, earliest and float(earliest), earliest_pin)
    if CORE_CLOCK not in clocks or clocks[CORE_CLOCK][2] is None:
        raise RuntimeError(f"{args.clock_report} gives no arrivals for {CORE_CLOCK}")

    flops, macro_pins, latest, latest_pin, earliest, earliest_pin = clocks[CORE_CLOCK]
    check(macro_pins == CORE_MACRO_CLOCK_PINS, f"{CORE_CLOCK} reaches {flops} flop and {macro_pins} macro clock pins ({CORE_MACRO_CLOCK_PINS} macro clock pins)")
    check(latest <= MAX_INSERTION_PS, f"{CORE_CLOCK} insertion delay {latest:.1f} ps at {latest_pin} (at most {MAX_INSERTION_PS:g} ps)")
    check(latest - earliest <= MAX_SKEW_PS,
          f"{CORE_CLOCK} skew {latest - earliest:.1f} ps between late arrivals, earliest {earliest:.1f} ps at {earliest_pin} (at most {MAX_SKEW_PS:g} ps)")
    unclocked = re.search(r"^unclocked (\d+)(.*)$", text, re.M)
    if unclocked is None:
        raise RuntimeError(f"{args.clock_report} does not count the unclocked sinks")
    check(unclocked.group(1) == "0", f"register and macro clock pins without a clock arrival {unclocked.group(1)}{unclocked.group(2).rstrip()} (none)")
    for match in re.finditer(r"^segment (.+)$", text, re.M):
        say(f"      segment {match.group(1)}")
    for match in re.finditer(r"^slowest_leaf (.+)$", text, re.M):
        say(f"      slowest leaf {match.group(1)}")
    for name in INFORMATION_CLOCKS:
        if name in clocks and clocks[name][2] is not None:
            flops, macro_pins, latest, latest_pin, earliest, earliest_pin = clocks[name]
            say(f"      {name} insertion delay {latest:.1f} ps at {latest_pin} over {flops} flop and {macro_pins} macro clock pins (no limit)")
            check(latest - earliest <= MAX_SKEW_PS,
                  f"{name} skew {latest - earliest:.1f} ps between late arrivals, earliest {earliest:.1f} ps at {earliest_pin} (at most {MAX_SKEW_PS:g} ps)")
        else:
            raise RuntimeError(f"{args.clock_report} gives no arrivals for {name}")


# clock slew at the typical corner, at every register and macro clock pin
def typical_slew():
    if not args.typical_report.is_file():
        raise RuntimeError(f"{args.typical_report} was not written")
    text = args.typical_report.read_text()
    if not re.search(r"^complete$", text, re.M) or not re.search(r"^corner typical$", text, re.M):
        raise RuntimeError(f"{args.typical_report} is incomplete or not of the typical corner")
    found = set()
    for match in re.finditer(r"^slew (\S+) worst (\S+) (\S+) over (\d+) of (\d+)$", text, re.M):
        clock, worst, pin, over, pins = match.groups()
        found.add(clock)
        check(float(worst) <= MAX_TYPICAL_SLEW_PS and over == "0",
              f"{clock} slew at the typical corner {float(worst):.1f} ps at {pin}, {over} of {pins} clock pins over (at most {MAX_TYPICAL_SLEW_PS:g} ps)")
    for clock in [CORE_CLOCK] + INFORMATION_CLOCKS:
        if clock not in found:
            raise RuntimeError(f"{args.typical_report} gives no slew for {clock}")


# insertion and skew at the typical and fast corners, for the top's clock budget
def other_corners():
    for report in (args.typical_report, args.fast_report):
        if not report.is_file():
            raise RuntimeError(f"{report} was not written")
        text = report.read_text()
        corner = re.search(r"^corner (\S+)$", text, re.M)
        if not re.search(r"^complete$", text, re.M) or corner is None:
            raise RuntimeError(f"{report} is incomplete")
        for match in re.finditer(r"^clock (\S+) flops (\d+) macro_pins (\d+) latest (\S+) (\S+) earliest (\S+) (\S+)$", text, re.M):
            name, flops, macro_pins, latest, _, earliest, _ = match.groups()
            say(f"      {name} at the {corner.group(1)} corner: insertion delay {float(latest):.1f} ps, skew {float(latest) - float(earliest):.1f} ps (no limit)")


# Wire length by layer of one net's routing in a DEF. A routing statement
# starts on its layer and changes layer at every via on its way, so each
# segment counts on the layer that the last via left it on.
def via_layers(text):
    layers = {}
    vias = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.M | re.S)
    for name, body in re.findall(r"-\s+(\S+)(.*?);", vias.group(1) if vias else "", re.S):
        found = re.search(r"\+\s*LAYERS\s+(M\d)\s+\S+\s+(M\d)", body)
        metals = [found.group(1), found.group(2)] if found else sorted(set(re.findall(r"RECT\s+(M\d)\b", body)))
        if len(metals) == 2:
            layers[name] = tuple(metals)
    return layers


ROUTE_TOKENS = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+[-\d]+)?\s*\)|(\S+)")


def routed_length(entry, vias, scale):
    length = {}
    routing = re.search(r"\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)\s(.*)", entry, re.S)
    if routing is None:
        return length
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
            point = (previous[0] if x == "*" else float(x), previous[1] if y == "*" else float(y))
            if previous is not None:
                length[layer] = length.get(layer, 0.0) + (abs(point[0] - previous[0]) + abs(point[1] - previous[1])) / scale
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
    return length


# distribution nets keep their rule and their layers on the routed layout
def distribution_routing():
    if args.def_file is None or not args.def_file.is_file():
        raise RuntimeError("no routed DEF was given, so the rule and layers of the clock distribution were not read")
    text = args.def_file.read_text()
    scale = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    vias = via_layers(text)
    nets = text[text.index("\nNETS "):text.index("\nEND NETS")]
    length = {}
    without_rule = []
    count = 0
    ruled = 0
    for entry in nets.split(";"):
        name = re.match(r"\s*-\s+(\S+)", entry)
        if not name or not DISTRIBUTION_NETS.match(name.group(1)):
            continue
        count += 1
        if RULED_NETS.match(name.group(1)):
            ruled += 1
            if not re.search(rf"\+\s+NONDEFAULTRULE\s+{DISTRIBUTION_RULE}\b", entry):
                without_rule.append(name.group(1))
        for layer, value in routed_length(entry, vias, scale).items():
            length[layer] = length.get(layer, 0.0) + value
    if count == 0:
        raise RuntimeError(f"no clock distribution net in {args.def_file}")
    total = sum(length.values())
    upper = sum(value for layer, value in length.items() if layer in DISTRIBUTION_LAYERS)
    layers = ", ".join(f"{layer} {value:.0f} um" for layer, value in sorted(length.items()))
    check(ruled > 0 and not without_rule, f"{ruled - len(without_rule)} of {ruled} root, line and region nets carry {DISTRIBUTION_RULE} {without_rule[:3]}")
    check(total > 0 and upper >= MIN_DISTRIBUTION_SHARE * total,
          f"clock distribution wire {upper:.0f} of {total:.0f} um on M6 and M7 ({layers}; at least {100 * MIN_DISTRIBUTION_SHARE:g}%)")


# the ECO stage leaves a note when it passed the routed database on unrepaired
def eco_stage():
    marker = args.odb.parent / "eco_failed.txt"
    check(not marker.exists(), f"ECO stage failure note in {args.odb.parent}: {marker.read_text().strip() if marker.exists() else 'none'}")


# threshold voltage
def slvt_share():
    cells = [inst for inst in need_block().getInsts() if not inst.getMaster().isBlock() and not physical_only(inst.getMaster())]
    if not cells:
        raise RuntimeError("the database holds no standard cells")
    slvt = sum(inst.getMaster().getName().endswith("_SL") for inst in cells)
    check(slvt <= SLVT_SHARE * len(cells),
          f"SLVT {slvt} of {len(cells)} cells, {100.0 * slvt / len(cells):.1f}% (at most {100 * SLVT_SHARE:g}%)")


# utilization
def utilization():
    design = need_block()
    scale = design.getDbUnitsPerMicron()
    core = design.getCoreArea()
    core_area = core.dx() * core.dy() / scale / scale
    if core_area <= 0:
        raise RuntimeError("the core area is empty")
    cell_area = macro_area = 0.0
    for inst in design.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / scale / scale
        if master.isBlock():
            macro_area += area
        elif not physical_only(master):
            cell_area += area
    check(True, f"utilization {100.0 * (cell_area + macro_area) / core_area:.1f}%, cells {cell_area:.0f} um2 and macros {macro_area:.0f} um2 "
                f"in a {core_area:.0f} um2 core, without physical-only cells (no limit after the floorplan)")


# withdrawn macro
def withdrawn_macro():
    found = []
    for folder in PLATFORM_FOLDERS:
        if not (args.platform / folder).is_dir() or not any((args.platform / folder).iterdir()):
            raise RuntimeError(f"the platform copy has no {folder} folder in {args.platform}")
    if not (args.platform / "config.mk").is_file():
        raise RuntimeError(f"the platform copy has no config.mk in {args.platform}")
    scanned = 0
    for path in sorted(args.platform.rglob("*")):
        if not path.is_file():
            continue
        scanned += 1
        text = gzip.decompress(path.read_bytes()) if path.suffix == ".gz" else path.read_bytes()
        if WITHDRAWN in path.name or WITHDRAWN.encode() in text:
            found.append(str(path.relative_to(args.platform)))
    masters = [f"{lib.getName()}/{master.getName()}" for lib in database.getLibs() for master in lib.getMasters() if master.getName() == WITHDRAWN] if database else []
    instances = [inst.getName() for inst in need_block().getInsts() if inst.getMaster().getName() == WITHDRAWN]
    check(not found and not masters and not instances,
          f"{WITHDRAWN} in {len(found)} of {scanned} platform files {found[:3]}, {len(masters)} database masters, {len(instances)} instances (none)")


guarded("clock tree", clock_tree)
guarded("typical clock slew", typical_slew)
guarded("clock distribution routing", distribution_routing)
guarded("other corners", other_corners)
guarded("ECO stage", eco_stage)
guarded("SLVT share", slvt_share)
guarded("utilization", utilization)
guarded("withdrawn macro", withdrawn_macro)

say(f"own_checks: {'FAIL' if failures else 'PASS'}, {len(failures)} failed on {args.odb}")
args.report.parent.mkdir(parents=True, exist_ok=True)
args.report.write_text("\n".join(lines) + "\n")
sys.exit(1 if failures else 0)
