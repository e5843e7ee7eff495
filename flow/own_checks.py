import argparse
import gzip
import re
import sys
import traceback
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).resolve().parent))
import clock_layers  # noqa: E402

CORE_CLOCK = "core_clk"
INFORMATION_CLOCKS = ["stream_clk"]
MAX_INSERTION_PS = 350.0
MAX_SKEW_PS = 80.0
MAX_TYPICAL_SLEW_PS = 60.0
RULED_NETS = re.compile(r"^core_clk_(root|line\d+_\d+|region\d+_net)$")
DISTRIBUTION_RULE = "trunk_rule"
ACCESS_REACH_UM = clock_layers.ACCESS_REACH_UM
ACCESS_PER_PIN_UM = 2.0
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
parser.add_argument("--clock-report", type=Path)
parser.add_argument("--clock-log", type=Path)
parser.add_argument("--typical-report", type=Path)
parser.add_argument("--fast-report", type=Path)
parser.add_argument("--def", dest="def_file", type=Path)
parser.add_argument("--report", required=True, type=Path)
parser.add_argument("--only", help="run only this check, as named in the report")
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
    if args.clock_report is None or not args.clock_report.is_file():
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
    if args.typical_report is None or not args.typical_report.is_file():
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
        if report is None or not report.is_file():
            raise RuntimeError(f"{report} was not written")
        text = report.read_text()
        corner = re.search(r"^corner (\S+)$", text, re.M)
        if not re.search(r"^complete$", text, re.M) or corner is None:
            raise RuntimeError(f"{report} is incomplete")
        for match in re.finditer(r"^clock (\S+) flops (\d+) macro_pins (\d+) latest (\S+) (\S+) earliest (\S+) (\S+)$", text, re.M):
            name, flops, macro_pins, latest, _, earliest, _ = match.groups()
            say(f"      {name} at the {corner.group(1)} corner: insertion delay {float(latest):.1f} ps, skew {float(latest) - float(earliest):.1f} ps (no limit)")


# The clock distribution runs on M6 and M7 apart from the access to its
# pins. Wire below M6 counts as pin access within ACCESS_REACH_UM of a pin of
# its own net, and every net is held to ACCESS_PER_PIN_UM of it a pin.
def distribution_routing():
    if args.def_file is None or not args.def_file.is_file():
        raise RuntimeError("no routed DEF was given, so the rule and layers of the clock distribution were not read")
    text = args.def_file.read_text()
    scale = need_block().getDbUnitsPerMicron()
    pins = {}
    for net in need_block().getNets():
        name = net.getName()
        if not clock_layers.DISTRIBUTION_NETS.match(name):
            continue
        boxes = [terminal.getBBox() for terminal in list(net.getITerms()) + list(net.getBTerms())]
        pins[name] = [(box.xMin() / scale, box.yMin() / scale, box.xMax() / scale, box.yMax() / scale) for box in boxes]
    if not pins:
        raise RuntimeError(f"no clock distribution net in {args.odb}")
    figures, per_net = clock_layers.distribution_wire(text, pins, ACCESS_REACH_UM)
    missing = sorted(set(pins) - set(per_net))
    if missing:
        raise RuntimeError(f"{len(missing)} clock distribution nets of the database are not in {args.def_file} {missing[:3]}")
    ruled = [name for name in per_net if RULED_NETS.match(name)]
    without_rule = [name for name in ruled if per_net[name][3] != DISTRIBUTION_RULE]
    check(ruled and not without_rule, f"{len(ruled) - len(without_rule)} of {len(ruled)} root, line and region nets carry {DISTRIBUTION_RULE} {without_rule[:3]}")

    total = upper = 0.0
    for kind in ("root", "line", "region", "branch"):
        if kind not in figures:
            raise RuntimeError(f"no {kind} net of the clock distribution in {args.def_file}")
        item = figures[kind]
        layers = ", ".join(f"{layer} {value:.0f}" for layer, value in sorted(item["layers"].items()))
        say(f"      {kind}: {item['nets']} nets, {item['pins']} pins, M6 and M7 {item['upper']:.0f} um, "
            f"below M6 {item['access']:.1f} um of pin access and {item['elsewhere']:.1f} um elsewhere ({layers} um)")
        total += item["upper"] + item["access"] + item["elsewhere"]
        upper += item["upper"]
    if total == 0:
        raise RuntimeError(f"the clock distribution has no routed wire in {args.def_file}")
    say(f"      all distribution wire on M6 and M7: {upper:.0f} of {total:.0f} um ({100 * upper / total:.1f}%, for information)")

    stray = sorted(((elsewhere, name) for name, (count, below, elsewhere, rule) in per_net.items() if elsewhere > 0), reverse=True)
    check(not stray, f"clock distribution wire below M6 farther than {ACCESS_REACH_UM:g} um from a pin of its net "
          f"{sum(length for length, name in stray):.1f} um on {len(stray)} nets {[f'{name} {length:.1f}' for length, name in stray[:3]]} (none)")
    heavy = sorted(((below / count if count else below, name) for name, (count, below, elsewhere, rule) in per_net.items()
                    if below > ACCESS_PER_PIN_UM * count), reverse=True)
    worst = max((below / count if count else below, name) for name, (count, below, elsewhere, rule) in per_net.items())
    check(not heavy, f"clock distribution pin access below M6 at most {worst[0]:.2f} um a pin on {worst[1]}, "
          f"{len(heavy)} nets over {ACCESS_PER_PIN_UM:g} um a pin {[name for length, name in heavy[:3]]}")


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


checks = [("clock tree", clock_tree), ("typical clock slew", typical_slew), ("clock distribution routing", distribution_routing),
          ("other corners", other_corners), ("ECO stage", eco_stage), ("SLVT share", slvt_share),
          ("utilization", utilization), ("withdrawn macro", withdrawn_macro)]
if args.only and args.only not in dict(checks):
    check(False, f"no own check named {args.only!r}")
for name, step in checks:
    if args.only in (None, name):
        guarded(name, step)

say(f"own_checks: {'FAIL' if failures else 'PASS'}, {len(failures)} failed on {args.odb}")
args.report.parent.mkdir(parents=True, exist_ok=True)
args.report.write_text("\n".join(lines) + "\n")
sys.exit(1 if failures else 0)
