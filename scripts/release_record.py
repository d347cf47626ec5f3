# ============================================================================
# release_record.py  Release record from the logs of make release
# ============================================================================

import json
import re
import sys
from pathlib import Path


def fail(message):
    print(f"release_record: {message}", file=sys.stderr)
    sys.exit(1)


def read(path):
    path = Path(path)
    if not path.is_file():
        fail(f"missing {path}")
    return path.read_text()


def main():
    if len(sys.argv) != 2:
        fail("usage: release_record.py RELEASE_FOLDER")
    folder = Path(sys.argv[1])

    commit = read(folder / "commit.txt").split()
    if len(commit) != 2 or not re.fullmatch(r"[0-9a-f]{40}", commit[0]) or commit[1] not in ("clean", "changed"):
        fail("commit.txt must hold the commit and clean or changed")

    # Sign-off
    signoff_log = read(folder / "signoff.log")
    groups = re.findall(r"^(PASS|FAIL|N/A|OPEN)\s+(\S+)\s+(.*)$", signoff_log, re.M)
    verdicts = re.findall(r"^SIGNOFF (PASS|FAIL|OPEN|PARTIAL|ERROR)\b.*$", signoff_log, re.M)
    if not groups or len(verdicts) != 1:
        fail("no group lines or no single verdict line in signoff.log")
    verdict_line = next(line for line in signoff_log.splitlines() if line.startswith("SIGNOFF "))
    report = json.loads(read(folder / "report.json"))
    if not report.get("release"):
        fail("report.json is not from a release run")
    figures = report.get("figures", {})

    # Equivalence and own checks
    equivalence_log = read(folder / "equivalence.log")
    equivalence = re.findall(r"Verdict: (\S+) \(exit (\d+)\)", equivalence_log)
    if len(equivalence) != 1:
        fail("no single verdict in equivalence.log")
    own_log = read(folder / "own.log")
    own_total = re.findall(r"^(\d+) passed, (\d+) failed$", own_log, re.M)
    own_lines = re.findall(r"^=== (\S+) (passed|FAILED)$", own_log, re.M)
    if len(own_total) != 1 or not own_lines:
        fail("no summary or no check lines in own.log")
    own_figures = re.findall(r"^(PASS|FAIL) +(.*)$", own_log, re.M)

    eco = read(folder / "eco_record.txt").splitlines()[:13]

    timing_log = read(folder / "timing.log")
    timing = {}
    for check in ("setup", "hold"):
        found = re.search(rf"^Worst {check} slack by class.*?\n\n(.*?)\n\n", timing_log, re.M | re.S)
        if not found:
            fail(f"no {check} table by class in timing.log")
        timing[check] = found.group(1).splitlines()

    # Record
    lines = [
        "Release record of mce",
        "Written by make release (scripts/release_record.py) from the run's logs.",
        "",
        f"commit            {commit[0]} ({commit[1]})",
        f"sign-off          {verdict_line}",
        f"equivalence       {equivalence[0][0]} (exit {equivalence[0][1]}), final netlist against the RTL",
        f"own checks        {own_total[0][0]} passed, {own_total[0][1]} failed",
        "",
        "Sign-off groups",
    ]
    lines += [f"  {status:5} {group:12} {rest}" for status, group, rest in groups]
    lines += ["", "Sign-off figures"]
    lines += [f"  {name:34} {value}" for name, value in sorted(figures.items())]
    lines += ["", "Own checks"]
    lines += [f"  {name:22} {status}" for name, status in own_lines]
    lines += [f"  {status} {text}" for status, text in own_figures]
    for check, corner in (("setup", "SS"), ("hold", "FF")):
        lines += ["", f"Worst {check} slack by path class at {corner}"]
        lines += [f"  {line}" for line in timing[check]]
    lines += ["", "ECO stage"]
    lines += [f"  {line}" for line in eco]
    print("\n".join(lines))

    passed = (verdicts[0] == "PASS" and equivalence[0][1] == "0"
              and own_total[0][1] == "0" and commit[1] == "clean")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
