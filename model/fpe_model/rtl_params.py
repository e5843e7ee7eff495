import re
from pathlib import Path

PACKAGE = Path(__file__).resolve().parents[2] / "rtl" / "fpe_pkg.sv"


def read_package(path=PACKAGE):
    """Integer localparams of fpe_pkg, for example FFT_WIDTH."""
    text = Path(path).read_text()
    params = {}
    for name, value in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*(\d+)\s*;", text):
        params[name] = int(value)
    return params


def fft_width(path=PACKAGE):
    return read_package(path)["FFT_WIDTH"]
