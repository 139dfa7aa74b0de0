# ============================================================================
# layout_files.py : LEF files of the flow settings and their cells
# ============================================================================

import re
import subprocess
from pathlib import Path

SETTINGS_SCRIPT = r"""
source [lindex $argv end]
puts [join $lef_files \n]
"""


class LayoutFileError(Exception):
    pass


def read_text(path, what):
    try:
        return Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise LayoutFileError(f"cannot read {what} {path}: {error}") from error


def lef_files(config):
    result = subprocess.run(["tclsh", "-", str(config)], input=SETTINGS_SCRIPT,
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise LayoutFileError(f"cannot read {config}: {result.stderr.strip()}")
    return [line for line in result.stdout.splitlines() if line]


# Cells with their size, area, class and output pins, and site heights
def read_lef(paths):
    masters = {}
    sites = {}
    for path in paths:
        text = read_text(path, "LEF")
        for name, body in re.findall(r"^SITE\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sites[name] = float(size.group(2))
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"^\s*CLASS\s+(\w+)(?:\s+(\w+))?", body, re.M)
            if not size or not kind:
                raise LayoutFileError(f"{name} in {path} has no SIZE or CLASS")
            width, height = float(size.group(1)), float(size.group(2))
            outputs = {pin for pin, direction in
                       re.findall(r"^\s*PIN\s+(\S+)\s+DIRECTION\s+(\w+)", body, re.M)
                       if direction == "OUTPUT"}
            masters[name] = {"size": (width, height), "area": width * height,
                             "class": kind.group(1), "subclass": kind.group(2) or "",
                             "outputs": outputs}
    if not masters:
        raise LayoutFileError("the LEF files hold no cells")
    return masters, sites
