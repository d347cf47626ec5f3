# ============================================================================
# release_record.py  Release record from the logs of make release
# ============================================================================

# Exit 0 for a clean checkout whose sign-off, equivalence and own checks all
# passed, 1 for a record that lists a failure, and 2 where a log can't be
# read, so that a bad input is seen to be refused for its fault.

import json
import re
import sys
from pathlib import Path


def fail(message):
    print(f"release_record: {message}", file=sys.stderr)
    sys.exit(2)


def read(path):
    path = Path(path)
    if not path.is_file():
        fail(f"missing {path}")
    return path.read_text()


def own_steps(own_log):
    """Each own-check step with its outcome and its PASS and FAIL lines."""
    steps = []
    current = None
    for line in own_log.splitlines():
        opening = re.fullmatch(r"=== (\S+)", line)
        closing = re.fullmatch(r"=== (\S+) (passed|FAILED)", line)
        if closing:
            if current is None or current["name"] != closing.group(1):
                fail(f"own.log closes step {closing.group(1)} that it did not open")
            current["status"] = closing.group(2)
            steps.append(current)
            current = None
        elif opening:
            if current is not None:
                fail(f"own.log opens step {opening.group(1)} inside step {current['name']}")
            current = {"name": opening.group(1), "status": None, "lines": []}
        elif current is not None and re.match(r"(PASS|FAIL) ", line):
            current["lines"].append(line)
    if current is not None:
        fail(f"own.log ends inside step {current['name']}")
    return steps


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
    if report.get("verdict") != verdicts[0]:
        fail(f"report.json gives the verdict {report.get('verdict')}, signoff.log {verdicts[0]}")
    figures = report.get("figures", {})

    # Equivalence, as the equivalence job states it
    equivalence_log = read(folder / "equivalence.log")
    equivalence = re.findall(r"^EQUIVALENCE (PASS|FAIL) (.*)$", equivalence_log, re.M)
    if len(equivalence) != 1:
        fail("no single EQUIVALENCE line in equivalence.log")

    # Own checks
    own_log = read(folder / "own.log")
    own_total = re.findall(r"^(\d+) passed, (\d+) failed$", own_log, re.M)
    steps = own_steps(own_log)
    if len(own_total) != 1 or not steps:
        fail("no summary or no check steps in own.log")
    if int(own_total[0][0]) + int(own_total[0][1]) != len(steps):
        fail(f"own.log counts {own_total[0][0]} and {own_total[0][1]} but holds {len(steps)} steps")

    eco = read(folder / "eco_record.txt").splitlines()[:13]
    if len(eco) < 2:
        fail("eco_record.txt holds no table")

    def table(log_name, title):
        found = re.search(rf"^{title}.*?\n\n(.*?)\n\n", read(folder / log_name), re.M | re.S)
        if not found:
            fail(f"no table '{title}' in {log_name}")
        return found.group(1).splitlines()

    timing = {check: table("timing.log", f"Worst {check} slack by class") for check in ("setup", "hold")}
    banks = table("timing.log", "Setup slack of class bank_read by bank")
    grade = table("timing_1200.log", "Worst setup slack by class")

    # Verdict
    failures = []
    if verdicts[0] != "PASS":
        failures.append(f"sign-off {verdicts[0]}")
    if equivalence[0][0] != "PASS":
        failures.append("equivalence FAIL")
    if own_total[0][1] != "0":
        failures.append(f"{own_total[0][1]} own checks failed")
    if commit[1] != "clean":
        failures.append("the checkout had changes")

    # Record
    lines = [
        "Release record of mce",
        "Written by make release (scripts/release_record.py) from the run's logs.",
        "",
        f"commit            {commit[0]} ({commit[1]})",
        f"sign-off          {verdict_line}",
        f"equivalence       EQUIVALENCE {equivalence[0][0]} {equivalence[0][1]}",
        f"own checks        {own_total[0][0]} passed, {own_total[0][1]} failed",
        "",
        "Sign-off groups",
    ]
    lines += [f"  {status:5} {group:12} {rest}" for status, group, rest in groups]
    lines += ["", "Sign-off figures"]
    lines += [f"  {name:34} {value}" for name, value in sorted(figures.items())]

    # A step named *-bad runs a check on a planted fault from tests/cases and
    # passes when the check refuses it, so its FAIL lines are expected.
    lines += ["", "Own checks on the design"]
    for step in steps:
        if not step["name"].endswith("-bad"):
            lines.append(f"  {step['name']:22} {step['status']}")
            lines += [f"    {line}" for line in step["lines"]]
    lines += ["", "Own checks on bad inputs (tests/cases): each passes when its check refuses the planted fault"]
    for step in steps:
        if step["name"].endswith("-bad"):
            lines.append(f"  {step['name']:22} {step['status']}")
            lines += [f"    expected {line}" for line in step["lines"]]

    for check, corner in (("setup", "SS"), ("hold", "FF")):
        lines += ["", f"Worst {check} slack by path class at {corner}"]
        lines += [f"  {line}" for line in timing[check]]
    lines += ["", "Bank reads at SS, every bank's hops (ps)"]
    lines += [f"  {line}" for line in banks]
    lines += ["", "Worst setup slack by path class at SS with clk at 833 ps (the 1.2 GHz grade's study, not judged)"]
    lines += [f"  {line}" for line in grade]
    lines += ["", "ECO stage"]
    lines += [f"  {line}" for line in eco]
    lines += ["", "RELEASE PASS" if not failures else "RELEASE FAIL: " + ", ".join(failures)]
    print("\n".join(lines))

    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
