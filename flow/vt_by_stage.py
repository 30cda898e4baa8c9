#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# vt_by_stage.py : cells by threshold voltage at each stage
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
THRESHOLDS    = ("RVT", "LVT", "SLVT")
VT_SUFFIXES   = (("_ASAP7_75t_SL", "SLVT"), ("_ASAP7_75t_L", "LVT"), ("_ASAP7_75t_R", "RVT"))
PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP|TAPCELL)")
MACROS        = re.compile(r"^(fakeram|fakeregfile)")
SIZE          = re.compile(r"^(.+?)x(p?\d+f?)")

GROUPS        = ("buffer", "inverter", "flop", "logic")
BUFFERS       = re.compile(r"^(BUF|HB)")
INVERTERS     = re.compile(r"^INV")
FLOPS         = re.compile(r"^(DFF|SDF|ICG|DHL|DLL)")

VERILOG_WORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign",
                 "supply0", "supply1", "tri", "parameter", "localparam"}

# ----------------------------------------------------------------------------
# Stages of a layout folder
# ----------------------------------------------------------------------------
# The order of flow/flow.mk; 3_4 and 3_5 are reports and write no DEF.
STAGES = (
    ("synth",             "synth/{top}.v"),
    ("2_1_floorplan",     "2_1_floorplan.def"),
    ("2_2_scan_swap",     "2_2_scan_swap.def"),
    ("2_3_macros",        "2_3_macros.def"),
    ("2_4_pins",          "2_4_pins.def"),
    ("2_5_taps",          "2_5_taps.def"),
    ("2_6_pdn",           "2_6_pdn.def"),
    ("3_1_global_place",  "3_1_global_place.def"),
    ("3_2_scan_stitch",   "3_2_scan_stitch.def"),
    ("3_3_detail_place",  "3_3_detail_place.def"),
    ("3_6_place_repair",  "3_6_place_repair.def"),
    ("4_1_clock_tree",    "4_1_clock_tree.def"),
    ("4_2_clock_repair",  "4_2_clock_repair.def"),
    ("4_3_shift_hold",    "4_3_shift_hold.def"),
    ("4_4_spares",        "4_4_spares.def"),
    ("5_1_global_route",  "5_1_global_route.def"),
    ("5_2_detail_route",  "5_2_detail_route.def"),
    ("final",             "final/{top}.def"),
)


class StageError(Exception):
    pass


def flow_stages(folder, top):
    stages = [(name, Path(folder) / pattern.format(top=top)) for name, pattern in STAGES]
    missing = [str(path) for _, path in stages if not path.is_file()]
    if missing:
        raise StageError("missing stage files: " + ", ".join(missing))
    return stages


# A file named after the design takes the name of its folder (synth, final).
def stage_name(path, top):
    if path.stem == top:
        return path.parent.name or path.stem
    return path.stem


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------
# The netlist escapes a name as a whole (\a.b[0]), a DEF each character (a\.b\[0\]).
def plain_name(name):
    return name.replace("\\", "")


def read_text(path):
    try:
        return Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise StageError(f"cannot read {path}: {error}")


def verilog_instances(path):
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = len(re.findall(r"^\s*module\b", text, re.M))
    if modules != 1:
        raise StageError(f"{path}: {modules} modules, where a flat netlist has one")
    if not re.search(r"\bendmodule\s*$", text):
        raise StageError(f"{path}: no endmodule at the end, the file is cut short")

    instances = {}
    for statement in text.split(";"):
        words = statement.split()
        if not words or words[0] in VERILOG_WORDS:
            continue
        if words[0] == "endmodule":
            break
        match = re.match(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement)
        if not match:
            raise StageError(f"{path}: cannot read statement '{' '.join(words)[:80]}'")
        instances[plain_name(match.group(2))] = match.group(1)
    return instances


def def_instances(path):
    declared = None
    statement = []
    instances = {}
    inside = ended = closed = False
    try:
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not inside:
                    if words[:1] == ["COMPONENTS"] and not ended:
                        declared = int(words[1])
                        inside = True
                    elif words[:2] == ["END", "DESIGN"]:
                        closed = True
                    continue
                if words[:2] == ["END", "COMPONENTS"]:
                    inside, ended = False, True
                    continue
                statement.extend(words)
                if statement and statement[-1].endswith(";"):
                    if statement[0] != "-" or len(statement) < 3:
                        raise StageError(f"{path}: cannot read component '{' '.join(statement)[:80]}'")
                    instances[plain_name(statement[1])] = statement[2]
                    statement = []
    except (OSError, UnicodeDecodeError, ValueError, IndexError) as error:
        raise StageError(f"cannot read {path}: {error}")

    if declared is None or not ended:
        raise StageError(f"{path}: no whole COMPONENTS section")
    if not closed:
        raise StageError(f"{path}: no END DESIGN, the file is cut short")
    if len(instances) != declared:
        raise StageError(f"{path}: {declared} components declared, {len(instances)} read")
    return instances


def stage_instances(path):
    if path.suffix == ".v":
        return verilog_instances(path)
    if path.suffix == ".def":
        return def_instances(path)
    raise StageError(f"{path}: neither a Verilog netlist (.v) nor a DEF (.def)")


# ----------------------------------------------------------------------------
# Counts
# ----------------------------------------------------------------------------
def threshold(master):
    for suffix, vt in VT_SUFFIXES:
        if master.endswith(suffix):
            return vt, master[: -len(suffix)]
    return None, master


def group(base):
    for name, pattern in (("buffer", BUFFERS), ("inverter", INVERTERS), ("flop", FLOPS)):
        if pattern.match(base):
            return name
    return "logic"


def family(base):
    match = SIZE.match(base)
    return match.group(1) if match else base


class Stage:
    def __init__(self, name, path):
        self.name = name
        self.cells = {}
        self.by_vt = Counter()
        self.by_group = Counter()
        self.by_family = Counter()
        unknown = Counter()
        for instance, master in stage_instances(path).items():
            if PHYSICAL_ONLY.match(master) or MACROS.match(master):
                continue
            vt, base = threshold(master)
            if vt is None:
                unknown[master] += 1
                continue
            self.cells[instance] = vt
            self.by_vt[vt] += 1
            self.by_group[vt, group(base)] += 1
            self.by_family[vt, family(base)] += 1
        if unknown:
            names = ", ".join(f"{name} ({number})" for name, number in unknown.most_common(5))
            raise StageError(f"{path}: masters of no known threshold: {names}")
        if not self.cells:
            raise StageError(f"{path}: no logic cell found")


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
def share(part, whole):
    return 100.0 * part / whole if whole else 0.0


def threshold_table(stages):
    lines = [f"{'Stage':<18} {'Cells':>8} {'RVT':>8} {'LVT':>8} {'SLVT':>8} {'SLVT %':>8}"]
    for stage in stages:
        total = len(stage.cells)
        lines.append(f"{stage.name:<18} {total:>8} {stage.by_vt['RVT']:>8} {stage.by_vt['LVT']:>8} "
                     f"{stage.by_vt['SLVT']:>8} {share(stage.by_vt['SLVT'], total):>8.2f}")
    return lines


def group_table(stages, vt):
    lines = [f"{vt + ' by group':<18} " + " ".join(f"{name:>8}" for name in GROUPS)]
    for stage in stages:
        lines.append(f"{stage.name:<18} " + " ".join(f"{stage.by_group[vt, name]:>8}" for name in GROUPS))
    return lines


# Each stage against the one before, instance by instance: cells of the
# threshold that were removed, swapped to another threshold under the same
# name, swapped in from another, or added.
def move_table(stages, vt):
    others = [other for other in THRESHOLDS if other != vt]
    columns = ["kept", "removed"] + [f"to {other}" for other in others] \
              + [f"from {other}" for other in others] + ["added"]
    lines = [f"{vt + ' moves':<18} " + " ".join(f"{name:>9}" for name in columns)]
    for before, after in zip(stages, stages[1:]):
        moves = Counter()
        for instance, old in before.cells.items():
            new = after.cells.get(instance)
            if old == vt:
                moves["kept" if new == vt else "removed" if new is None else f"to {new}"] += 1
            elif new == vt:
                moves[f"from {old}"] += 1
        moves["added"] = sum(1 for instance, new in after.cells.items()
                             if new == vt and instance not in before.cells)
        lines.append(f"{after.name:<18} " + " ".join(f"{moves[name]:>9}" for name in columns))
    return lines


def family_changes(stages, vt, limit):
    lines = [f"{vt + ' families changed':<32} {'before':>8} {'after':>8} {'change':>8}"]
    for before, after in zip(stages, stages[1:]):
        names = {key[1] for key in list(before.by_family) + list(after.by_family) if key[0] == vt}
        changes = sorted(((after.by_family[vt, name] - before.by_family[vt, name], name) for name in names),
                         key=lambda item: (-abs(item[0]), item[1]))
        for change, name in [item for item in changes if item[0]][:limit]:
            lines.append(f"{after.name + ' ' + name:<32} {before.by_family[vt, name]:>8} "
                         f"{after.by_family[vt, name]:>8} {change:>+8}")
    return lines


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("files", nargs="*", type=Path)
    parser.add_argument("--flow", help="layout folder, e.g. build/grade/flow")
    parser.add_argument("--top", default="gardiner_pa")
    parser.add_argument("--groups", metavar="VT", choices=THRESHOLDS,
                        help="also count the cells of this threshold by group")
    parser.add_argument("--moves", metavar="VT", choices=THRESHOLDS,
                        help="also follow the cells of this threshold from stage to stage")
    parser.add_argument("--families", metavar="VT", choices=THRESHOLDS,
                        help="also list the families of this threshold that change at each stage")
    parser.add_argument("--family-limit", type=int, default=6)
    args = parser.parse_args()

    if bool(args.flow) == bool(args.files):
        parser.error("give either stage files or --flow, not both")

    try:
        if args.flow:
            paths = flow_stages(args.flow, args.top)
        else:
            paths = [(stage_name(path, args.top), path) for path in args.files]
        stages = [Stage(name, path) for name, path in paths]
    except StageError as error:
        print(f"vt by stage: FAIL {error}", file=sys.stderr)
        return 1

    lines = threshold_table(stages)
    if args.groups:
        lines += [""] + group_table(stages, args.groups)
    if args.moves:
        lines += [""] + move_table(stages, args.moves)
    if args.families:
        lines += [""] + family_changes(stages, args.families, args.family_limit)
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
