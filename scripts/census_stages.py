"""Hold cells of a level by the flow step that inserted them, from the stage databases.

Run with 'openroad -python -exit census_stages.py --results DIR --out FILE'.
"""

import argparse
import re
import sys

import odb

# Each database is written by the step named here, and a cell that first
# appears in it was inserted by that step.
STAGES = [
    ("3_place", "placement"),
    ("4_cts", "clock tree (cts_finish.tcl repair)"),
    ("5_1_grt", "global route repair"),
    ("5_2_route_pre_eco", "detailed route"),
    ("6_final", "routed ECO (part_eco.tcl)"),
]
HOLD = re.compile(r"(^|/)hold[0-9]+$")


def hold_cells(path):
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None:
        sys.exit(f"census: cannot read {path}")
    block = db.getChip().getBlock()
    cells = {inst.getName().replace("\\", ""): inst.getMaster().getName()
             for inst in block.getInsts() if HOLD.search(inst.getName())}
    odb.dbDatabase.destroy(db)
    return cells


# The ECO's hold passes each end with RSZ-0032 and number their cells on
# from the last; the log's counts split the ECO's cells in name order.
def eco_passes(log):
    passes = []
    name = "general"
    with open(log) as handle:
        for line in handle:
            if "shift-mode hold before repair" in line:
                name = "shift"
            elif line.startswith("ECO: port hold,"):
                name = "port"
            found = re.search(r"RSZ-0032\] Inserted (\d+) hold buffers", line)
            if found:
                passes.append((name, int(found.group(1))))
    return passes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--results", required=True)
    parser.add_argument("--eco-log", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args(sys.argv[1:] if sys.argv[0].endswith(".py") else sys.argv)

    seen = {}
    masters = {}
    for stage, step in STAGES:
        path = f"{args.results}/{stage}.odb"
        try:
            open(path, "rb").close()
        except OSError:
            sys.exit(f"census: no stage database {path}")
        cells = hold_cells(path)
        for name, master in cells.items():
            seen.setdefault(name, stage)
            masters.setdefault(name, []).append(master)
        for name in list(seen):
            if name not in cells and not seen[name].startswith("gone"):
                seen[name] = f"gone at {stage} ({seen[name]})"
        final = cells

    eco = sorted((name for name in final if seen[name] == "6_final"),
                 key=lambda name: int(re.search(r"hold([0-9]+)$", name).group(1)))
    passes = eco_passes(args.eco_log)
    pass_of = {}
    if sum(count for _, count in passes) == len(eco):
        start = 0
        for name, count in passes:
            for cell in eco[start:start + count]:
                pass_of[cell] = name
            start += count
    else:
        # The resizer's count (RSZ-0032) fell short of the cells that it named
        # in the top of cfeeaae (215 against 258), and no chains explain it, so
        # the cells cannot be told apart by pass.
        print(f"census: the ECO log counts {passes}, the database {len(eco)} new hold cells; passes not separated")
        for cell in eco:
            pass_of[cell] = "unseparated"

    with open(args.out, "w") as out:
        out.write("cell\tstage\teco_pass\tfirst_master\tfinal_master\n")
        for name, stage in sorted(seen.items()):
            if stage.startswith("gone"):
                out.write(f"{name}\t{stage}\t-\t{masters[name][0]}\t-\n")
                continue
            out.write(f"{name}\t{stage}\t{pass_of.get(name, '-')}\t{masters[name][0]}\t{final[name]}\n")
    print(f"census stages: {len(final)} hold cells, {len(eco)} from the ECO {passes}")


main()
