#!/usr/bin/env python3
# ================================================================
#  stage_table_clones.py  Cloned registers against the merged variant
# ================================================================

import os
import re
import sys

LANES = ("u_lane0", "u_lane1")
STAGES = ("R1", "R2", "G1", "K1", "K2")

SLACK = r"(-?\d+(?:\.\d*)?|untimed)"
HEADER = re.compile(r"database (\S+), corner (\S+), parasitics (.+)")
FLOW_STAGE = re.compile(r"flow stage (\S+)")
STAGE_HEAD = re.compile(r"lane\s+stage\s+pins\s+slack ns\s+verdict")
STAGE_ROW = re.compile(r"(u_lane\d)\s+(\S+)\s+(\d+)\s+(-?\d+(?:\.\d*)?)\s+(\S.*)")
CLONE_HEAD = re.compile(r"cloned register\s+bits\s+fanout\s+slack ns")
MERGED_HEAD = re.compile(r"merged register\s+bits\s+fanout\s+slack ns\s+in place of")
REGISTER_ROW = re.compile(r"(\S+)\s+(\d+)\s+(\d+)\s+" + SLACK)
MERGED_ROW = re.compile(r"(\S+)\s+(\d+)\s+(\d+)\s+" + SLACK + r"\s+(\S.*)")


class TableError(Exception):
    pass


def read_table(path):
    try:
        with open(path) as channel:
            lines = channel.read().splitlines()
    except OSError as error:
        raise TableError(f"{path}: {error.strerror}")
    if not lines:
        raise TableError(f"{path}: empty")

    header = HEADER.fullmatch(lines[0])
    if not header:
        raise TableError(f"{path} line 1: no database, corner and parasitics")
    table = {
        "path": path,
        "database": header.group(1),
        "corner": header.group(2),
        "parasitics": header.group(3),
        "stages": {},
        "clones": {},
        "merged": {},
        "faults": [],
    }

    # Tables without a flow stage line are named after the stage's database
    table["flow_stage"] = os.path.splitext(os.path.basename(table["database"]))[0]
    table["stage_source"] = "from the database name"

    section = None
    for number, line in enumerate(lines[1:], start=2):
        if not line.strip():
            continue
        where = f"{path} line {number}"
        flow_stage = FLOW_STAGE.fullmatch(line)
        if number == 2 and flow_stage:
            table["flow_stage"] = flow_stage.group(1)
            table["stage_source"] = "from the table"
        elif line.startswith("FAIL "):
            table["faults"].append(line)
        elif STAGE_HEAD.fullmatch(line):
            section = "stages"
        elif CLONE_HEAD.fullmatch(line):
            section = "clones"
        elif MERGED_HEAD.fullmatch(line):
            section = "merged"
        elif section == "stages" and (row := STAGE_ROW.fullmatch(line)):
            key = (row.group(1), row.group(2))
            if key in table["stages"]:
                raise TableError(f"{where}: {' '.join(key)} listed twice")
            table["stages"][key] = (row.group(4), row.group(5))
        elif section == "clones" and (row := REGISTER_ROW.fullmatch(line)):
            name = row.group(1)
            if name in table["clones"]:
                raise TableError(f"{where}: {name} listed twice")
            table["clones"][name] = row.group(2, 3, 4)
        elif section == "merged" and (row := MERGED_ROW.fullmatch(line)):
            name = row.group(1)
            if name in table["merged"]:
                raise TableError(f"{where}: {name} listed twice")
            table["merged"][name] = (*row.group(2, 3, 4), row.group(5).split())
        else:
            raise TableError(f"{where}: not understood: {line.strip()}")
    return table


def check_pair(after, before):
    problems = []
    for table in (after, before):
        problems += [f"{table['path']}: {fault}" for fault in table["faults"]]
    if not after["clones"]:
        problems.append(f"{after['path']}: no cloned register")
    if after["merged"]:
        problems.append(f"{after['path']}: holds merged registers, so it is not the design with clones")
    if not before["merged"]:
        problems.append(f"{before['path']}: no merged register")
    if before["clones"]:
        problems.append(f"{before['path']}: still holds cloned registers")
    for lane in LANES:
        for stage in STAGES:
            if (lane, stage) not in after["stages"]:
                problems.append(f"{after['path']}: no row for {lane} {stage}")

    # Every clone must stand in exactly one merged row, with the same width
    merged_of = {}
    for name, (bits, _, _, replaced) in before["merged"].items():
        for clone in replaced:
            if clone not in after["clones"]:
                problems.append(f"{before['path']}: {name} stands in place of {clone}, "
                                f"which {after['path']} does not list")
            elif clone in merged_of:
                problems.append(f"{before['path']}: {clone} is replaced twice")
            else:
                merged_of[clone] = name
                if after["clones"][clone][0] != bits:
                    problems.append(f"{clone} has {after['clones'][clone][0]} bits, {name} {bits}")
    for clone in after["clones"]:
        if clone not in merged_of:
            problems.append(f"{before['path']}: no merged register in place of {clone}")
    if problems:
        raise TableError("\n".join(problems))
    return merged_of


def source_line(label, table):
    return (f"{label:<16} database {table['database']}, flow stage {table['flow_stage']} "
            f"({table['stage_source']}), corner {table['corner']}, parasitics {table['parasitics']}")


def write_table(after, before, merged_of, path):
    columns = "bits  fanout   slack ns"
    width_after = max(len(after["database"]), len(columns))
    width_before = max(len(before["database"]), len(columns))
    lines = [
        "Cloned registers with their clones and merged",
        "",
        source_line("with the clones", after),
        source_line("merged", before),
        "",
        f"{'':34} {after['database']:>{width_after}}   {before['database']:>{width_before}}",
        f"{'':34} {after['flow_stage']:>{width_after}}   {before['flow_stage']:>{width_before}}",
        f"{'cloned register':<34} {columns:>{width_after}}   {columns:>{width_before}}   merged register",
    ]
    for clone, (bits, fanout, slack) in after["clones"].items():
        name = merged_of[clone]
        merged_bits, merged_fanout, merged_slack, _ = before["merged"][name]
        with_clone = f"{bits:>4} {fanout:>7} {slack:>10}"
        merged = f"{merged_bits:>4} {merged_fanout:>7} {merged_slack:>10}"
        lines.append(f"{clone:<34} {with_clone:>{width_after}}   {merged:>{width_before}}   {name}")

    lines += [
        "",
        f"Stages with the clones, from {after['database']} ({after['flow_stage']})",
        "",
        f"{'lane':<8} {'stage':<6} {'slack ns':>10}  verdict",
    ]
    for lane in LANES:
        for stage in STAGES:
            slack, verdict = after["stages"][(lane, stage)]
            lines.append(f"{lane:<8} {stage:<6} {slack:>10}  {verdict}")

    with open(path, "w") as channel:
        channel.write("\n".join(lines) + "\n")
    return lines


def main():
    if len(sys.argv) != 4:
        print("usage: stage_table_clones.py AFTER_TABLE BEFORE_TABLE OUTPUT", file=sys.stderr)
        return 2
    after_path, before_path, output = sys.argv[1:]

    # A failed run must not leave the table of an earlier one behind
    if os.path.exists(output):
        os.remove(output)
    try:
        after = read_table(after_path)
        before = read_table(before_path)
        merged_of = check_pair(after, before)
    except TableError as error:
        print(f"stage table clones: FAIL\n{error}", file=sys.stderr)
        return 1

    os.makedirs(os.path.dirname(output) or ".", exist_ok=True)
    print("\n".join(write_table(after, before, merged_of, output)))
    print(f"stage table clones: {len(merged_of)} cloned registers against "
          f"{len(before['merged'])} merged, written to {output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
