#!/usr/bin/env python3
# ============================================================================
# splice.py  New wiring of the touched nets into the ECO's DEF
# ============================================================================

import argparse
import re
import sys

NET_START = re.compile(r"^\s*- (\S+)")


def net_entries(path):
    """Each regular net's entry in the NETS section, by name, as its lines."""
    entries = {}
    order = []
    inside = False
    name = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            match = NET_START.match(line)
            if name is None:
                if not match:
                    raise SystemExit(f"splice: FAIL unexpected line in NETS of {path}: {line.strip()}")
                name = match.group(1)
                entries[name] = []
                order.append(name)
            entries[name].append(line)
            if line.rstrip().endswith(";"):
                name = None
    if name is not None:
        raise SystemExit(f"splice: FAIL net {name} in {path} has no end")
    return entries, order


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="DEF with the pin changes and no wires on the touched nets")
    parser.add_argument("--routed", required=True, help="DEF of the session that routed the touched nets")
    parser.add_argument("--touched", required=True, help="names of the touched nets, one a line")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.touched) as handle:
        touched = [line.strip() for line in handle if line.strip()]
    routed, _ = net_entries(arguments.routed)

    # The routed session holds every other net as special, so its NETS
    # section must hold the touched nets and nothing that carries wires.
    status = 0
    for name in touched:
        if name not in routed:
            print(f"splice: FAIL touched net {name} is not in {arguments.routed}")
            status = 1
        elif not any("ROUTED" in line for line in routed[name]):
            print(f"splice: FAIL touched net {name} has no wires in {arguments.routed}")
            status = 1
    extra = [name for name, lines in routed.items()
             if name not in touched and any("ROUTED" in line for line in lines)]
    if extra:
        print(f"splice: FAIL {len(extra)} nets outside the change were routed, {extra[:5]}")
        status = 1
    if status:
        return status

    replaced = 0
    inside = False
    name = None
    with open(arguments.base) as source, open(arguments.out, "w") as out:
        for line in source:
            if line.startswith("NETS "):
                inside = True
            elif line.startswith("END NETS"):
                inside = False
            if not inside or line.startswith("NETS "):
                out.write(line)
                continue
            if name is None:
                match = NET_START.match(line)
                name = match.group(1) if match else None
                if name in touched:
                    out.writelines(routed[name])
                    replaced += 1
            if name is not None and name not in touched:
                out.write(line)
            if name is not None and line.rstrip().endswith(";"):
                name = None
    if replaced != len(touched):
        print(f"splice: FAIL {replaced} of {len(touched)} touched nets found in {arguments.base}")
        return 1
    print(f"splice: wiring of {replaced} touched nets taken from {arguments.routed}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
