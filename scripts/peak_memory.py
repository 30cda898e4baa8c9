#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# peak_memory.py : peak resident memory of a command and its children
# ----------------------------------------------------------------------------
# Runs the command after "--", adds up the resident memory of it and every
# process below it every few seconds, and writes the peak, the time and the
# command to the output file. Exits with the command's status.

import argparse
import os
import subprocess
import sys
import time
from pathlib import Path

PAGE_KB = os.sysconf("SC_PAGE_SIZE") // 1024


def children_of():
    """Map of each process to its child processes, from /proc."""
    children = {}
    for entry in Path("/proc").iterdir():
        if not entry.name.isdigit():
            continue
        try:
            fields = (entry / "stat").read_text().rsplit(")", 1)[1].split()
        except OSError:
            continue
        children.setdefault(int(fields[1]), []).append(int(entry.name))
    return children


def tree_rss_kb(root):
    children = children_of()
    total = 0
    waiting = [root]
    while waiting:
        pid = waiting.pop()
        try:
            resident_pages = int(Path(f"/proc/{pid}/statm").read_text().split()[1])
        except (OSError, IndexError, ValueError):
            continue
        total += resident_pages * PAGE_KB
        waiting.extend(children.get(pid, []))
    return total


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--output", required=True, help="file for the peak and the time")
    parser.add_argument("--interval", type=float, default=2.0, help="seconds between samples")
    parser.add_argument("command", nargs=argparse.REMAINDER, help="-- COMMAND ARGUMENTS")
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        parser.error("no command after --")

    started = time.time()
    process = subprocess.Popen(command)
    peak_kb = 0
    while process.poll() is None:
        peak_kb = max(peak_kb, tree_rss_kb(process.pid))
        time.sleep(args.interval)
    seconds = time.time() - started

    output = Path(args.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text(f"peak_mb {peak_kb // 1024}\nseconds {seconds:.0f}\nstatus {process.returncode}\n"
                      f"command {' '.join(command)}\n")
    print(f"peak_memory: {peak_kb / 1048576:.1f} GB at most in {seconds / 60:.0f} min, {' '.join(command)}")
    sys.exit(process.returncode)


if __name__ == "__main__":
    main()
