#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# route_markers.py : markers left in a router's DRC report
# ----------------------------------------------------------------------------

import argparse
import hashlib
import re
import sys
from pathlib import Path

# ----------------------------------------------------------------------------
# Report lines
# ----------------------------------------------------------------------------
NUMBER     = r"(-?\d+(?:\.\d+)?)"
TYPE_LINE  = re.compile(r"^violation type: (\S.*?)\s*$")
SRCS_LINE  = re.compile(r"^\s+srcs:(.*)$")
POINT      = rf"\(\s*{NUMBER},\s*{NUMBER}\s*\)"
BBOX_LINE  = re.compile(rf"^\s+bbox = {POINT} - {POINT} on Layer (\S+)\s*$")


class ReportError(Exception):
    pass


def read_markers(lines):
    markers = []
    expect = "type"
    for number, line in enumerate(lines, 1):
        if expect == "type" and (match := TYPE_LINE.match(line)):
            marker = {"type": match.group(1), "line": number}
            expect = "srcs"
        elif expect == "srcs" and (match := SRCS_LINE.match(line)):
            marker["sources"] = match.group(1).split()
            expect = "bbox"
        elif expect == "bbox" and (match := BBOX_LINE.match(line)):
            marker["box"] = tuple(float(value) for value in match.group(1, 2, 3, 4))
            marker["layer"] = match.group(5)
            markers.append(marker)
            expect = "type"
        else:
            raise ReportError(f"line {number} is not a marker's {expect} line: {line.strip()[:80]!r}")
    if expect != "type":
        raise ReportError(f"the last marker ends before its {expect} line")
    return markers


def place(box):
    x1, y1, x2, y2 = box
    return f"({x1:.3f}, {y1:.3f}) - ({x2:.3f}, {y2:.3f})"


def check(report, sha256):
    path = Path(report)
    if not path.is_file():
        return f"FAIL {report} is missing"
    data = path.read_bytes()
    try:
        markers = read_markers(data.decode("ascii").splitlines())
    except UnicodeDecodeError:
        return f"FAIL {report} holds bytes that are not text"
    except ReportError as error:
        return f"FAIL {report}: {error}"

    if markers:
        first = markers[0]
        count = f"{len(markers)} marker{'s' if len(markers) > 1 else ''}"
        return f"FAIL {count} in {report}, first {first['type']} on {first['layer']} at {place(first['box'])}"

    # The router writes an empty report when no marker is left, so an empty
    # file passes only when it is the one that the stage's log says was written.
    digest = hashlib.sha256(data).hexdigest()
    if not sha256:
        return f"FAIL {report} holds no marker, but no log line shows that the router wrote it"
    if digest != sha256.lower():
        return f"FAIL {report} is not the report that the router wrote (sha256 {digest[:12]}, log {sha256[:12]})"
    return f"passed, no marker in {report} (sha256 {digest[:12]}, as logged)"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--sha256", default="", help="hash that the stage's log gives for the report")
    args = parser.parse_args()

    verdict = check(args.report, args.sha256.strip())
    print(f"route markers: {verdict}")
    return 1 if verdict.startswith("FAIL") else 0


if __name__ == "__main__":
    sys.exit(main())
