#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# release_verdict.py : accepts only a reset-output failure of the bench
# ----------------------------------------------------------------------------

import re
import sys

ERROR     = re.compile(r"^\[\d+\] ERROR (.*)$")
VERDICT   = re.compile(r"^BENCH FAIL: (\d+) errors")
UNPRINTED = "further errors are counted but not printed"
OUTPUTS   = ("tile_cmd_ready", "tri_valid", "axi_arvalid", "axi_rready", "reg_ack")
SHOWN     = 6


def refuse(reason, lines=()):
    print(f"FAIL  eco-reset-bench-release: {reason}")
    for line in lines:
        print(f"      {line}")
    sys.exit(1)


# A reset-output failure names one of the gated outputs as high, as 1 at an
# edge, or as not low, while its reset is low.
def reset_output_failure(message):
    named = [output for output in OUTPUTS if re.search(rf"\b{output}\b", message)]
    level = re.search(r"\bhigh\b|\bnot low\b|\bis 1 at\b", message)
    return bool(named) and level is not None


def main():
    log_path, status = sys.argv[1], int(sys.argv[2])
    try:
        with open(log_path) as log:
            lines = log.read().splitlines()
    except OSError as error:
        refuse(f"no log ({error})")

    # verdict of the run itself
    if "BENCH PASS" in lines:
        refuse("the bench passed on the release 1.0 RTL, so the run does not see the change")
    verdict = next((line for line in lines if VERDICT.match(line)), None)
    if verdict is None or status not in (0, 1):
        refuse(f"the run ended without its own verdict (exit status {status})", lines[-8:])

    # printed errors: gated outputs seen high in reset, and nothing else
    errors = [match.group(1) for match in map(ERROR.match, lines) if match]
    errors = [message for message in errors if message != UNPRINTED]
    if not errors:
        refuse("no error was printed", lines[-8:])
    others = [message for message in errors if not reset_output_failure(message)]
    if others:
        refuse(f"{len(others)} of {len(errors)} errors are not reset-output failures", others[:SHOWN])

    seen = sorted({output for message in errors for output in OUTPUTS
                   if re.search(rf"\b{output}\b", message)})
    missing = [output for output in OUTPUTS if output not in seen]
    if missing:
        refuse(f"the printed errors name no failure of {', '.join(missing)}", errors[:SHOWN])
    print(f"pass  eco-reset-bench-release: the run failed as expected ({verdict}), "
          f"{len(errors)} errors printed, all reset-output failures")
    print(f"      outputs seen high in reset: {', '.join(seen)}")
    for message in errors[:SHOWN]:
        print(f"      {message}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
