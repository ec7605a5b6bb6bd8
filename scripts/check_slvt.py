#!/usr/bin/env python3
import re
import subprocess
import sys
from collections import Counter

LIMIT_PCT = 25.0
CELL = re.compile(r"^\s*(\w+)_ASAP7_75t_(R|L|SL|SRAM)\s+\\?\S+\s*\(", re.M)
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def masters_from_netlist(path):
    with open(path) as netlist:
        return [(name, flavour) for name, flavour in CELL.findall(netlist.read())]


def masters_from_database(path):
    # One line per instance with its master, read by OpenROAD.
    script = (f"read_db {{{path}}}\n"
              "foreach inst [[ord::get_db_block] getInsts] {puts \"MASTER [[$inst getMaster] getName]\"}\n"
              "puts END\n")
    run = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit"], input=script,
                         capture_output=True, text=True, timeout=600)
    if run.returncode != 0 or "END" not in run.stdout.split():
        raise RuntimeError(f"openroad failed on {path}: {run.stderr.strip()[-300:]}")
    found = []
    for line in run.stdout.splitlines():
        match = re.match(r"MASTER (\w+)_ASAP7_75t_(R|L|SL|SRAM)$", line)
        if match:
            found.append(match.groups())
    return found


def main():
    if len(sys.argv) != 2:
        print("usage: check_slvt.py NETLIST.v|DATABASE.odb")
        return 2
    path = sys.argv[1]
    try:
        open(path).close()
        masters = masters_from_database(path) if path.endswith(".odb") else masters_from_netlist(path)
    except (OSError, RuntimeError, subprocess.TimeoutExpired) as error:
        print(f"check_slvt: FAIL ({error})")
        return 1

    flavours = Counter(flavour for name, flavour in masters if not name.startswith(PHYSICAL))
    total = sum(flavours.values())
    if total == 0:
        print(f"check_slvt: FAIL (no ASAP7 standard cells in {path})")
        return 1

    share = 100.0 * flavours["SL"] / total
    margin = LIMIT_PCT - share
    counts = ", ".join(f"{flavour} {flavours[flavour]}" for flavour in ("R", "L", "SL", "SRAM") if flavours[flavour])
    print(f"cells {total} ({counts}), taps, fill and decap left out")
    print(f"SLVT share {share:.2f} %  limit {LIMIT_PCT:.0f} %  margin {margin:.2f}  {'pass' if margin >= 0 else 'FAIL'}")
    print(f"check_slvt {path}: {'PASS' if margin >= 0 else 'FAIL'}")
    return 0 if margin >= 0 else 1


if __name__ == "__main__":
    sys.exit(main())
