#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# drop_reset.py : RTL copy with one register's reset removed
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

RESET_BRANCH = re.compile(r"if\s*\(\s*!\s*rst\w*\s*\)\s*begin(.*?)\bend\b", re.S)


# ----------------------------------------------------------------------------
# Removal
# ----------------------------------------------------------------------------
# The register's assignment inside the first reset branch that holds it is
# deleted, and the rest of the branch is kept.
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("register")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    text = Path(args.source).read_text()
    assignment = re.compile(r"^[ \t]*%s\s*<=[^;]*;[ \t]*\n" % re.escape(args.register), re.M)
    for branch in RESET_BRANCH.finditer(text):
        match = assignment.search(text, branch.start(1), branch.end(1))
        if match:
            Path(args.output).write_text(text[:match.start()] + text[match.end():])
            print(f"drop reset: removed '{match.group(0).strip()}' from {args.source}")
            return
    sys.exit(f"drop reset: FAIL no reset assignment of {args.register} in {args.source}")


if __name__ == "__main__":
    main()
