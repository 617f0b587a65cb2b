#!/usr/bin/env python3
"""Write floorplan databases that check_floorplan.py must pass or reject."""
import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
KIT_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
TOP_RTL = "rtl/top/fdr_top.sv"
PARTITION_FLOORPLAN = "build/{0}/results/asap7/{0}/base/2_floorplan.odb"
SLICES = ["u_slice0", "u_slice1", "u_slice2", "u_slice3"]

# TOP GEOMETRY
# The outline, partitions and queue macros of the top-level floorplan document (Outline), in um.
DIE = (541.84, 218.80)
CORE_MARGIN = 2.16
SLICE_SIZE = (94.34, 172.80)
RESEQ_SIZE = (114.48, 93.42)
SLICE_X = [5.04, 109.30, 213.60, 317.86]
SLICE_Y = 5.13
RESEQ_AT = (422.16, 110.16)
QUEUE_Y = 182.83
QUEUES = [f"u_dispatch.g_group\\[{group}\\].u_queues.u_queue.u_macro" for group in range(4)]

# SCAN
# First chain and chain count of each partition instance. The top's own chains follow, the last on
# axi_clk.
CHAIN_OWNERS = {"u_slice0": (0, 12), "u_slice1": (12, 12), "u_slice2": (24, 12), "u_slice3": (36, 12),
                "u_reseq": (48, 8)}
MASTER_CHAINS = {"flow_slice": 12, "reseq": 8}
OWN_CHAINS = range(56, 65)
AXI_CHAIN = 65
FLOPS_PER_CHAIN = 3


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


def top_ports():
    """Name and direction of every bit of the top's ports, from the RTL."""
    with open(os.path.join(ROOT, TOP_RTL), encoding="utf-8") as handle:
        header = handle.read().split(");", 1)[0]
    ports = []
    for direction, msb, name in re.findall(r"^\s*(input|output)\s+logic\s*(?:\[(\d+):0\])?\s*(\w+)",
                                          header, re.MULTILINE):
        if msb:
            ports += [(f"{name}[{bit}]", direction) for bit in range(int(msb) + 1)]
        else:
            ports.append((name, direction))
    if not ports:
        sys.exit(f"make_cases: no ports read from {TOP_RTL}")
    return ports


def place_pin(odb, block, name, edge, along, layer):
    """Put a port's only pin on a die edge, along it at a distance in um."""
    term = block.findBTerm(name)
    if term is None:
        sys.exit(f"make_cases: no port {name}")
    for pin in term.getBPins():
        odb.dbBPin_destroy(pin)
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    middle = round(along * dbu)
    half = round(0.012 * dbu)
    depth = round(0.048 * dbu)
    box = {
        "north": (middle - half, die.yMax() - depth, middle + half, die.yMax()),
        "south": (middle - half, die.yMin(), middle + half, die.yMin() + depth),
        "west": (die.xMin(), middle - half, die.xMin() + depth, middle + half),
        "east": (die.xMax() - depth, middle - half, die.xMax(), middle + half),
    }[edge]
    pin = odb.dbBPin_create(term)
    odb.dbBox_create(pin, block.getTech().findLayer(layer), *box)
    pin.setPlacementStatus("FIRM")


def pin_row(odb, block, names, edge, start, end):
    step = (end - start) / len(names)
    layer = "M5" if edge in ("north", "south") else "M4"
    for index, name in enumerate(names):
        place_pin(odb, block, name, edge, start + (index + 0.5) * step, layer)


def bus_order(names, *prefixes):
    def bit_key(name):
        base, _, bit = name.partition("[")
        return base, int(bit.rstrip("]") or -1)
    return sorted((name for name in names if name.startswith(prefixes)), key=bit_key)


def add_cell(odb, block, master, name, x, y):
    inst = odb.dbInst_create(block, block.getDataBase().findMaster(master), name)
    dbu = block.getDbUnitsPerMicron()
    inst.setLocation(round(x * dbu), round(y * dbu))
    inst.setPlacementStatus("PLACED")
    return inst


def new_net(odb, block, name, *iterms):
    net = odb.dbNet_create(block, name)
    for iterm in iterms:
        iterm.connect(net)
    return net


def chain_ports(chains):
    return [f"scan_{side}[{chain}]" for chain in chains for side in ("in", "out")]


def build_top(odb):
    """The top's floorplan from the kit's abstracts and stand-in partition abstracts."""
    database = odb.dbDatabase.create()
    for name in ("asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "fakeregfile_64x64.lef"):
        path = os.path.join(KIT_LEF, name)
        if not os.path.isfile(path):
            sys.exit(f"make_cases: {path} not found")
        odb.read_lef(database, path)
    tech = database.getTech()
    dbu = tech.getDbUnitsPerMicron()

    # PARTITION ABSTRACTS
    # Outline and scan pins only, which is all the check reads of a partition.
    library = odb.dbLib_create(database, "partitions", tech, "/")
    for master_name, (width, height) in (("flow_slice", SLICE_SIZE), ("reseq", RESEQ_SIZE)):
        master = odb.dbMaster_create(library, master_name)
        master.setType("BLOCK")
        master.setWidth(round(width * dbu))
        master.setHeight(round(height * dbu))
        for chain in range(MASTER_CHAINS[master_name]):
            for port, direction in ((f"scan_in[{chain}]", "INPUT"), (f"scan_out[{chain}]", "OUTPUT")):
                pin = odb.dbMPin_create(odb.dbMTerm_create(master, port, direction, "SIGNAL"))
                x = round((1.0 + chain * 0.5 + (0.24 if direction == "OUTPUT" else 0)) * dbu)
                odb.dbBox_create(pin, tech.findLayer("M5"), x, 0, x + 24, 48)
        master.setFrozen()

    # DIE AND INSTANCES
    block = odb.dbBlock_create(odb.dbChip_create(database, tech), "fdr_top")
    block.setDieArea(odb.Rect(0, 0, round(DIE[0] * dbu), round(DIE[1] * dbu)))
    margin = round(CORE_MARGIN * dbu)
    block.setCoreArea(odb.Rect(margin, margin, round(DIE[0] * dbu) - margin, round(DIE[1] * dbu) - margin))
    placements = [(name, "flow_slice", x, SLICE_Y) for name, x in zip(SLICES, SLICE_X)]
    placements.append(("u_reseq", "reseq", *RESEQ_AT))
    for name, master_name, x, y in placements:
        inst = odb.dbInst_create(block, database.findMaster(master_name), name)
        inst.setLocation(round(x * dbu), round(y * dbu))
        inst.setPlacementStatus("FIRM")

    # CORE QUEUES
    # Each centred under its four cores' dispatch pins, with a 4 um soft blockage on its pin edge.
    queue_master = database.findMaster("fakeregfile_64x64")
    span = SLICE_X[-1] + SLICE_SIZE[0] - 5.0
    for index, name in enumerate(QUEUES):
        inst = odb.dbInst_create(block, queue_master, name)
        inst.setOrient("MY" if index < 2 else "R0")
        centre = 5.0 + (index + 0.5) * span / 4
        inst.setLocation(round((centre - queue_master.getWidth() / dbu / 2) * dbu), round(QUEUE_Y * dbu))
        inst.setPlacementStatus("FIRM")
        for iterm in inst.getITerms():
            if iterm.getSigType() == "SIGNAL":
                new_net(odb, block, f"queue{index}_{iterm.getMTerm().getName()}", iterm)
        box = inst.getBBox()
        room = round(4.0 * dbu)
        x1, x2 = (box.xMax(), box.xMax() + room) if index < 2 else (box.xMin() - room, box.xMin())
        odb.dbBlockage_create(block, x1, box.yMin(), x2, box.yMax()).setSoft()

    # PORTS
    for name, direction in top_ports():
        odb.dbBTerm_create(odb.dbNet_create(block, name), name).setIoType(direction.upper())
    names = [term.getName() for term in block.getBTerms()]
    band = SLICE_Y + SLICE_SIZE[1] + 5.0
    pin_row(odb, block, bus_order(names, "in_"), "west", band + 1.0, DIE[1] - 1.0)
    group = span / 16
    for core in range(16):
        ports = [f"disp_valid[{core}]", f"disp_ready[{core}]"] + \
            [f"disp_data[{bit}]" for bit in range(64 * core, 64 * (core + 1))]
        pin_row(odb, block, ports, "north", 5.0 + core * group, 5.0 + (core + 1) * group)
    pin_row(odb, block, bus_order(names, "cpl_"), "north", RESEQ_AT[0], RESEQ_AT[0] + RESEQ_SIZE[0])
    pin_row(odb, block, bus_order(names, "eg_"), "east", RESEQ_AT[1], RESEQ_AT[1] + RESEQ_SIZE[1])
    middle = 5.0 + 2 * SLICE_SIZE[0] + 1.5 * 10.0
    own = chain_ports(OWN_CHAINS)
    pin_row(odb, block, ["rst_n", "clk", "axi_clk", "scan_en"] + own, "south", middle - 3.0, middle + 3.0)
    for name, x in zip(SLICES, SLICE_X):
        first, count = CHAIN_OWNERS[name]
        chains = chain_ports(range(first, first + count))
        pin_row(odb, block, chains, "south", x + SLICE_SIZE[0] / 4, x + 3 * SLICE_SIZE[0] / 4)
    first, count = CHAIN_OWNERS["u_reseq"]
    chains = chain_ports(list(range(first, first + count)) + [AXI_CHAIN])
    pin_row(odb, block, chains, "south", RESEQ_AT[0], RESEQ_AT[0] + RESEQ_SIZE[0] / 4)
    pin_row(odb, block, ["axi_rst_n"] + bus_order(names, "s_axi_"), "south",
            RESEQ_AT[0] + RESEQ_SIZE[0] / 3, DIE[0] - 5.0)

    # SUPPLY PINS
    # On M9, as the limits give the top's supply layer.
    for index, (name, kind) in enumerate((("VDD", "POWER"), ("VSS", "GROUND"))):
        net = odb.dbNet_create(block, name)
        net.setSpecial()
        net.setSigType(kind)
        term = odb.dbBTerm_create(net, name)
        term.setIoType("INOUT")
        term.setSigType(kind)
        pin = odb.dbBPin_create(term)
        x = round((DIE[0] / 2 + 35.0 * index) * dbu)
        odb.dbBox_create(pin, tech.findLayer("M9"), x, round(100.0 * dbu), x + round(2.0 * dbu),
                         round(116.0 * dbu))
        pin.setPlacementStatus("FIRM")
    return database, block


def stitch_top(odb, block):
    """Port buffers and scan chains: 0 to 55 through the partitions, 56 to 65 on the top's flops."""
    owners = {first + local: (name, local) for name, (first, count) in CHAIN_OWNERS.items()
              for local in range(count)}
    for chain in range(AXI_CHAIN + 1):
        scan_in = block.findBTerm(f"scan_in[{chain}]")
        scan_out = block.findBTerm(f"scan_out[{chain}]")
        x_in = (scan_in.getBBox().xMin() + scan_in.getBBox().xMax()) / 2 / block.getDbUnitsPerMicron()
        x_out = (scan_out.getBBox().xMin() + scan_out.getBBox().xMax()) / 2 / block.getDbUnitsPerMicron()
        head = add_cell(odb, block, "BUFx2_ASAP7_75t_R", f"scan_in_{chain}_buffer", x_in, 2.16)
        tail = add_cell(odb, block, "BUFx2_ASAP7_75t_R", f"scan_out_{chain}_buffer", x_out, 2.43)
        head.findITerm("A").connect(scan_in.getNet())
        tail.findITerm("Y").connect(scan_out.getNet())
        previous = new_net(odb, block, f"scan_in_{chain}_buffered", head.findITerm("Y"))
        if chain in owners:
            name, local = owners[chain]
            partition = block.findInst(name)
            partition.findITerm(f"scan_in[{local}]").connect(previous)
            new_net(odb, block, f"scan_out_{chain}_partition", partition.findITerm(f"scan_out[{local}]"),
                    tail.findITerm("A"))
            continue
        clock = block.findNet("axi_clk" if chain == AXI_CHAIN else "clk")
        x, y = (480.0, 50.0) if chain == AXI_CHAIN else (20.0 + 12.0 * (chain - OWN_CHAINS[0]), 212.0)
        for index in range(FLOPS_PER_CHAIN):
            flop = add_cell(odb, block, "SDFHx1_ASAP7_75t_R", f"chain{chain}_flop{index}", x + 1.5 * index, y)
            flop.findITerm("SI").connect(previous)
            flop.findITerm("CLK").connect(clock)
            flop.findITerm("SE").connect(block.findNet("scan_en"))
            previous = new_net(odb, block, f"chain{chain}_flop{index}_scan", flop.findITerm("QN"))
            if chain == 61 and index == 1:
                previous = repaired_link(odb, block, previous, x + 1.5 * index, y)
        tail.findITerm("A").connect(previous)


def repaired_link(odb, block, net, x, y):
    """A link as repair leaves it: the flop's output also drives logic, and the next scan input
    hangs behind a repair buffer and a hold buffer, beside another logic load."""
    logic = add_cell(odb, block, "INVx1_ASAP7_75t_R", "chain61_logic0", x, y + 1.08)
    logic.findITerm("A").connect(net)
    repair = add_cell(odb, block, "BUFx2_ASAP7_75t_R", "chain61_repair", x + 0.5, y + 1.08)
    repair.findITerm("A").connect(net)
    hold = add_cell(odb, block, "HB1xp67_ASAP7_75t_R", "chain61_hold", x + 1.0, y + 1.08)
    new_net(odb, block, "chain61_repaired", repair.findITerm("Y"), hold.findITerm("A"))
    held = new_net(odb, block, "chain61_held", hold.findITerm("Y"))
    logic = add_cell(odb, block, "INVx1_ASAP7_75t_R", "chain61_logic1", x + 1.5, y + 1.08)
    logic.findITerm("A").connect(held)
    return held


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
    # Built from the kit's abstracts, so that the top's cases need no build of the top.
    database, block = build_top(odb)
    write(odb, database, args.out, "top_good_floorplan.odb")
    good = os.path.join(args.out, "top_good_floorplan.odb")
    dbu = block.getDbUnitsPerMicron()
    stitch_top(odb, block)
    write(odb, database, args.out, "top_good_placed.odb")
    placed = os.path.join(args.out, "top_good_placed.odb")

    # TOP, DISPATCH PORT ON THE WEST EDGE
    database, block = load(odb, placed)
    place_pin(odb, block, "disp_valid[0]", "west", 200.0, "M4")
    write(odb, database, args.out, "top_port_west_placed.odb")

    # TOP, ECO REVISION
    # The completion ports on the east edge below the reseq, alternately on M4 and M6, as the ECO
    # route trial moves them.
    database, block = load(odb, placed)
    ports = bus_order([term.getName() for term in block.getBTerms()], "cpl_")
    step = (RESEQ_AT[1] - 2.0 - 5.0) / len(ports)
    for index, name in enumerate(ports):
        y = RESEQ_AT[1] - 2.0 - (index + 0.5) * step
        place_pin(odb, block, name, "east", y, "M6" if index % 2 else "M4")
    write(odb, database, args.out, "top_eco_placed.odb")

    # TOP, WEST QUEUE FACING WEST
    database, block = load(odb, placed)
    inst = block.findInst(QUEUES[0])
    box = inst.getBBox()
    inst.setPlacementStatus("PLACED")
    inst.setOrient("R0")
    inst.setLocation(box.xMin(), box.yMin())
    inst.setPlacementStatus("FIRM")
    write(odb, database, args.out, "top_queue_r0_placed.odb")

    # TOP, OWN CHAIN BROKEN
    # The second flop of chain 60 takes its scan input from a net of its own.
    database, block = load(odb, placed)
    scan_input = block.findInst("chain60_flop1").findITerm("SI")
    scan_input.disconnect()
    new_net(odb, block, "chain60_open", scan_input)
    write(odb, database, args.out, "top_chain_broken_placed.odb")

    # TOP, OWN CHAIN FORKED
    # The third flop of chain 62 takes its scan input from the first flop, as the second does.
    database, block = load(odb, placed)
    scan_input = block.findInst("chain62_flop2").findITerm("SI")
    scan_input.disconnect()
    scan_input.connect(block.findInst("chain62_flop0").findITerm("QN").getNet())
    write(odb, database, args.out, "top_chain_forked_placed.odb")

    # TOP, PARTITION CHAINS SWAPPED
    # Chains 12 and 13 enter u_slice1 on each other's scan inputs.
    database, block = load(odb, placed)
    first = block.findInst("u_slice1").findITerm("scan_in[0]")
    second = block.findInst("u_slice1").findITerm("scan_in[1]")
    first_net, second_net = first.getNet(), second.getNet()
    first.disconnect()
    second.disconnect()
    first.connect(second_net)
    second.connect(first_net)
    write(odb, database, args.out, "top_chain_swapped_placed.odb")

    # TOP, AXI CHAIN ON CLK
    database, block = load(odb, placed)
    for index in range(FLOPS_PER_CHAIN):
        clock_pin = block.findInst(f"chain{AXI_CHAIN}_flop{index}").findITerm("CLK")
        clock_pin.disconnect()
        clock_pin.connect(block.findNet("clk"))
    write(odb, database, args.out, "top_chain_clock_placed.odb")

    # TOP, NO CHAIN 65
    database, block = load(odb, placed)
    odb.dbBTerm_destroy(block.findBTerm(f"scan_in[{AXI_CHAIN}]"))
    write(odb, database, args.out, "top_chain_count_placed.odb")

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
