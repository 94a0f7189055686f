#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# signoff_excerpt.py  Short excerpt of a signoff run's console log for runs/
# ----------------------------------------------------------------------------
# Keeps the verdict lines of every check, their fail lines and notes, with
# the reason of each pending row cut to '[open]' and the lines of further
# modes dropped where they repeat the first mode's text. The excerpt starts
# with the command and a line that says what was run.
#
#   signoff_excerpt.py LOG --command "signoff run ..." --about "in full, ..." > runs/X.txt

import argparse
import re
import sys

ITEM = re.compile(r"^(\s+(?:fail|open|note)\s+)(\S+?)/(func|shift|mbist)(/.*)?(:.*)$")


def excerpt(lines):
    """Lines of the excerpt, from the lines of a signoff log."""
    kept = []
    seen = set()
    started = False
    for line in lines:
        line = line.rstrip("\n")
        if line.startswith("signoff "):
            started = True
        if not started:
            continue
        line = re.sub(r" \[open: .*\]$", " [open]", line)
        match = ITEM.match(line)
        if match:
            prefix, check, _mode, rest, text = match.groups()
            key = (prefix.strip(), check, rest or "", text)
            if key in seen:
                continue
            seen.add(key)
        kept.append(line)
    if not kept or not kept[-1].startswith("SIGNOFF "):
        raise SystemExit("signoff_excerpt: the log has no verdict line")
    return kept


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log")
    parser.add_argument("--command", required=True)
    parser.add_argument("--about", required=True)
    args = parser.parse_args()
    with open(args.log, encoding="utf-8") as handle:
        lines = excerpt(handle.readlines())
    sys.stdout.write(args.command + "\n" + args.about + "\n")
    sys.stdout.write("excerpt cut by scripts/signoff_excerpt.py\n\n")
    sys.stdout.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
