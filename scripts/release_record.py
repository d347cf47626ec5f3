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


# The two configurations of the release 2.0.1 layout and the two of the
# release 2.2 ECO on it: the files of each in the release folder carry its
# suffix, and each layout has its equivalence log and stage record. The ECO
# has its mask list too.
CONFIGURATIONS = (
    {"name": "mce", "grade": "1.0 GHz", "suffix": "", "period": "1000 ps", "layout": "release 2.0.1"},
    {"name": "mce_1200", "grade": "1.2 GHz", "suffix": "_1200", "period": "833 ps", "layout": "release 2.0.1"},
    {"name": "mce_eco", "grade": "1.0 GHz", "suffix": "_eco", "period": "1000 ps", "layout": "release 2.2 ECO"},
    {"name": "mce_1200_eco", "grade": "1.2 GHz", "suffix": "_1200_eco", "period": "833 ps", "layout": "release 2.2 ECO"},
)
LAYOUTS = (
    {"name": "release 2.0.1", "equivalence": "equivalence.log", "record": "eco_record.txt",
     "title": "Timing repair stage of the release 2.0.1 layout"},
    {"name": "release 2.2 ECO", "equivalence": "equivalence_eco.log", "record": "clip_status_record.txt",
     "title": "ECO stage of release 2.2 on the release 2.0.1 layout", "masks": "mask_list.txt"},
)


def signoff_result(folder, suffix):
    """Group lines, verdict line and figures of one configuration's run."""
    log_name = f"signoff{suffix}.log"
    signoff_log = read(folder / log_name)
    groups = re.findall(r"^(PASS|FAIL|N/A|OPEN)\s+(\S+)\s+(.*)$", signoff_log, re.M)
    verdicts = re.findall(r"^SIGNOFF (PASS|FAIL|OPEN|PARTIAL|ERROR)\b.*$", signoff_log, re.M)
    if not groups or len(verdicts) != 1:
        fail(f"no group lines or no single verdict line in {log_name}")
    verdict_line = next(line for line in signoff_log.splitlines() if line.startswith("SIGNOFF "))
    report = json.loads(read(folder / f"report{suffix}.json"))
    if report.get("verdict") != verdicts[0]:
        fail(f"report{suffix}.json gives the verdict {report.get('verdict')}, {log_name} {verdicts[0]}")
    return {"groups": groups, "verdict": verdicts[0], "line": verdict_line,
            "release": bool(report.get("release")), "figures": report.get("figures", {})}


def own_result(folder, suffix):
    """Steps and totals of one configuration's own checks."""
    log_name = f"own{suffix}.log"
    own_log = read(folder / log_name)
    own_total = re.findall(r"^(\d+) passed, (\d+) failed$", own_log, re.M)
    steps = own_steps(own_log)
    if len(own_total) != 1 or not steps:
        fail(f"no summary or no check steps in {log_name}")
    if int(own_total[0][0]) + int(own_total[0][1]) != len(steps):
        fail(f"{log_name} counts {own_total[0][0]} and {own_total[0][1]} but holds {len(steps)} steps")
    return {"passed": own_total[0][0], "failed": own_total[0][1], "steps": steps}


def main():
    arguments = sys.argv[1:]
    layouts = [layout["name"] for layout in LAYOUTS]
    if len(arguments) == 3 and arguments[1] == "--layouts":
        layouts = arguments[2].split(",")
        arguments = arguments[:1]
    if len(arguments) != 1 or not set(layouts) <= {layout["name"] for layout in LAYOUTS}:
        fail("usage: release_record.py RELEASE_FOLDER [--layouts 'release 2.0.1,release 2.2 ECO']")
    folder = Path(arguments[0])
    configurations = [configuration for configuration in CONFIGURATIONS if configuration["layout"] in layouts]

    commit = read(folder / "commit.txt").split()
    if len(commit) != 2 or not re.fullmatch(r"[0-9a-f]{40}", commit[0]) or commit[1] not in ("clean", "changed"):
        fail("commit.txt must hold the commit and clean or changed")

    # Equivalence of each layout's final netlist, as the equivalence job
    # states it, and the record of its last stage
    equivalence = {}
    stage_records = {}
    masks = {}
    for layout in LAYOUTS:
        if layout["name"] not in layouts:
            continue
        found = re.findall(r"^EQUIVALENCE (PASS|FAIL) (.*)$", read(folder / layout["equivalence"]), re.M)
        if len(found) != 1:
            fail(f"no single EQUIVALENCE line in {layout['equivalence']}")
        equivalence[layout["name"]] = found[0]
        stage_record = read(folder / layout["record"]).splitlines()[:13]
        if len(stage_record) < 2:
            fail(f"{layout['record']} holds no table")
        stage_records[layout["name"]] = stage_record
        if "masks" in layout:
            found = re.findall(r"^MASKS (\d+) changed(?:: (.*))?$", read(folder / layout["masks"]), re.M)
            if len(found) != 1:
                fail(f"no single MASKS line in {layout['masks']}")
            masks[layout["name"]] = found[0]

    def table(log_name, title):
        found = re.search(rf"^{title}.*?\n\n(.*?)\n\n", read(folder / log_name), re.M | re.S)
        if not found:
            fail(f"no table '{title}' in {log_name}")
        return found.group(1).splitlines()

    # Each configuration: sign-off, own checks and the timing by path class.
    # Each passes under the release bars or, where rows of its own stand in
    # tb/pending, is OPEN from a run without them and is not signed off.
    failures = []
    notes = []
    results = []
    for configuration in configurations:
        suffix = configuration["suffix"]
        signoff = signoff_result(folder, suffix)
        own = own_result(folder, suffix)
        timing_log = f"timing{suffix}.log"
        timing = {check: table(timing_log, f"Worst {check} slack by class") for check in ("setup", "hold")}
        banks = table(timing_log, "Setup slack of class bank_read by bank")
        results.append((configuration, signoff, own, timing, banks))

        name = configuration["name"]
        if signoff["verdict"] == "PASS" and signoff["release"]:
            pass
        elif signoff["verdict"] == "PASS":
            failures.append(f"{name} sign-off PASS without the release bars")
        elif signoff["verdict"] == "OPEN" and not signoff["release"]:
            notes.append(f"{name} sign-off OPEN: the {configuration['grade']} grade of the "
                         f"{configuration['layout']} is not signed off")
        else:
            failures.append(f"{name} sign-off {signoff['verdict']}")
        if own["failed"] != "0":
            failures.append(f"{own['failed']} own checks of {name} failed")

    for layout, (verdict, _) in equivalence.items():
        if verdict != "PASS":
            failures.append(f"equivalence of the {layout} FAIL")
    if commit[1] != "clean":
        failures.append("the checkout had changes")

    # Record
    lines = [
        "Release record of mce",
        "Written by make release (scripts/release_record.py) from the run's logs.",
        "",
        f"commit            {commit[0]} ({commit[1]})",
    ]
    for configuration, signoff, own, _, _ in results:
        bars = "release bars" if signoff["release"] else "without the release bars"
        lines.append(f"sign-off {configuration['name']:8} {signoff['line']} ({bars})")
    for layout, (verdict, rest) in equivalence.items():
        lines.append(f"equivalence       {layout}: EQUIVALENCE {verdict} {rest}")
    for layout, (count, names) in masks.items():
        lines.append(f"masks             {layout}: {count} changed{': ' + names if names else ''}")
    for configuration, _, own, _, _ in results:
        lines.append(f"own {configuration['name']:13} {own['passed']} passed, {own['failed']} failed")

    for configuration, signoff, own, timing, banks in results:
        heading = (f"{configuration['name']}, the {configuration['grade']} grade of the {configuration['layout']} "
                   f"(clk at {configuration['period']})")
        lines += ["", "=" * len(heading), heading, "=" * len(heading)]
        lines += ["", "Sign-off groups"]
        lines += [f"  {status:5} {group:12} {rest}" for status, group, rest in signoff["groups"]]
        lines += ["", "Sign-off figures"]
        lines += [f"  {name:34} {value}" for name, value in sorted(signoff["figures"].items())]

        # A step named *-bad runs a check on a planted fault from tests/cases
        # and passes when the check refuses it, so its FAIL lines are expected.
        lines += ["", "Own checks on the design"]
        for step in own["steps"]:
            if not step["name"].endswith("-bad"):
                lines.append(f"  {step['name']:22} {step['status']}")
                lines += [f"    {line}" for line in step["lines"]]
        bad_steps = [step for step in own["steps"] if step["name"].endswith("-bad")]
        if bad_steps:
            lines += ["", "Own checks on bad inputs (tests/cases): each passes when its check refuses the planted fault"]
            for step in bad_steps:
                lines.append(f"  {step['name']:22} {step['status']}")
                lines += [f"    expected {line}" for line in step["lines"]]

        for check, corner in (("setup", "SS"), ("hold", "FF")):
            lines += ["", f"Worst {check} slack by path class at {corner}"]
            lines += [f"  {line}" for line in timing[check]]
        lines += ["", "Bank reads at SS, every bank's hops (ps)"]
        lines += [f"  {line}" for line in banks]

    for layout in LAYOUTS:
        if layout["name"] in stage_records:
            lines += ["", layout["title"]]
            lines += [f"  {line}" for line in stage_records[layout["name"]]]
    lines += [""] + notes
    if failures:
        lines.append("RELEASE FAIL: " + ", ".join(failures))
    elif notes:
        lines.append("RELEASE PASS, with " + str(len(notes)) + " configurations not signed off")
    else:
        lines.append("RELEASE PASS")
    print("\n".join(lines))

    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
