#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# release_verdict.py : accepts only reset-output failures of the bench
# ----------------------------------------------------------------------------

# Usage: release_verdict.py RELEASE_LOG STATUS GATE_DIR
#
# RELEASE_LOG is the directed run on release 1.0 and STATUS its exit status.
# GATE_DIR holds NAME.log and NAME.status of the same run on the copy's RTL
# with the gate of output NAME alone left open, and of the run named "none"
# with every gate closed.

import re
import sys
from pathlib import Path

ERROR     = re.compile(r"^\[\d+\] ERROR (.*)$")
VERDICT   = re.compile(r"^BENCH FAIL: (\d+) errors")
OPENED    = re.compile(r"^reset gate open: (\S+)$")
UNPRINTED = "further errors are counted but not printed"
OUTPUTS   = ("tile_cmd_ready", "tri_valid", "axi_arvalid", "axi_rready", "reg_ack")
CLOSED    = "none"
SHOWN     = 6


class Run:
    """One run's log: its verdict, printed errors and open gates."""

    def __init__(self, name, log_path, status):
        self.name   = name
        self.status = status

        # log
        try:
            with open(log_path) as log:
                self.lines = log.read().splitlines()
        except OSError as error:
            refuse(f"{name}: no log ({error})")

        # verdict, open gates and printed errors
        closing       = [line for line in self.lines if not line.startswith("- ")]
        self.passed   = "BENCH PASS" in self.lines
        self.clean    = closing[-1:] == ["BENCH PASS"] and not any(
            re.search(r"BENCH FAIL|%Error|Assertion failed", line) for line in self.lines)
        self.verdict  = next((line for line in self.lines if VERDICT.match(line)), None)
        self.count    = int(VERDICT.match(self.verdict).group(1)) if self.verdict else 0
        self.opened   = [match.group(1) for match in map(OPENED.match, self.lines) if match]
        errors        = [match.group(1) for match in map(ERROR.match, self.lines) if match]
        self.complete = UNPRINTED not in errors
        self.errors   = [message for message in errors if message != UNPRINTED]

    def tail(self):
        return self.lines[-8:]


def refuse(reason, lines=()):
    print(f"FAIL  eco-reset-bench-release: {reason}")
    for line in lines:
        print(f"      {line}")
    sys.exit(1)


def named(message):
    return [output for output in OUTPUTS if re.search(rf"\b{output}\b", message)]


# A reset-output failure names one of the gated outputs as high, as 1 at an
# edge, or as not low, while its reset is low.
def reset_output_failure(message):
    level = re.search(r"\bhigh\b|\bnot low\b|\bis 1 at\b", message)
    return bool(named(message)) and level is not None


def read_status(path):
    try:
        return int(Path(path).read_text().strip())
    except (OSError, ValueError) as error:
        refuse(f"no exit status in {path} ({error})")


# ---------------------------------------------------------------- runs
def judge_failure(run):
    if run.passed:
        refuse(f"{run.name}: the bench passed, so the run does not see the missing gate")
    if run.verdict is None or run.status not in (0, 1):
        refuse(f"{run.name}: the run ended without its own verdict (exit status {run.status})", run.tail())
    if not run.errors:
        refuse(f"{run.name}: no error was printed", run.tail())
    others = [message for message in run.errors if not reset_output_failure(message)]
    if others:
        refuse(f"{run.name}: {len(others)} of {len(run.errors)} printed errors are not reset-output failures",
               others[:SHOWN])


def judge_release(run):
    judge_failure(run)
    if run.opened:
        refuse(f"{run.name}: the release 1.0 bench holds the stand-in gate", run.opened)


def judge_closed(run):
    if run.opened:
        refuse(f"{run.name}: a gate was open in the run with every gate closed", run.opened)
    if not run.clean or run.status != 0:
        refuse(f"{run.name}: the run with every gate closed did not pass (exit status {run.status})",
               run.errors[:SHOWN] or run.tail())


# The run with one gate open must fail by that output alone: its failure then
# shows among the printed errors, whatever the other outputs would print.
def judge_open(run, output):
    suffix = f".u_{output}_gate"
    if len(run.opened) != 1 or not run.opened[0].endswith(suffix):
        refuse(f"{run.name}: the open gates are not the one instance *{suffix}", run.opened or ["no gate open"])
    judge_failure(run)
    strays = [message for message in run.errors if named(message) != [output]]
    if strays:
        refuse(f"{run.name}: {len(strays)} of {len(run.errors)} printed errors name another output than {output}",
               strays[:SHOWN])


# ---------------------------------------------------------------- verdict
def main():
    if len(sys.argv) != 4:
        refuse("usage: release_verdict.py RELEASE_LOG STATUS GATE_DIR")
    log_path, status, gate_dir = sys.argv[1], sys.argv[2], Path(sys.argv[3])
    try:
        status = int(status)
    except ValueError:
        refuse(f"exit status {status!r} is not a number")

    # release 1.0
    release = Run("release 1.0", log_path, status)
    judge_release(release)

    # every gate closed
    closed = Run(CLOSED, gate_dir / f"{CLOSED}.log", read_status(gate_dir / f"{CLOSED}.status"))
    judge_closed(closed)

    # each gate open alone
    opened = {}
    for output in OUTPUTS:
        run = Run(f"{output} open", gate_dir / f"{output}.log", read_status(gate_dir / f"{output}.status"))
        judge_open(run, output)
        opened[output] = run

    # The counts must add up, which covers release 1.0's errors past the
    # print limit by number, though not by text.
    total = sum(run.count for run in opened.values())
    if total != release.count:
        refuse(f"the runs with one gate open fail with {total} errors together, "
               f"release 1.0 with {release.count}",
               [f"{output}: {run.count}" for output, run in opened.items()])

    # report
    print(f"pass  eco-reset-bench-release: release 1.0 failed as expected ({release.verdict}), "
          f"{len(release.errors)} errors printed, all reset-output failures")
    print("      with every gate closed the run passes; with one gate open it fails by that output alone")
    for output, run in opened.items():
        printed = "all printed" if run.complete else f"{len(run.errors)} printed"
        print(f"      {output:<15} {run.count:>3} errors, {printed:<11} first: {run.errors[0]}")
    print(f"      the {len(OUTPUTS)} runs' {total} errors together equal release 1.0's")
    return 0


if __name__ == "__main__":
    sys.exit(main())
