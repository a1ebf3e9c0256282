#!/usr/bin/env python3
# Stage log check

import argparse
import re
import sys
from pathlib import Path

# Constraints that match nothing, and errors the tools only warn about
PATTERNS = [
    (re.compile(r"\[WARNING STA-\d+\] .* not found\."), "a constraint names an object that does not exist"),
    (re.compile(r"\[WARNING STA-\d+\] no valid objects specified"), "a constraint matches nothing"),
    (re.compile(r"\[ERROR [A-Z]+-\d+\]"), "a tool error"),
]


def main():
    parser = argparse.ArgumentParser(description="Fail on unmatched constraints and errors in stage logs.")
    parser.add_argument("logs", nargs="+", type=Path)
    arguments = parser.parse_args()

    failures = 0
    for log in arguments.logs:
        if not log.is_file():
            print(f"log_check: FAIL {log}: missing")
            failures += 1
            continue
        print(f"log_check: reading {log}")
        for number, line in enumerate(log.read_text(errors="replace").splitlines(), 1):
            for pattern, meaning in PATTERNS:
                if pattern.search(line):
                    print(f"log_check: FAIL {log}:{number}: {meaning}: {line.strip()}")
                    failures += 1
    if failures:
        print(f"log_check: {failures} problems")
        sys.exit(1)
    print("log_check: PASS")


if __name__ == "__main__":
    main()
