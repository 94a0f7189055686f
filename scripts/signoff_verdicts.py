#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# signoff_verdicts.py  Accept or reject the levels' sign-off verdicts
# ----------------------------------------------------------------------------

import sys

# The verdict is the last line of a signoff run's output. OPEN is accepted
# only while signoff/pending holds a row of that level, and every other
# verdict, a missing log or an unparsed line fails.


def pending_levels(path):
    levels = set()
    with open(path) as pending:
        for line in pending:
            key = line.split(maxsplit=1)[0] if line.strip() else ""
            if ":" in key:
                levels.add(key.split(":", 1)[0])
    return levels


def verdict(path):
    try:
        with open(path) as log:
            lines = [line.strip() for line in log if line.strip()]
    except OSError as error:
        return None, f"cannot read {path}: {error.strerror}"
    if not lines:
        return None, f"{path} is empty"
    last = lines[-1]
    for word in ("PASS", "OPEN", "FAIL", "ERROR", "PARTIAL"):
        if last.startswith(f"SIGNOFF {word}"):
            return word, last
    return None, f"{path} ends without a verdict: {last}"


def main(argv):
    if len(argv) < 3:
        raise SystemExit("usage: signoff_verdicts.py PENDING LEVEL=LOG ...")
    levels = pending_levels(argv[1])
    status = 0
    for item in argv[2:]:
        level, _, log = item.partition("=")
        word, line = verdict(log)
        if word == "PASS" or (word == "OPEN" and level in levels):
            print(f"accepted  {level}: {line}")
        else:
            print(f"REJECTED  {level}: {line}")
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main(sys.argv))
