#!/usr/bin/env python3
"""Judge the reports of flat timing runs and write one PASS or FAIL line per check."""
import argparse
import re
import sys
from pathlib import Path

# loaded drivers without full parasitics, per instance and for the top
ANNOTATION_LIMIT = 10
# parasitics reader warnings other than its two counts of unannotated nets
READER_WARNING_LIMIT = 10
READER_COUNTS = ("STA-3192", "STA-3366")
# path groups that may hold no path at all
OPTIONAL_GROUPS = {("group", "asynchronous")}

NUMBER = r"(-?\d+(?:\.\d+)?|none)"


def judge_run(run, lines):
    name = run.name.replace("_", " ")
    report = run / "report.txt"
    log = run / "flat_timing.log"
    status = run / "status"

    def put(passed, text):
        lines.append(f"{'PASS' if passed else 'FAIL'} {name} {text}")

    if not report.is_file():
        put(False, f"no report: {report}")
        return
    counts = {"unused": 0, "false_path": 0, "constant": 0, "unread": 0}
    ended = None
    for raw in report.read_text().splitlines():
        line = raw.strip()
        if not line or line.startswith("#") or line.startswith("run "):
            continue
        words = line.split()
        kind = words[0]
        if kind == "reference":
            match = re.fullmatch(r"reference (\S+) (\S+) mean (-?[\d.]+) registers (\d+) .*", line)
            if match:
                lines.append(f"INFO {name} {match[1]} port delays count from {match[2]}, nearest the mean clock "
                             f"arrival of {float(match[3]):.1f} ps over the top's {match[4]} own registers")
            else:
                put(False, f"no reference register: {line}")
            continue
        if kind == "input":
            role, state = words[1], words[2]
            path = " ".join(words[3:])
            if state == "found":
                continue
            if role == "spef_dmc_top" and state == "missing":
                put(False, f"top parasitics missing: {path}")
            elif role == "spef_dmc_top" and state == "skipped":
                put(False, "top parasitics not read (development run, top nets carry pin loads only)")
            else:
                put(False, f"input {role} {state}: {path}")
        elif kind == "slack" and re.fullmatch(rf"slack (setup|hold)(?: \S+){{1,3}} {NUMBER}", line):
            value = words[-1]
            label = " ".join(words[1:-1])
            if value == "none":
                put(tuple(words[2:4]) in OPTIONAL_GROUPS, f"{label}: no path")
            else:
                put(float(value) >= 0, f"{label} {float(value):+.1f} ps")
        elif kind == "budget" and re.fullmatch(rf"budget (u_ch\d|u_port) (\w+) (late|early) {NUMBER} limit (\d+)(?: .*)?", line):
            instance, group, side, value, limit = words[1], words[2], words[3], words[4], float(words[6])
            where = line.split(" at ", 1)[1] if " at " in line else ""
            if value == "none":
                put(False, f"budget {instance} {group} {side}: no arrival")
            elif side == "late":
                put(float(value) <= limit, f"budget {instance} {group} input arrival {float(value):.1f} ps, "
                    f"at most {limit:.0f} ({where})")
            else:
                put(float(value) >= limit, f"budget {instance} {group} earliest input arrival {float(value):.1f} ps, "
                    f"at least {limit:.0f} ({where})")
        elif kind == "earliest" and len(words) >= 4:
            lines.append(f"INFO {name} earliest {' '.join(words[1:])}")
        elif kind == "clock" and re.fullmatch(rf"clock (\S+) (\S+) pin {NUMBER} late {NUMBER} early {NUMBER} registers (\d+)", line):
            if words[-1] == "0":
                put(False, f"clock {words[1]} {words[2]}: no register found for the budget reference")
        elif kind == "crossing_ends" and len(words) == 3 and words[2].isdigit():
            put(int(words[2]) > 0, f"ring to core crossing bound applied at {words[2]} core_clk endpoints of {words[1]}")
        elif kind == "unconstrained" and len(words) == 2:
            put(False, f"unconstrained endpoint {words[1]}")
        elif kind == "unconstrained_count" and len(words) == 2 and words[1].isdigit():
            pass
        elif kind == "unused_input" and len(words) == 2:
            counts["unused"] += 1
        elif kind == "false_path" and len(words) >= 2:
            counts["false_path"] += 1
        elif kind == "constant" and len(words) == 2:
            counts["constant"] += 1
        elif kind == "unread" and len(words) == 2:
            counts["unread"] += 1
        elif kind == "untimed" and len(words) == 3:
            put(False, f"input pin {words[2]} of {words[1]} carries no arrival")
        elif kind == "annotation" and re.fullmatch(r"annotation (\S+) missing (\d+) partial (\d+) unloaded (\d+)", line):
            short = int(words[3]) + int(words[5])
            put(short <= ANNOTATION_LIMIT, f"parasitics {words[1]}: {words[3]} loaded nets without, {words[5]} in part "
                f"(at most {ANNOTATION_LIMIT} together), {words[7]} drivers without load")
        elif kind == "end" and len(words) == 2:
            ended = words[1]
        else:
            put(False, f"unparsed report line: {line}")

    if counts["unused"]:
        put(True, f"{counts['unused']} top input ports drive nothing and are no endpoints")
    if counts["false_path"]:
        put(True, f"{counts['false_path']} scan chain heads fed only from the false-path scan inputs")
    if counts["unread"]:
        put(True, f"{counts['unread']} partition input pins reach no register and carry no arrival")
    if counts["constant"]:
        put(True, f"{counts['constant']} tied node_id pins carry no arrival")

    if ended != "complete":
        put(False, f"run ended {ended or 'without an end line'}")
    code = status.read_text().strip() if status.is_file() else "missing"
    if code != "0":
        put(False, f"router exit status {code}")

    if not log.is_file():
        put(False, f"no log: {log}")
        return
    stage = None
    reader_warnings = []
    for raw in log.read_text(errors="replace").splitlines():
        if raw.startswith("flat-timing stage "):
            stage = raw.split()[-1]
        elif "[ERROR" in raw or raw.startswith("Error"):
            put(False, f"router error: {raw.strip()}")
        elif stage == "parasitics" and "WARNING" in raw and not any(code in raw for code in READER_COUNTS):
            reader_warnings.append(raw.strip())
    if ended == "complete":
        put(len(reader_warnings) <= READER_WARNING_LIMIT,
            f"{len(reader_warnings)} parasitics reader warnings (at most {READER_WARNING_LIMIT})")
        for warning in reader_warnings[:5]:
            lines.append(f"  {warning}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--title", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("runs", nargs="+")
    args = parser.parse_args()

    lines = []
    for run in args.runs:
        judge_run(Path(run), lines)
    failed = sum(line.startswith("FAIL") for line in lines)
    checks = sum(line.startswith(("PASS", "FAIL")) for line in lines)
    verdict = "FAIL" if failed or not checks else "PASS"
    lines.insert(0, f"# {args.title}")
    lines.append(f"{verdict} flat timing: {failed} of {checks} checks failed")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(lines[-1])
    sys.exit(1 if verdict == "FAIL" else 0)


if __name__ == "__main__":
    main()
