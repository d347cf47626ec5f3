#!/usr/bin/env python3
# ============================================================================
# record.py  Stage record of the ECO
# ============================================================================

import argparse
import re
import sys


def components(path):
    """Each component's master, place and orientation, from a DEF."""
    found = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS "):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                return found
            if not inside:
                continue
            match = re.match(r"\s*- (\S+) (\S+)(.*)", line)
            if match:
                name, master, rest = match.groups()
                place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
                found[name] = (master, place.groups()[1:] if place else None)
    raise SystemExit(f"record: FAIL {path} has no end of COMPONENTS")


def nets(path):
    """Each regular net's entry, as one string, from a DEF."""
    found = {}
    inside = False
    name = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                return found
            if not inside:
                continue
            if name is None:
                name = line.split()[1]
                found[name] = []
            found[name].append(line.strip())
            if line.rstrip().endswith(";"):
                found[name] = " ".join(found[name])
                name = None
    raise SystemExit(f"record: FAIL {path} has no end of NETS")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--log", required=True, help="log of the final session, with its eco: lines")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    base_cells = components(arguments.base)
    eco_cells = components(arguments.eco)
    added = sorted(set(eco_cells) - set(base_cells))
    removed = sorted(set(base_cells) - set(eco_cells))
    kept = set(base_cells) & set(eco_cells)
    moved = sorted(name for name in kept if base_cells[name][1] != eco_cells[name][1])
    resized = sorted(name for name in kept if base_cells[name][0] != eco_cells[name][0])

    base_nets = nets(arguments.base)
    eco_nets = nets(arguments.eco)
    changed = sorted(name for name in eco_nets if base_nets.get(name) != eco_nets[name])
    new_nets = [name for name in changed if name not in base_nets]

    with open(arguments.log) as handle:
        log = handle.read()
    slacks = re.findall(r"^eco: (setup|hold) at (slow|fast), least ECO path slack (-?[0-9.]+) ps$", log, re.M)
    antennas = re.findall(r"^antenna: (\d+) violations$", log, re.M)
    if len(slacks) != 2 or len(antennas) != 1:
        print(f"record: FAIL {arguments.log} lacks the ECO path slacks or the antenna count")
        return 1

    lines = [f"{'':30s} {'count':>8s}",
             f"{'cells added':30s} {len(added):8d}",
             f"{'cells removed':30s} {len(removed):8d}",
             f"{'cells moved':30s} {len(moved):8d}",
             f"{'cells resized':30s} {len(resized):8d}",
             f"{'nets changed':30s} {len(changed):8d}",
             f"{'nets created':30s} {len(new_nets):8d}",
             f"{'antenna violations':30s} {int(antennas[0]):8d}"]
    for kind, corner, slack in slacks:
        lines.append(f"{'ECO paths, ' + kind + ' at ' + ('SS' if corner == 'slow' else 'FF') + ' (ps)':30s} {float(slack):8.1f}")
    lines.append("")
    lines += [f"added {name}" for name in added]
    lines += [f"removed {name}" for name in removed]
    lines += [f"moved {name}" for name in moved]
    lines += [f"resized {name}" for name in resized]
    lines += [f"net {name}" for name in changed]
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[:11]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
