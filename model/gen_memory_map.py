#!/usr/bin/env python3
import argparse
import csv
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(Path(__file__).resolve().parent))

from fpe_model.memory_map import address, bank, slot  # noqa: E402
from fpe_model.rtl_params import read_package  # noqa: E402

COLUMNS = ["row", "column", "bank", "address", "slot", "real_bits", "imag_bits"]


def entries(line, sample_width):
    slot_width = 2 * sample_width
    for row in range(line):
        for column in range(line):
            position = slot(row, column)
            low = slot_width * position
            middle = low + sample_width
            yield [
                row,
                column,
                bank(row, column),
                address(row, column),
                position,
                f"{middle + sample_width - 1}:{middle}",
                f"{middle - 1}:{low}",
            ]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=Path, default=ROOT / "views" / "memory_map.csv")
    args = parser.parse_args()

    params = read_package()
    args.out.parent.mkdir(parents=True, exist_ok=True)
    with open(args.out, "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(COLUMNS)
        writer.writerows(entries(params["LINE_SAMPLES"], params["SAMPLE_WIDTH"]))


if __name__ == "__main__":
    main()
