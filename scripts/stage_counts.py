"""Logic cells, hold cells and cell area of a level at each stage database.

Run with 'openroad -python -exit stage_counts.py RESULTS_DIR'. Cells are counted
as the design report counts them: no taps, fill, decap or macros.
"""

import re
import sys
from pathlib import Path

import odb

STAGES = ["1_synth", "3_place", "4_cts", "5_1_grt", "5_2_route_pre_eco", "6_final"]
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
HOLD = re.compile(r"(^|/)hold[0-9]+$")

results = Path(sys.argv[1])
print("stage\tcells\thold_cells\tcell_area_um2")
for stage in STAGES:
    path = results / f"{stage}.odb"
    if not path.is_file():
        sys.exit(f"stage_counts: no {path}")
    db = odb.dbDatabase.create()
    if odb.read_db(db, str(path)) is None:
        sys.exit(f"stage_counts: cannot read {path}")
    block = db.getChip().getBlock()
    scale = block.getDbUnitsPerMicron()
    cells = hold = 0
    area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or PHYSICAL.match(master.getName()):
            continue
        cells += 1
        area += master.getWidth() * master.getHeight() / float(scale * scale)
        hold += bool(HOLD.search(inst.getName()))
    print(f"{stage}\t{cells}\t{hold}\t{area:.1f}")
    odb.dbDatabase.destroy(db)
