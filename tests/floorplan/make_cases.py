#!/usr/bin/env python3
"""Write floorplan databases that check_floorplan.py must pass or reject."""
import argparse
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
TOP_FLOORPLAN = "build/fdr_top/results/asap7/fdr_top/placed/2_floorplan.odb"
TOP_PLACED = "build/fdr_top/placed_placed.odb"
PARTITION_FLOORPLAN = "build/{0}/results/asap7/{0}/base/2_floorplan.odb"
SLICES = ["u_slice0", "u_slice1", "u_slice2", "u_slice3"]


def run_under_openroad():
    try:
        import odb  # noqa: F401
        return
    except ImportError:
        pass
    command = ["openroad", "-no_init", "-no_splash", "-exit", "-python", __file__] + sys.argv[1:]
    try:
        result = subprocess.run(command, check=False)
    except FileNotFoundError:
        sys.exit("make_cases: openroad not found")
    sys.exit(result.returncode)


def load(odb, path):
    path = os.path.join(ROOT, path)
    if not os.path.isfile(path):
        sys.exit(f"make_cases: {path} not found")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database, database.getChip().getBlock()


def move(block, name, x=None, y=None):
    inst = block.findInst(name)
    if inst is None:
        sys.exit(f"make_cases: no instance {name}")
    box = inst.getBBox()
    status = inst.getPlacementStatus()
    inst.setPlacementStatus("PLACED")
    inst.setLocation(box.xMin() if x is None else x, box.yMin() if y is None else y)
    inst.setPlacementStatus(status)


def respace(block):
    """Slices at the widest channel on the site grid that stays within 10 um."""
    dbu = block.getDbUnitsPerMicron()
    site = block.getRows()[0].getSite().getWidth()
    channel = int(10.0 * dbu) // site * site
    x = block.findInst(SLICES[0]).getBBox().xMax() + channel
    for name in SLICES[1:]:
        move(block, name, x=x)
        x = block.findInst(name).getBBox().xMax() + channel


def write(odb, database, folder, name):
    path = os.path.join(folder, name)
    odb.write_db(database, path)
    print(f"wrote {path}")


def main():
    run_under_openroad()
    import odb

    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder for the databases")
    args = parser.parse_args()
    args.out = os.path.abspath(args.out)
    os.makedirs(args.out, exist_ok=True)

    # TOP, GOOD
    # Every slice channel is rounded down to the site grid, which the reseq channel then follows.
    database, block = load(odb, TOP_PLACED)
    respace(block)
    write(odb, database, args.out, "top_good_placed.odb")

    database, block = load(odb, TOP_FLOORPLAN)
    respace(block)
    write(odb, database, args.out, "top_good_floorplan.odb")
    good = os.path.join(args.out, "top_good_floorplan.odb")
    dbu = block.getDbUnitsPerMicron()

    # TOP, 12 UM CHANNEL
    database, block = load(odb, good)
    move(block, "u_slice1", x=block.findInst("u_slice0").getBBox().xMax() + round(12.0 * dbu))
    write(odb, database, args.out, "top_channel_12um_floorplan.odb")

    # TOP, 4 UM EDGE MARGIN
    database, block = load(odb, good)
    move(block, "u_slice0", y=block.getDieArea().yMin() + round(4.0 * dbu))
    write(odb, database, args.out, "top_edge_4um_floorplan.odb")

    # TOP, NOTCHED DIE
    # A 20 um notch in the north-west corner, clear of every partition.
    database, block = load(odb, good)
    die = block.getDieArea()
    notch = round(20.0 * dbu)
    corners = odb.Points()
    for x, y in [(die.xMin(), die.yMin()), (die.xMin(), die.yMax() - notch),
                 (die.xMin() + notch, die.yMax() - notch), (die.xMin() + notch, die.yMax()),
                 (die.xMax(), die.yMax()), (die.xMax(), die.yMin())]:
        corners.append(odb.Point(x, y))
    block.setDieArea(odb.Polygon(corners))
    write(odb, database, args.out, "top_notched_die_floorplan.odb")

    # PARTITIONS, CORE AWAY FROM 56%
    # flow_slice's core loses a tenth of its width, reseq's gains a fifth of its height.
    database, block = load(odb, PARTITION_FLOORPLAN.format("flow_slice"))
    core = block.getCoreArea()
    block.setCoreArea(odb.Rect(core.xMin(), core.yMin(), core.xMax() - core.dx() // 10, core.yMax()))
    write(odb, database, args.out, "flow_slice_narrow_core_floorplan.odb")

    database, block = load(odb, PARTITION_FLOORPLAN.format("reseq"))
    core = block.getCoreArea()
    block.setCoreArea(odb.Rect(core.xMin(), core.yMin(), core.xMax(), core.yMax() + core.dy() // 5))
    write(odb, database, args.out, "reseq_tall_core_floorplan.odb")


if __name__ == "__main__":
    main()
