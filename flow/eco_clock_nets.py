# Lists the clock distribution nets whose wire below M6 runs farther than the
# pin-access reach from every pin of its own net, by the measure of the own
# checks (flow/clock_layers.py), on a routed database. The ECO stage routes
# these nets again on the guides of the global route stage, which keep every
# distribution net on M6 and M7 apart from pin access; the list written after
# the stage is for its log.
#   openroad -python -exit -no_splash -no_init flow/eco_clock_nets.py --odb DB --def DEF --out LIST
import argparse
import sys
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).resolve().parent))
import clock_layers  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True, type=Path)
parser.add_argument("--def", dest="def_file", required=True, type=Path, help="DEF written here from the database")
parser.add_argument("--out", required=True, type=Path)
args = parser.parse_args()

db = odb.dbDatabase.create()
if odb.read_db(db, str(args.odb)) is None or db.getChip() is None:
    sys.exit(f"eco_clock_nets: {args.odb} was not read")
block = db.getChip().getBlock()
pins = clock_layers.distribution_pins(block)
if not pins:
    sys.exit(f"eco_clock_nets: no clock distribution net in {args.odb}")
args.def_file.unlink(missing_ok=True)
odb.write_def(block, str(args.def_file))
if not args.def_file.is_file():
    sys.exit(f"eco_clock_nets: {args.def_file} was not written")
figures, per_net = clock_layers.distribution_wire(args.def_file.read_text(), pins, clock_layers.ACCESS_REACH_UM)
missing = sorted(set(pins) - set(per_net))
if missing:
    sys.exit(f"eco_clock_nets: {len(missing)} distribution nets are not in {args.def_file} {missing[:3]}")
stray = sorted(((elsewhere, name) for name, (count, below, elsewhere, rule) in per_net.items() if elsewhere > 0),
               reverse=True)
args.out.write_text("".join(f"{name} {length:.3f}\n" for length, name in stray))
print(f"eco_clock_nets: {sum(length for length, name in stray):.1f} um of distribution wire below M6 farther than "
      f"{clock_layers.ACCESS_REACH_UM:g} um from a pin of its net, on {len(stray)} of {len(per_net)} nets; list in {args.out}")
args.def_file.unlink()
