#!/usr/bin/env python3
"""Sign-off report excerpts for runs/: the check lines of each level's whole sign-off run, as printed.

Reads the logs of one release run, such as those of `make signoff` and `make signoff-1ghz` (the sign-off
command's output for each level in turn), and writes the check lines and verdict of every whole run. Runs
of a part of the checks (SIGNOFF PARTIAL, the idle power runs) are left out. The lock check's line names the
folder of locked limits outside the repository, so its reason is replaced by a note; its verdict is kept.
"""

import argparse
import re
import sys
from pathlib import Path

CHECK = re.compile(r"^(PASS|FAIL|OPEN|N/A|ERROR)\s+(\S+)\s+(.*)$")
VERDICT = re.compile(r"^SIGNOFF (PASS|FAIL|OPEN|PARTIAL|ERROR)\b(.*)$")


def levels(log):
    """[(level, verdict line, check lines)] in the order of the log."""
    found, lines = [], []
    for line in log.read_text(errors="replace").splitlines():
        match = CHECK.match(line)
        if match:
            verdict, name, reason = match.groups()
            if name == "lock" and verdict == "N/A":
                line = f"{verdict:<5} {name:<12} (reason left out: it names a folder outside the repository)"
            lines.append("    " + line)
            continue
        match = VERDICT.match(line)
        if match:
            level = re.match(r"\s*([^\s:]+)[: ]", match.group(2))
            if not level or not lines:
                raise SystemExit(f"signoff excerpts: unparsed verdict line: {line}")
            if match.group(1) != "PARTIAL":
                found.append((level.group(1), line, lines))
            lines = []
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", nargs=2, action="append", required=True, metavar=("LOG", "COMMAND"),
                        help="a log of the run and the command that made it, once for each command")
    parser.add_argument("--run", required=True, help="the run, as the records name it")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--levels", nargs="+", required=True, help="configurations that the logs must hold, in order")
    args = parser.parse_args()

    found = [entry for log, _ in args.log for entry in levels(Path(log))]
    names = [level for level, _, _ in found]
    if names != args.levels:
        raise SystemExit(f"signoff excerpts: the logs hold {names}, expected {args.levels}")
    title = "Sign-off report excerpts"
    text = ["=" * len(title), title, "=" * len(title), "",
            f"Written by scripts/signoff_excerpts.py from the logs of {args.run}: the check lines of",
            "each configuration's whole sign-off run, as the sign-off command printed them, except the",
            "reason on the lock check's line. The commands were::", ""]
    text += [f"    {command}" for _, command in args.log] + [""]
    for level, verdict, lines in found:
        text += [level, "=" * len(level), "", "::", ""] + lines + ["", "    " + verdict, ""]
    args.out.write_text("\n".join(text))
    print(f"signoff excerpts: {', '.join(names)} written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
