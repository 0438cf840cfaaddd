#!/usr/bin/env python3
# ==============================================================================
# check_route.py          Router DRC and final slack against the open items
# ==============================================================================

"""Fail on a router DRC violation or a negative final slack that
signoff/pending does not list.

Usage: check_route.py LOG_FOLDER PENDING_FILE

The routing stage's log gives the router's violation count, and the ECO
stage's log replaces it when the ECO rerouted. The final stage's log gives
setup and hold slack of every scene. Open items use the keys route_drc,
route_setup and route_hold.
"""

import re
import sys
from pathlib import Path

TIMING = re.compile(r"^Timing, final, extracted, (\S+): setup (-?[\d.]+) ps "
                    r"\(TNS (-?[\d.]+)\), hold (-?[\d.]+) ps \(TNS (-?[\d.]+)\)$")
VIOLATIONS = re.compile(r"^Router violations: (\d+)$")


def fail(message):
    print(f"MISS  {message}")
    return 1


def read_log(path):
    if not path.is_file():
        raise ValueError(f"cannot check: no log {path}")
    return path.read_text(errors="replace").splitlines()


def pending_keys(path):
    if not path.is_file():
        return set()
    keys = set()
    for line in path.read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def main():
    if len(sys.argv) != 3:
        print(__doc__)
        return 2
    logs = Path(sys.argv[1])
    pending = pending_keys(Path(sys.argv[2]))
    misses = 0

    # Router violations
    try:
        counts = [int(m.group(1)) for line in read_log(logs / "route.log")
                  if (m := VIOLATIONS.match(line))]
        if (logs / "eco.log").is_file():
            counts += [int(m.group(1)) for line in read_log(logs / "eco.log")
                       if (m := VIOLATIONS.match(line))]
        final_lines = read_log(logs / "final.log")
    except ValueError as error:
        return fail(str(error))
    if not counts:
        return fail("cannot check: the routing log gives no violation count")
    drc = counts[-1]
    if drc and "route_drc" not in pending:
        misses += fail(f"router DRC      {drc} violations, not in signoff/pending")
    else:
        print(f"PASS  router DRC      {drc} violations" + (" (open item)" if drc else ""))

    # Final slack of every scene
    scenes = [m.groups() for line in final_lines if (m := TIMING.match(line))]
    if not scenes:
        return fail("cannot check: the final log gives no timing")
    for name, setup, _, hold, _ in scenes:
        for kind, value in (("setup", float(setup)), ("hold", float(hold))):
            key = f"route_{kind}"
            if value < 0 and key not in pending:
                misses += fail(f"{kind:<5} slack     {value:+.1f} ps in {name}, not in signoff/pending")
            else:
                print(f"PASS  {kind:<5} slack     {value:+.1f} ps in {name}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
