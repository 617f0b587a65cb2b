#!/usr/bin/env python3
"""Hold a placed level and the flow's settings to the floorplan and scan targets."""
import argparse
import itertools
import os
import re
import subprocess
import sys
import tomllib

TARGET_UTILIZATION = 0.56
UTILIZATION_TOLERANCE = 0.03
MAX_CHAIN = 500
# buffers and hold buffers (HB1xp67 and the like), through which chains and ports are traced
BUFFER = r"(BUF|HB\d)"
FLUSH_UM = 0.3
PIN_ROOM_UM = 4.0
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]

# TOP LEVEL
TOP = "fdr_top"
PARTITIONS = {"flow_slice": 4, "reseq": 1}  # instances of each at the top
MAX_CHANNEL_UM = 10.0
MIN_EDGE_UM = 5.0

# CORE QUEUES AT THE TOP
# Ordered from west to east, the west pair with its pins east and the east pair with its pins
# west, towards the middle of the north band.
QUEUE_MASTER = "fakeregfile_64x64"
QUEUE_ORIENTS = ["MY", "MY", "R0", "R0"]

# SCAN AT THE TOP
# Chains 0 to 55 pass through to the partitions: first chain and chain count of each instance.
CHAIN_OWNERS = {"u_slice0": (0, 12), "u_slice1": (12, 12), "u_slice2": (24, 12), "u_slice3": (36, 12),
                "u_reseq": (48, 8)}
TOP_CHAIN_CLOCKS = {**{chain: "clk" for chain in range(56, 65)}, 65: "axi_clk"}

# Edge of every port, by interface. The first pattern that matches a port binds.
PIN_SIDES = {
    "flow_slice": [(r".*", "north")],
    "reseq": [
        (r"cpl_(valid|ready|data)\[", "north"),
        (r"eg_(valid|ready|data)", "east"),
        (r"(clk|rst_n|scan_.*|issue_.*|drop_.*|rel_.*|ev_.*)", "west"),
    ],
    TOP: [
        (r"in_(valid|ready|data\[\d+\])$", "west"),
        (r"disp_(valid|ready|data)\[\d+\]$", "north"),
        (r"cpl_(valid|ready|data)\[\d+\]$", "north"),
        (r"eg_(valid|ready|data\[\d+\])$", "east"),
        (r"s_axi_\w+(\[\d+\])?$", "south"),
        (r"(clk|axi_clk|rst_n|axi_rst_n|scan_en|scan_(in|out)\[\d+\])$", "south"),
    ],
}
# The ECO revision moves the completion ports to the east edge.
ECO_PIN_SIDES = [(pattern, "east" if pattern.startswith("cpl_") else edge)
                 for pattern, edge in PIN_SIDES[TOP]]


def run_under_openroad():
    """Start again inside OpenROAD's Python, which has the odb module."""
    try:
        import odb  # noqa: F401
        return
    except ImportError:
        pass
    command = ["openroad", "-no_init", "-no_splash", "-exit", "-python", __file__] + sys.argv[1:]
    try:
        result = subprocess.run(command, check=False)
    except FileNotFoundError:
        sys.exit("check_floorplan: openroad not found")
    sys.exit(result.returncode if result.returncode else 0)


def make_setting(name, files):
    """The last plain assignment of a make variable in the given files."""
    value = None
    for path in files:
        with open(path, encoding="utf-8") as handle:
            for line in handle:
                match = re.match(rf"\s*(export\s+)?{name}\s*[:?]?=\s*(.*?)\s*$", line)
                if match:
                    value = match.group(2)
    return value


class Checker:
    def __init__(self, block_name, block, floorplan, pin_plan):
        self.name = block_name
        self.pin_plan = pin_plan
        self.block = block
        self.floorplan = floorplan
        self.dbu = block.getDbUnitsPerMicron()
        self.misses = []
        self.notes = []

    def miss(self, message):
        self.misses.append(f"MISS {self.name}: {message}")

    def um(self, value):
        return value / self.dbu

    def macros(self, block=None):
        block = block or self.block
        return sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()),
                      key=lambda inst: inst.getName())

    # UTILIZATION
    def utilization(self):
        for label, block in (("start", self.floorplan), ("placed", self.block)):
            core = block.getCoreArea()
            core_area = self.um(core.dx()) * self.um(core.dy())
            used = sum(self.um(inst.getMaster().getWidth()) * self.um(inst.getMaster().getHeight())
                       for inst in block.getInsts())
            value = used / core_area
            self.notes.append(f"{label} utilization {100 * value:.1f}% of "
                              f"{self.um(core.dx()):.2f} x {self.um(core.dy()):.2f} um")
            if label == "start" and abs(value - TARGET_UTILIZATION) > UTILIZATION_TOLERANCE:
                self.miss(f"starting utilization {100 * value:.1f}%, target "
                          f"{100 * TARGET_UTILIZATION:.0f}% +- {100 * UTILIZATION_TOLERANCE:.0f}")

    # DIE SHAPE
    def shape(self):
        for label, block in (("floorplan", self.floorplan), ("placed", self.block)):
            points = [(point.getX(), point.getY()) for point in block.getDieAreaPolygon().getPoints()]
            area = abs(sum(x1 * y2 - x2 * y1 for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]))) / 2
            die = block.getDieArea()
            if die.dx() * die.dy() == 0 or area != die.dx() * die.dy():
                self.miss(f"{label}: die is not a rectangle ({len(set(points))} corners, "
                          f"{self.um(self.um(area)):.1f} of {self.um(self.um(die.dx() * die.dy())):.1f} um2)")

    # PARTITIONS AT THE TOP
    @staticmethod
    def facing(first, second, axis):
        """Gap and channel between two boxes that face each other in x (axis 0) or y (axis 1)."""
        def turn(box):
            return box if axis == 0 else (box[1], box[0], box[3], box[2])
        first, second = sorted((turn(first), turn(second)))
        start = max(first[1], second[1])
        end = min(first[3], second[3])
        if end <= start or second[0] < first[2]:
            return None, None
        return second[0] - first[2], turn((first[2], start, second[0], end))

    def partitions(self):
        for label, block in (("floorplan", self.floorplan), ("placed", self.block)):
            found = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() in PARTITIONS),
                           key=lambda inst: inst.getName())
            for master, count in PARTITIONS.items():
                have = sum(1 for inst in found if inst.getMaster().getName() == master)
                if have != count:
                    self.miss(f"{label}: {have} instances of {master}, expected {count}")
            unplaced = [inst.getName() for inst in found if not inst.isPlaced()]
            for name in unplaced:
                self.miss(f"{label}: partition {name} is not placed")
            boxes = [(inst.getName(), inst.getBBox()) for inst in found if inst.getName() not in unplaced]
            boxes = [(name, (box.xMin(), box.yMin(), box.xMax(), box.yMax())) for name, box in boxes]

            # margin to the die edge
            die = block.getDieArea()
            for name, box in boxes:
                margin = min(box[0] - die.xMin(), die.xMax() - box[2], box[1] - die.yMin(), die.yMax() - box[3])
                if label == "floorplan":
                    self.notes.append(f"{name} {self.um(margin):.3f} um from the die edge")
                if margin < round(MIN_EDGE_UM * self.dbu):
                    self.miss(f"{label}: {name} is {self.um(margin):.3f} um from the die edge, "
                              f"less than {MIN_EDGE_UM:g}")

            # channels between facing neighbours, with no partition in between
            for (name, box), (other_name, other_box) in itertools.combinations(boxes, 2):
                for axis in (0, 1):
                    gap, channel = self.facing(box, other_box, axis)
                    if gap is None:
                        continue
                    if any(channel[0] < third[2] and third[0] < channel[2] and
                           channel[1] < third[3] and third[1] < channel[3]
                           for third_name, third in boxes if third_name not in (name, other_name)):
                        continue
                    if label == "floorplan":
                        self.notes.append(f"channel {name} / {other_name} {self.um(gap):.3f} um")
                    if gap > round(MAX_CHANNEL_UM * self.dbu):
                        self.miss(f"{label}: channel {name} / {other_name} is {self.um(gap):.3f} um wide, "
                                  f"more than {MAX_CHANNEL_UM:g}")

    # MACROS
    def pin_edge(self, inst):
        """The macro edge that holds its signal pins, as placed."""
        box = inst.getBBox()
        xs = []
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            if iterm.getNet() is None:
                continue
            pin_box = iterm.getBBox()
            xs.append((pin_box.xMin() + pin_box.xMax()) / 2)
        if not xs:
            return None
        average = sum(xs) / len(xs)
        return "west" if average - box.xMin() < box.xMax() - average else "east"

    def macro_rules(self, macros, flush):
        core = self.block.getCoreArea()
        if not macros:
            self.miss("no macros")
        blockages = [blockage.getBBox() for blockage in self.block.getBlockages()]
        for inst in macros:
            name = inst.getName()
            box = inst.getBBox()
            if inst.getOrient() not in ("R0", "MX", "MY", "R180"):
                self.miss(f"macro {name} is rotated ({inst.getOrient()})")
            gaps = [box.xMin() - core.xMin(), core.xMax() - box.xMax(),
                    box.yMin() - core.yMin(), core.yMax() - box.yMax()]
            if min(gaps) < 0:
                self.miss(f"macro {name} lies outside the core")
            elif flush and self.um(min(gaps)) > FLUSH_UM:
                self.miss(f"macro {name} is {self.um(min(gaps)):.2f} um from the nearest core edge")

            # pins face open core area: the strip beyond the pin edge is in the core and free of macros
            edge = self.pin_edge(inst)
            if edge is None:
                self.miss(f"macro {name} has no connected signal pins")
                continue
            room = int(PIN_ROOM_UM * self.dbu)
            if edge == "west":
                strip = (box.xMin() - room, box.yMin(), box.xMin(), box.yMax())
            else:
                strip = (box.xMax(), box.yMin(), box.xMax() + room, box.yMax())
            if strip[0] < core.xMin() or strip[2] > core.xMax():
                self.miss(f"macro {name} faces the core edge with its pins ({inst.getOrient()})")
            for other in self.macros():
                other_box = other.getBBox()
                if other != inst and strip[0] < other_box.xMax() and other_box.xMin() < strip[2] \
                        and strip[1] < other_box.yMax() and other_box.yMin() < strip[3]:
                    self.miss(f"macro {name} faces macro {other.getName()} with its pins")
            if not any(b.xMin() <= strip[0] + 1 and b.xMax() >= strip[2] - 1 and
                       b.yMin() <= strip[1] + 1 and b.yMax() >= strip[3] - 1 for b in blockages):
                self.miss(f"macro {name} has no keep-out along its pin edge")

            # halo: no standard cell on the rows cut around the macro
            halo = int(1.0 * self.dbu)
            for cell in self.block.getInsts():
                if cell.getMaster().isBlock() or not cell.isPlaced():
                    continue
                cell_box = cell.getBBox()
                if cell_box.xMin() < box.xMax() + halo and box.xMin() - halo < cell_box.xMax() \
                        and cell_box.yMin() < box.yMax() + halo and box.yMin() - halo < cell_box.yMax() \
                        and not cell.getMaster().getName().startswith("TAPCELL"):
                    self.miss(f"cell {cell.getName()} inside the halo of macro {name}")
                    break

    def queues(self):
        queues = sorted((inst for inst in self.macros() if inst.getMaster().getName() == QUEUE_MASTER),
                        key=lambda inst: inst.getBBox().xMin())
        if len(queues) != len(QUEUE_ORIENTS):
            self.miss(f"{len(queues)} instances of {QUEUE_MASTER}, expected {len(QUEUE_ORIENTS)}")
        for inst, wanted in zip(queues, QUEUE_ORIENTS):
            if inst.getOrient() != wanted:
                self.miss(f"macro {inst.getName()} is {inst.getOrient()}, not {wanted}")
        self.macro_rules(queues, flush=False)

    # PINS
    def pin_side(self, bterm):
        die = self.block.getDieArea()
        pins = bterm.getBPins()
        if not pins:
            return None, None
        box = pins[0].getBoxes()[0]
        layer = box.getTechLayer().getName()
        distances = {
            "west": box.xMin() - die.xMin(), "east": die.xMax() - box.xMax(),
            "south": box.yMin() - die.yMin(), "north": die.yMax() - box.yMax(),
        }
        return min(distances, key=distances.get), layer

    def pins(self, top_layer):
        for bterm in self.block.getBTerms():
            name = bterm.getName()
            side, layer = self.pin_side(bterm)
            if side is None:
                self.miss(f"port {name} is not placed")
                continue
            if bterm.getSigType() in ("POWER", "GROUND"):
                continue
            wanted = next((edge for pattern, edge in self.pin_plan if re.match(pattern, name)), None)
            if wanted is None:
                self.miss(f"port {name} has no side in the pin plan")
            elif side != wanted:
                self.miss(f"port {name} is on the {side} edge, not the {wanted}")
            if LAYERS.index(layer) > LAYERS.index(top_layer):
                self.miss(f"port {name} is on {layer}, above {top_layer}")

    # LAYERS
    def layers(self, settings, limits):
        top_layer = limits["routing"]["top_layer"]
        supply_layer = limits["routing"]["top_supply_layer"]
        flow_top = make_setting("MAX_ROUTING_LAYER", settings)
        if flow_top is None:
            self.miss("MAX_ROUTING_LAYER is not set")
        elif LAYERS.index(flow_top) > LAYERS.index(top_layer):
            self.miss(f"MAX_ROUTING_LAYER {flow_top} is above {top_layer}")
        for net in self.block.getNets():
            if net.getSigType() not in ("POWER", "GROUND"):
                continue
            for swire in net.getSWires():
                for box in swire.getWires():
                    layer = box.getTechLayer()
                    if layer is not None and layer.getName() in LAYERS and \
                            LAYERS.index(layer.getName()) > LAYERS.index(supply_layer):
                        self.miss(f"supply net {net.getName()} has a wire on {layer.getName()}")
                        break
            layers = {box.getTechLayer().getName() for bterm in net.getBTerms()
                      for pin in bterm.getBPins() for box in pin.getBoxes()}
            if not layers:
                self.miss(f"supply net {net.getName()} has no pins")
            elif layers != {supply_layer}:
                self.miss(f"supply pins of {net.getName()} on {sorted(layers)}, not {supply_layer}")
        return top_layer

    # SCAN
    def clock_root(self, net):
        for _ in range(32):
            if net.getBTerms():
                return net.getBTerms()[0].getName()
            driver = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
            if driver is None:
                return net.getName()
            inst = driver.getInst()
            source = None
            for pin in ("CLK", "A"):
                iterm = inst.findITerm(pin)
                if iterm is not None and iterm.getNet() is not None:
                    source = iterm.getNet()
                    break
            if source is None:
                return net.getName()
            net = source
        return net.getName()

    def through_buffers(self, net, forward):
        """Follow a net through port buffers, towards the loads or towards the driver."""
        for _ in range(16):
            if forward:
                loads = [i for i in net.getITerms() if i.isInputSignal()]
                if len(loads) == 1 and re.match(BUFFER, loads[0].getInst().getMaster().getName()):
                    net = loads[0].getInst().findITerm("Y").getNet()
                    continue
            else:
                driver = next((i for i in net.getITerms() if i.isOutputSignal()), None)
                if driver is not None and re.match(BUFFER, driver.getInst().getMaster().getName()):
                    net = driver.getInst().findITerm("A").getNet()
                    continue
            return net
        return net

    def reach(self, net):
        """The scan inputs and ports that a net reaches through buffers: repair and hold buffers
        split a flop's output net into a tree whose other loads are functional."""
        scan_inputs, ports, nets = [], [], [net]
        seen = set()
        while nets:
            net = nets.pop()
            if net is None or net.getName() in seen:
                continue
            seen.add(net.getName())
            ports += [bterm.getName() for bterm in net.getBTerms()
                      if bterm.getName().startswith("scan_out[")]
            for iterm in net.getITerms():
                if not iterm.isInputSignal():
                    continue
                if iterm.getMTerm().getName() == "SI":
                    scan_inputs.append(iterm)
                elif re.match(BUFFER, iterm.getInst().getMaster().getName()):
                    nets.append(iterm.getInst().findITerm("Y").getNet())
        return scan_inputs, ports

    def pass_through(self, index, scan_in, scan_out, inst_name, local):
        """A partition's chain: the top's ports reach the instance's pins through buffers only."""
        head = scan_in.getNet()
        head = self.through_buffers(head, True) if head is not None else None
        if head is None or not any(iterm.getInst().getName() == inst_name and
                                   iterm.getMTerm().getName() == f"scan_in[{local}]"
                                   for iterm in head.getITerms()):
            self.miss(f"chain {index} does not reach {inst_name} scan_in[{local}]")
        tail = scan_out.getNet()
        tail = self.through_buffers(tail, False) if tail is not None else None
        driver = next((iterm for iterm in tail.getITerms() if iterm.isOutputSignal()), None) \
            if tail is not None else None
        if driver is None or driver.getInst().getName() != inst_name or \
                driver.getMTerm().getName() != f"scan_out[{local}]":
            self.miss(f"chain {index} does not come from {inst_name} scan_out[{local}]")

    def scan(self):
        flops = {inst.getName(): inst for inst in self.block.getInsts()
                 if re.match(r"SDF[HL]x", inst.getMaster().getName())}
        plain = [inst.getName() for inst in self.block.getInsts()
                 if inst.getMaster().isSequential() and not inst.getMaster().isBlock()
                 and not re.match(r"(SDF[HL]x|ICGx)", inst.getMaster().getName())]
        for name in plain[:10]:
            self.miss(f"flip-flop {name} is not a scan flop")
        owners = {}
        if self.name == TOP:
            owners = {first + local: (inst, local) for inst, (first, count) in CHAIN_OWNERS.items()
                      for local in range(count)}
        seen = set()
        index = 0
        while True:
            scan_in = self.block.findBTerm(f"scan_in[{index}]")
            scan_out = self.block.findBTerm(f"scan_out[{index}]")
            if scan_in is None or scan_out is None:
                break
            if index in owners:
                self.pass_through(index, scan_in, scan_out, *owners[index])
                index += 1
                continue
            net = scan_in.getNet()
            chain = []
            ended = False
            while net is not None:
                scan_inputs, ports = self.reach(net)
                nexts = [i.getInst() for i in scan_inputs if i.getInst().getName() in flops]
                if not nexts and ports == [f"scan_out[{index}]"]:
                    ended = True
                    break
                if len(nexts) != 1 or ports:
                    if len(nexts) > 1 or ports:
                        self.miss(f"chain {index} forks after {len(chain)} flops to "
                                  f"{len(nexts)} scan inputs and {ports or 'no port'}")
                    break
                inst = nexts[0]
                if inst.getName() in seen:
                    self.miss(f"chain {index} loops at {inst.getName()}")
                    break
                seen.add(inst.getName())
                chain.append(inst)
                net = inst.findITerm("QN").getNet()
            if not ended:
                self.miss(f"chain {index} does not reach scan_out[{index}] "
                          f"({len(chain)} flops traced)")
            if len(chain) > MAX_CHAIN:
                self.miss(f"chain {index} has {len(chain)} flops, more than {MAX_CHAIN}")
            roots = {self.clock_root(inst.findITerm("CLK").getNet()) for inst in chain}
            if len(roots) > 1:
                self.miss(f"chain {index} mixes clocks {sorted(roots)}")
            wanted = TOP_CHAIN_CLOCKS.get(index) if self.name == TOP else None
            if wanted is not None and roots != {wanted}:
                self.miss(f"chain {index} is clocked by {','.join(sorted(roots))}, not {wanted}")
            self.notes.append(f"chain {index}: {len(chain)} flops, clock {','.join(sorted(roots))}")
            index += 1
        if index == 0:
            self.miss("no scan_in/scan_out ports")
        if self.name == TOP and index != len(owners) + len(TOP_CHAIN_CLOCKS):
            self.miss(f"{index} chains, expected {len(owners) + len(TOP_CHAIN_CLOCKS)}")
        unchained = len(flops) - len(seen)
        if unchained:
            self.miss(f"{unchained} scan flops on no chain")

        scan_enable = self.block.findBTerm("scan_en")
        for inst in self.block.getInsts():
            if not inst.getMaster().getName().startswith("ICGx"):
                continue
            net = inst.findITerm("SE").getNet()
            root = self.clock_root(net) if net is not None else None
            if scan_enable is None or root != "scan_en":
                self.miss(f"clock gate {inst.getName()} has SE on {root}, not scan_en")


def main():
    run_under_openroad()
    import odb

    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--block", required=True, choices=sorted(PIN_SIDES))
    parser.add_argument("--revision", choices=["base", "eco"], default="base",
                        help="pin plan of the top: eco has the completion ports on the east edge")
    parser.add_argument("--db", required=True, help="placed database")
    parser.add_argument("--floorplan", help="floorplan database (default: 2_floorplan.odb beside --db)")
    parser.add_argument("--config", help="level settings (default: flow/BLOCK/config.mk)")
    args = parser.parse_args()
    if args.revision == "eco" and args.block != TOP:
        parser.error(f"--revision eco is a revision of {TOP}")

    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    floorplan_path = args.floorplan or os.path.join(os.path.dirname(args.db), "2_floorplan.odb")
    settings = [os.path.join(root, f"flow/common/{name}.mk")
                for name in ("platform", "synth", "floorplan", "place")]
    settings.append(args.config or os.path.join(root, f"flow/{args.block}/config.mk"))
    limits_path = os.path.join(root, f"signoff/{args.block}.limits.toml")
    for path in [args.db, floorplan_path, limits_path] + settings:
        if not os.path.isfile(path):
            print(f"MISS {args.block}: {path} not found")
            sys.exit(1)
    with open(limits_path, "rb") as handle:
        limits = tomllib.load(handle)

    blocks = []
    for path in (args.db, floorplan_path):
        database = odb.dbDatabase.create()
        odb.read_db(database, path)
        chip = database.getChip()
        if chip is None or chip.getBlock() is None:
            print(f"MISS {args.block}: {path} holds no block")
            sys.exit(1)
        blocks.append(chip.getBlock())

    pin_plan = ECO_PIN_SIDES if args.revision == "eco" else PIN_SIDES[args.block]
    checker = Checker(args.block, *blocks, pin_plan)
    checker.shape()
    if args.block == TOP:
        checker.partitions()
        checker.queues()
    else:
        checker.utilization()
        checker.macro_rules(checker.macros(), flush=True)
    top_layer = checker.layers(settings, limits)
    checker.pins(top_layer)
    checker.scan()

    for note in checker.notes:
        print(f"  {note}")
    for miss in checker.misses:
        print(miss)
    label = args.block if args.revision == "base" else f"{args.block} {args.revision}"
    if checker.misses:
        print(f"check_floorplan {label}: {len(checker.misses)} misses")
        sys.exit(1)
    print(f"check_floorplan {label}: pass")


if __name__ == "__main__":
    main()
