# ----------------------------------------------------------------------------
# draw_trunk.py  Clock trunk wires drawn on met4 and met5
# ----------------------------------------------------------------------------

import bisect
import heapq
import os
import re
import sys

import odb
from openroad import Design, Tech

build = os.environ["RIS_BUILD"]
grade = os.environ["RIS_GRADE"]
source = os.environ.get("RIS_TRUNK_SOURCE", "4_3_shift_hold.odb")
target = os.environ.get("RIS_TRUNK_TARGET", "4_4_trunk.odb")
report_path = os.environ.get("RIS_TRUNK_REPORT", f"{build}/reports/4_4_trunk.txt")

tech = Tech()
design = Design(tech)
design.readDb(f"{build}/{source}")
block = design.getBlock()
db_tech = block.getTech()
design.evalTclString(f"source {grade}/clock_trunk_ndr.tcl")
rule = block.findNonDefaultRule("clock_trunk")

met4 = db_tech.findLayer("met4")
met5 = db_tech.findLayer("met5")
rule4 = rule.getLayerRule(met4)
rule5 = rule.getLayerRule(met5)
vias = {name: db_tech.findVia(name) for name in ("L1M1_PR", "M1M2_PR", "M2M3_PR", "M3M4_PR", "M4M5_PR")}

log = open(report_path, "w")


def note(text):
    print(text)
    log.write(text + "\n")


# ============================================================================
# Dimensions (dbu)
# ============================================================================
# Wires at twice the minimum width and spacing. A via4 pad is 1.18 um on
# met4 and 1.42 um on met5. The grid of met4 columns has a 1.84 um pitch, so
# pads on neighbouring columns stay 0.66 um apart.
WIDTH4, SPACE4 = 600, 600
WIDTH5, SPACE5 = 3200, 3200
PAD4 = 590
STACK4 = 165
COLUMN_PITCH = 1840
CLEAR4 = PAD4 + SPACE4
ROW_ZONE = 3
VERTICAL_WEIGHT = 0.8
MOVE_SITES = 80
AGAIN_SITES = 200
AGAIN_RISES = 10
STACK_WINDOW = 6000
CROWD_X = 7360
CROWD_Y = 13600
CROWD_NETS = 2

# ============================================================================
# Trunk nets
# ============================================================================
# A trunk net reaches no flip-flop, latch or macro clock pin. It runs from a
# clock port to the inputs of the cells that drive the sinks, so the nets
# into the gate clones and the port delay buffers belong to it.
BUFFER = re.compile(r"__(clkbuf|clkinv|clkinvlp|buf|inv|clkdlybuf4s[0-9]+)_[0-9]+$")


def load_kind(iterm):
    master = iterm.getInst().getMaster()
    if master.isBlock():
        return "sink"
    if master.getType() == "CORE_ANTENNACELL":
        return "diode"
    if master.findMTerm("GCLK"):
        return "gate"
    if BUFFER.search(master.getName()):
        return "buffer"
    if iterm.getMTerm().getSigType() == "CLOCK":
        return "sink"
    return "other"


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.getIoType() == "OUTPUT" and iterm.getNet():
            return iterm.getNet()
    return None


trunks = []
seen = set()
for port in ("clk_core", "pclk"):
    queue = [block.findBTerm(port).getNet()]
    while queue:
        net = queue.pop(0)
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        kinds = {"sink": 0, "diode": 0, "gate": 0, "buffer": 0, "other": 0}
        for iterm in net.getITerms():
            if iterm.getIoType() != "INPUT":
                continue
            kind = load_kind(iterm)
            kinds[kind] += 1
            if kind in ("buffer", "gate"):
                following = output_net(iterm.getInst())
                if following:
                    queue.append(following)
        if kinds["sink"] or kinds["other"] or kinds["buffer"] + kinds["gate"] == 0:
            continue
        if kinds["diode"]:
            sys.exit(f"FAIL trunk net {net.getName()} carries antenna diodes before it is drawn")
        trunks.append(net)
note(f"trunk nets {len(trunks)}")
trunk_names = {net.getName() for net in trunks}

# ============================================================================
# Power grid and macros
# ============================================================================
core = block.getCoreArea()
straps4 = []
straps5 = []
for net in block.getNets():
    if net.getSigType() not in ("POWER", "GROUND"):
        continue
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                continue
            layer = box.getTechLayer().getName()
            rect = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
            if layer == "met4":
                straps4.append(rect)
            elif layer == "met5":
                straps5.append(rect)

# The macros' met4 pins reach their edges, and the signal route reaches them
# from outside, so the trunk's met4 and its obstructions keep clear of a
# macro by a further MACRO_CLEAR.
MACRO_CLEAR = 1200
macros = []
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        box = inst.getBBox()
        macros.append((box.xMin() - MACRO_CLEAR, box.yMin() - MACRO_CLEAR,
                       box.xMax() + MACRO_CLEAR, box.yMax() + MACRO_CLEAR))
blocked4 = straps4 + macros
for port in ("clk_core", "pclk"):
    for bpin in block.findBTerm(port).getBPins():
        for box in bpin.getBoxes():
            blocked4.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


# Rows: the met5 slots between neighbouring straps, each taking one trunk
strap_ys = sorted({(rect[1] + rect[3]) // 2 for rect in straps5 if rect[2] - rect[0] > 100000})
rows = []
for lower, upper in zip(strap_ys, strap_ys[1:]):
    centre = (lower + upper) // 2
    centre -= centre % 5
    if upper - lower >= 1600 + 2 * SPACE5 + WIDTH5 and core.yMin() < centre < core.yMax():
        rows.append(centre)
columns = list(range(core.xMin() + 2000, core.xMax() - 2000, COLUMN_PITCH))
note(f"rows {len(rows)}, columns {len(columns)}, met4 straps {len(straps4)}, met5 straps {len(straps5)}")


def nearest_column(x):
    index = round((x - columns[0]) / COLUMN_PITCH)
    return max(0, min(len(columns) - 1, index))


# Static blocking of each column between two rows: straps, macros, ports
vertical_blocked = set()
for rect in blocked4:
    first = max(0, (rect[0] - CLEAR4 - columns[0]) // COLUMN_PITCH)
    last = min(len(columns) - 1, (rect[2] + CLEAR4 - columns[0]) // COLUMN_PITCH + 1)
    for gap in range(len(rows) - 1):
        if rows[gap] - CLEAR4 < rect[3] and rect[1] < rows[gap + 1] + CLEAR4:
            for index in range(first, last + 1):
                if rect[0] - CLEAR4 < columns[index] < rect[2] + CLEAR4:
                    vertical_blocked.add((index, gap))


strap_buckets = {}
for rect in straps4:
    for key in range((rect[0] - CLEAR4) // 10000, (rect[2] + CLEAR4) // 10000 + 1):
        strap_buckets.setdefault(key, []).append(rect)


def strap_conflict(x, y0, y1):
    low, high = min(y0, y1) - CLEAR4, max(y0, y1) + CLEAR4
    for rect in strap_buckets.get(x // 10000, []):
        if rect[1] < high and low < rect[3] and rect[0] - CLEAR4 < x < rect[2] + CLEAR4:
            return True
    return False


def row_choices(x, y):
    above = [index for index in range(len(rows)) if rows[index] >= y]
    below = [index for index in range(len(rows)) if rows[index] < y]
    choices = ([above[0]] if above else []) + ([below[-1]] if below else [])
    return sorted(choices, key=lambda index: abs(rows[index] - y))


def drop_clear(x, y, row):
    box = (x - CLEAR4, min(y, rows[row]) - CLEAR4, x + CLEAR4, max(y, rows[row]) + CLEAR4)
    if any(overlaps(box, rect) for rect in macros):
        return False
    return not strap_conflict(x, y, rows[row])


def nearest_row(x, y):
    for row in row_choices(x, y):
        if drop_clear(x, y, row):
            return row
    return None


# ============================================================================
# Pin access points
# ============================================================================
# The stack starts on the pin's met1 where the cell gives it one, since its
# li1 then carries the cell's own contacts, else on li1 with room for the
# contact. The met1 pads stay clear of the rails.
def pin_candidates(iterm):
    inst = iterm.getInst()
    transform = inst.getTransform()
    box = inst.getBBox()
    shapes = {"li1": [], "met1": []}
    for mpin in iterm.getMTerm().getMPins():
        for geometry in mpin.getGeometry():
            layer = geometry.getTechLayer()
            if layer is None or layer.getName() not in shapes:
                continue
            corners = [odb.Point(geometry.xMin(), geometry.yMin()), odb.Point(geometry.xMax(), geometry.yMax())]
            for corner in corners:
                transform.apply(corner)
            xs = sorted(corner.x() for corner in corners)
            ys = sorted(corner.y() for corner in corners)
            shapes[layer.getName()].append((xs[0], ys[0], xs[1], ys[1]))
    low, high = box.yMin() + 510, box.yMax() - 510
    for layer, margin_x, margin_y in (("met1", 0, 0), ("li1", 85, 165), ("li1", 165, 85)):
        found = []
        for rect in shapes[layer]:
            x0, x1 = rect[0] + margin_x, rect[2] - margin_x
            y0, y1 = max(rect[1] + margin_y, low), min(rect[3] - margin_y, high)
            if x0 > x1 or y0 > y1:
                continue
            area = (x1 - x0 + 1) * (y1 - y0 + 1)
            found.append((area, layer, (x0 + x1) // 2 // 5 * 5, (y0 + y1) // 2 // 5 * 5))
        if found:
            return found
    return []


# The stack takes the middle of the pin's largest shape.
def access_point(iterm):
    candidates = pin_candidates(iterm)
    if not candidates:
        return None
    area, layer, x, y = max(candidates)
    return layer, x, y


terminals = {}
for net in trunks:
    items = []
    for bterm in net.getBTerms():
        pin = bterm.getBPins()[0].getBoxes()[0]
        items.append({"iterm": None, "layer": "met4", "x": (pin.xMin() + pin.xMax()) // 2,
                      "y": (pin.yMin() + pin.yMax()) // 2, "name": bterm.getName()})
    for iterm in net.getITerms():
        if iterm.getIoType() == "OUTPUT" or load_kind(iterm) in ("buffer", "gate"):
            items.append({"iterm": iterm, "name": f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"})
    terminals[net.getName()] = items

# ============================================================================
# Cells clear of the met4 straps
# ============================================================================
# Every cell on a trunk net stands where its stack and the met4 drop to the
# nearest row keep clear of the straps. A cell in the way moves by whole
# sites, is fixed, and the rest are legalized around it.
trunk_cells = {}
for items in terminals.values():
    for item in items:
        if item["iterm"]:
            trunk_cells[item["iterm"].getInst().getName()] = item["iterm"].getInst()

site = block.getRows()[0].getSite().getWidth()
fixed_boxes = []
for inst in block.getInsts():
    if inst.isFixed() and not inst.getMaster().isBlock():
        box = inst.getBBox()
        fixed_boxes.append((box.xMin() - site, box.yMin(), box.xMax() + site, box.yMax()))
row_spans = {}
for row in block.getRows():
    box = row.getBBox()
    row_spans.setdefault(box.yMin(), []).append((box.xMin(), box.xMax()))


def stack_points(inst):
    points = []
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or net.getName() not in terminals:
            continue
        if iterm.getIoType() != "OUTPUT" and load_kind(iterm) not in ("buffer", "gate"):
            continue
        point = access_point(iterm)
        if point is None:
            sys.exit(f"FAIL no access point on {inst.getName()}/{iterm.getMTerm().getName()}")
        points.append((*point, net.getName()))
    return points


# A stack with another cell's stack straight above or below it, closer than
# two drops allow, can't reach a row, so such cells move apart as well.
stack_index = {}


def index_stacks(name, points):
    for layer, x, y, net in points:
        stack_index.setdefault(x // 4000, []).append((x, y, name, net))


def stacks_apart(name, points):
    for layer, x, y, net in points:
        bucket = x // 4000
        crowd = set()
        for key in range(bucket - 3, bucket + 4):
            for other_x, other_y, other, other_net in stack_index.get(key, []):
                if other == name or other_net == net:
                    continue
                if abs(other_x - x) < WIDTH4 + SPACE4 and abs(other_y - y) < STACK_WINDOW:
                    return False
                if abs(other_x - x) < CROWD_X and abs(other_y - y) < CROWD_Y:
                    crowd.add(other_net)
        if len(crowd) > CROWD_NETS:
            return False
    return True


def placement_clear(inst):
    points = stack_points(inst)
    return all(nearest_row(x, y) is not None for layer, x, y, net in points) and stacks_apart(inst.getName(), points)


moved = 0
unmoved = []
padded = {}
for name, inst in trunk_cells.items():
    box = inst.getBBox()
    padded[name] = (box.xMin() - site, box.yMin(), box.xMax() + site, box.yMax())
row_orient = {}
for row in block.getRows():
    row_orient[row.getBBox().yMin()] = row.getOrient()
row_height = block.getRows()[0].getBBox().yMax() - block.getRows()[0].getBBox().yMin()


placed_cells = {}
for inst in block.getInsts():
    if inst.getName() in trunk_cells or inst.isFixed() or inst.getMaster().isBlock():
        continue
    box = inst.getBBox()
    placed_cells.setdefault(box.yMin(), []).append((box.xMin() - site, box.yMin(), box.xMax() + site, box.yMax()))


fixed_rows = {}
for rect in fixed_boxes:
    fixed_rows.setdefault(rect[1], []).append(rect)
trunk_rows = {}
for name, rect in padded.items():
    trunk_rows.setdefault(rect[1], {})[name] = rect
for y in placed_cells:
    placed_cells[y].sort()
starts = {y: [rect[0] for rect in rects] for y, rects in placed_cells.items()}


def row_taken(y, low, high):
    rects = placed_cells.get(y, [])
    index = bisect.bisect_left(starts.get(y, []), high)
    return any(rect[2] > low for rect in rects[max(0, index - 40):index])


def move_clear(name, inst):
    # Only free sites are taken, since the placer abuts its cells to fixed
    # ones and its own padding check then fails.
    return move_to(name, inst, True)


def move_to(name, inst, free, accept=None, sites=None, rises=5):
    origin_x, origin_y = inst.getLocation()
    orient = inst.getOrient()
    box = inst.getBBox()
    width = box.xMax() - box.xMin()
    sites = sites or MOVE_SITES
    for rise in sorted(range(-rises, rises + 1), key=abs):
        y = box.yMin() + rise * row_height
        if y not in row_spans:
            continue
        for step in sorted(range(-sites, sites + 1), key=abs):
            if rise == 0 and step == 0:
                continue
            x = origin_x + step * site
            span = (x - site, y, x + width + site, y + row_height)
            if not any(low <= x and x + width <= high for low, high in row_spans[y]):
                continue
            if any(overlaps(span, rect) for rect in fixed_rows.get(y, []) + macros):
                continue
            if any(other != name and overlaps(span, rect) for other, rect in trunk_rows.get(y, {}).items()):
                continue
            if free and row_taken(y, span[0], span[2]):
                continue
            inst.setOrient(row_orient[y])
            inst.setLocation(x, y)
            if (accept or placement_clear)(inst):
                trunk_rows[padded[name][1]].pop(name, None)
                padded[name] = span
                trunk_rows.setdefault(y, {})[name] = span
                return True
    inst.setOrient(orient)
    inst.setLocation(origin_x, origin_y)
    return False


for name in sorted(trunk_cells):
    index_stacks(name, stack_points(trunk_cells[name]))
for name in sorted(trunk_cells):
    inst = trunk_cells[name]
    if placement_clear(inst):
        continue
    for key in list(stack_index):
        stack_index[key] = [entry for entry in stack_index[key] if entry[2] != name]
    if move_clear(name, inst):
        moved += 1
    else:
        unmoved.append(name)
    index_stacks(name, stack_points(inst))
note(f"cells moved clear of the met4 straps {moved}, left in place {len(unmoved)}")
for name in unmoved:
    note(f"  not cleared {name}")

for inst in trunk_cells.values():
    inst.setPlacementStatus("FIRM")
design.evalTclString("set_placement_padding -global -left 1 -right 1")
design.evalTclString("detailed_placement")
design.evalTclString("check_placement -verbose")

# ============================================================================
# Terminal drops
# ============================================================================
# Each pin rises in a via stack to met4 and drops on met4 to a row, where a
# via4 joins the net's met5. The row is the nearest one that the net can
# take, up to DROP_ROWS away, so drops of different nets pass each other.
DROP_ROWS = 8
for name, items in terminals.items():
    for item in items:
        if item["iterm"]:
            layer, x, y = access_point(item["iterm"])
            item.update(layer=layer, x=x, y=y)
        item["column"] = nearest_column(item["x"])

drops = {}
drop_owner = {}
row_refusals = {}


def gaps_between(low, high):
    return [gap for gap in range(len(rows) - 1) if rows[gap] - CLEAR4 < high and low < rows[gap + 1] + CLEAR4]


def near_columns(x):
    index = nearest_column(x)
    return [column for column in range(max(0, index - 2), min(len(columns), index + 3))
            if abs(columns[column] - x) < PAD4 + WIDTH4 // 2 + SPACE4]


def rect_free(net, x0, x1, low, high):
    for key in range(x0 // 4000 - 1, x1 // 4000 + 2):
        for other_x0, other_x1, other_low, other_high, other in drops.get(key, []):
            if other != net and other_x0 < x1 + SPACE4 and x0 < other_x1 + SPACE4 \
                    and other_low < high + SPACE4 and low < other_high + SPACE4:
                return False
    for index in range(nearest_column(x0) - 2, nearest_column(x1) + 3):
        if not 0 <= index < len(columns) or not x0 - CLEAR4 < columns[index] < x1 + CLEAR4:
            continue
        for gap in gaps_between(low, high):
            owner = vertical_owner.get((index, gap))
            if owner is not None and owner != net:
                return False
    return True


def drop_free(net, x, low, high, half=WIDTH4 // 2):
    return rect_free(net, x - half, x + half, low, high)


def register_rect(net, x0, x1, low, high):
    for key in range(x0 // 4000, x1 // 4000 + 1):
        drops.setdefault(key, []).append((x0, x1, low, high, net))
    for index in range(nearest_column(x0) - 2, nearest_column(x1) + 3):
        if not 0 <= index < len(columns) or not x0 - CLEAR4 < columns[index] < x1 + CLEAR4:
            continue
        for gap in gaps_between(low, high):
            owner = drop_owner.get((index, gap))
            drop_owner[(index, gap)] = net if owner in (None, net) else "*"


def register_drop(net, x, low, high, half=WIDTH4 // 2):
    register_rect(net, x - half, x + half, low, high)


def jog_clear(x, x2, y):
    low, high = min(x, x2) - CLEAR4, max(x, x2) + CLEAR4
    for key in range(low // 10000, high // 10000 + 1):
        for rect in strap_buckets.get(key, []):
            if rect[0] < high and low < rect[2] and rect[1] < y + CLEAR4 and y - CLEAR4 < rect[3]:
                return False
    return True


# A drop may first step sideways on met4, by up to JOG_STEPS steps of one
# column pitch, where the pin's own line is taken. Its met4 must stay short
# enough for the gate's antenna ratio, since only met5 joins it to the net.
JOG_STEPS = 3
JOGS = [step * sign * COLUMN_PITCH for step in range(JOG_STEPS + 1) for sign in ((1, -1) if step else (1,))]
SIDE_RATIO = 400 * 0.7
THICKNESS4 = 0.845


def drop_limit(item):
    if item["iterm"] is None or item["iterm"].getIoType() == "OUTPUT":
        return 10 ** 9
    model = item["iterm"].getMTerm().getDefaultAntennaModel()
    area = sum(entry[0] for entry in model.getGateArea()) if model else 0.0
    if area <= 0.0:
        return 10 ** 9
    return int(1000 * SIDE_RATIO * area / (2 * THICKNESS4))


# The met5 stub leads to a column at least STUB_CLEAR from the drop, so that
# a column of the net passing the row never touches the drop on met4: the
# gate then carries its drop alone until met5 (antenna ratio), and the two
# via4 pads keep the layer's spacing.
STUB_CLEAR = 1500


def stub_column(x):
    index = nearest_column(x)
    choices = [column for column in range(index - 2, index + 3)
               if 0 <= column < len(columns) and abs(columns[column] - x) >= STUB_CLEAR]
    return min(choices, key=lambda column: abs(columns[column] - x))


def choose_row(net, item):
    x, y = item["x"], item["y"]
    nearby = sorted(range(len(rows)), key=lambda index: abs(rows[index] - y))[:2 * DROP_ROWS]
    own = {row for row in nearby if any(row_owner.get((row, column)) == net
                                        for column in range(item["column"] - 20, item["column"] + 21))}
    nearby.sort(key=lambda row: (row not in own, abs(rows[row] - y)))
    limit = drop_limit(item)
    for row in nearby:
        if abs(rows[row] - y) + JOG_STEPS * COLUMN_PITCH > limit:
            continue
        for jog in JOGS:
            x2 = x + jog
            column = stub_column(x2)
            low, high = min(y, rows[row]), max(y, rows[row])
            pad = (rows[row] - PAD4, rows[row] + PAD4)
            jog_rect = (min(x, x2) - WIDTH4 // 2, max(x, x2) + WIDTH4 // 2, y - WIDTH4 // 2, y + WIDTH4 // 2)
            checks = (drop_clear(x2, y, row) and jog_clear(x, x2, y), row_free(net, row, column),
                      drop_free(net, x2, low - STACK4, high + STACK4) and drop_free(net, x2, *pad, PAD4)
                      and (jog == 0 or rect_free(net, *jog_rect)))
            for check, passed in zip(("straps or macros", "met5 row", "other drops"), checks):
                if not passed:
                    row_refusals[check] = row_refusals.get(check, 0) + 1
            if all(checks):
                register_drop(net, x2, low - STACK4, high + STACK4)
                register_drop(net, x2, *pad, PAD4)
                if jog:
                    register_rect(net, *jog_rect)
                item["drop_x"] = x2
                item["column"] = column
                return row
    return None


# ============================================================================
# Routing on the met4 and met5 grid
# ============================================================================
# Each net is a tree on the grid of rows (met5) and columns (met4). Terminals
# join it one at a time, nearest first, by an A* search to any node already
# on the tree. A row keeps other nets ROW_ZONE columns clear of a net's met5.
row_owner = {}
vertical_owner = {}


def row_free(net, row, index):
    for column in range(index - ROW_ZONE, index + ROW_ZONE + 1):
        owner = row_owner.get((row, column))
        if owner is not None and owner != net:
            return False
    return True


def vertical_free(net, index, gap):
    if (index, gap) in vertical_blocked:
        return False
    owner = vertical_owner.get((index, gap))
    if owner is not None and owner != net:
        return False
    # A column never passes a drop or stack, not even its own net's: on met4
    # the gate would carry the column (antenna ratio).
    return (index, gap) not in drop_owner


def claim_row(net, row, index):
    row_owner.setdefault((row, index), net)


def search(net, start, tree, box):
    def estimate(node):
        row, index = node
        dx = max(0, box[0] - index, index - box[2]) * COLUMN_PITCH
        dy = max(0, rows[box[1]] - rows[row], rows[row] - rows[box[3]])
        return dx + dy * VERTICAL_WEIGHT

    frontier = [(estimate(start), 0.0, start)]
    previous = {start: None}
    cost = {start: 0.0}
    while frontier:
        _, spent, node = heapq.heappop(frontier)
        if node in tree:
            path = []
            while node is not None:
                path.append(node)
                node = previous[node]
            return path
        if spent > cost[node]:
            continue
        row, index = node
        steps = []
        for other in (index - 1, index + 1):
            if 0 <= other < len(columns) and row_free(net, row, other):
                steps.append(((row, other), COLUMN_PITCH))
        if row > 0 and vertical_free(net, index, row - 1):
            steps.append(((row - 1, index), (rows[row] - rows[row - 1]) * VERTICAL_WEIGHT))
        if row + 1 < len(rows) and vertical_free(net, index, row):
            steps.append(((row + 1, index), (rows[row + 1] - rows[row]) * VERTICAL_WEIGHT))
        for following, step in steps:
            total = spent + step
            if total < cost.get(following, float("inf")):
                cost[following] = total
                previous[following] = node
                heapq.heappush(frontier, (total + estimate(following), total, following))
        if len(cost) > 150000:
            break
    return None


def span(net):
    items = terminals[net.getName()]
    xs = [item["x"] for item in items]
    ys = [item["y"] for item in items]
    return max(xs) - min(xs) + max(ys) - min(ys)


# Every stack is held before any drop is drawn
for name, items in terminals.items():
    for item in items:
        register_drop(name, item["x"], item["y"] - STACK4, item["y"] + STACK4, STACK4)


def take_path(name, path, horizontal, vertical, tree):
    for first, second in zip(path, path[1:]):
        if first[0] == second[0]:
            horizontal.add((first[0], min(first[1], second[1])))
            claim_row(name, first[0], first[1])
            claim_row(name, second[0], second[1])
        else:
            gap = min(first[0], second[0])
            vertical.add((first[1], gap))
            vertical_owner[(first[1], gap)] = name
    tree.update(path)


routes = {}
trees = {}
failures = []

for net in sorted(trunks, key=span):
    name = net.getName()
    items = terminals[name]
    horizontal = set()
    vertical = set()
    driver = items[0]
    for item in items:
        if item["iterm"] is None or item["iterm"].getIoType() == "OUTPUT":
            driver = item
    tree = set()
    pending = sorted(items, key=lambda item: item is not driver)
    while pending:
        if tree:
            rows_in = [node[0] for node in tree]
            columns_in = [node[1] for node in tree]
            box = (min(columns_in), min(rows_in), max(columns_in), max(rows_in))
            pending.sort(key=lambda item: abs(item["column"] - (box[0] + box[2]) / 2) * COLUMN_PITCH
                         + abs(item["y"] - rows[(box[1] + box[3]) // 2]))
        item = pending.pop(0)
        item["row"] = choose_row(name, item)
        if item["row"] is None:
            failures.append(f"{name}: {item['name']} has no free row within {DROP_ROWS} rows"
                            f" at ({item['x'] / 1000:.1f} {item['y'] / 1000:.1f})")
            continue
        start = (item["row"], item["column"])
        claim_row(name, *start)
        if not tree:
            tree.add(start)
            continue
        path = search(name, start, tree, box)
        if path is None:
            row, column = start
            blocked = []
            for gap, label in ((row - 1, "down"), (row, "up")):
                if 0 <= gap < len(rows) - 1:
                    reason = ("static" if (column, gap) in vertical_blocked else
                              f"net {vertical_owner.get((column, gap))}" if vertical_owner.get((column, gap)) not in (None, name) else
                              f"drop {drop_owner.get((column, gap))}" if drop_owner.get((column, gap)) not in (None, name) else "free")
                    blocked.append(f"{label} {reason}")
            for other, label in ((column - 1, "west"), (column + 1, "east")):
                blocked.append(f"{label} {'free' if row_free(name, row, other) else 'row'}")
            failures.append(f"{name}: {item['name']} found no path to the net"
                            f" at ({item['x'] / 1000:.1f} {item['y'] / 1000:.1f}): {', '.join(blocked)}")
            continue
        take_path(name, path, horizontal, vertical, tree)
    routes[name] = (horizontal, vertical)
    trees[name] = tree

# Second chance
# A cell whose only trunk pin found no row moves to free sites nearby where
# it finds one, and joins its net from there.
placed_again = 0
for failure in list(failures):
    name, pin = failure.split(": ")[0], failure.split(": ")[1].split(" ")[0]
    items = [item for item in terminals[name] if item["name"] == pin and item.get("row") is None]
    if not items or items[0]["iterm"] is None or not trees.get(name):
        continue
    item = items[0]
    inst = item["iterm"].getInst()
    if len(stack_points(inst)) != 1:
        continue

    def accept(candidate):
        point = access_point(item["iterm"])
        if point is None:
            return False
        layer, x, y = point
        if nearest_row(x, y) is None or not stacks_apart(candidate.getName(), [(layer, x, y, name)]):
            return False
        item.update(layer=layer, x=x, y=y, column=nearest_column(x))
        row = choose_row(name, item)
        if row is None:
            return False
        item["row"] = row
        return True

    inst.setPlacementStatus("PLACED")
    moved_again = move_to(inst.getName(), inst, True, accept, AGAIN_SITES, AGAIN_RISES)
    inst.setPlacementStatus("FIRM")
    if not moved_again:
        continue
    register_drop(name, item["x"], item["y"] - STACK4, item["y"] + STACK4, STACK4)
    start = (item["row"], item["column"])
    claim_row(name, *start)
    tree = trees[name]
    rows_in = [node[0] for node in tree]
    columns_in = [node[1] for node in tree]
    path = search(name, start, tree, (min(columns_in), min(rows_in), max(columns_in), max(rows_in)))
    if path is None:
        item["row"] = None
        continue
    take_path(name, path, *routes[name], tree)
    failures.remove(failure)
    placed_again += 1
note(f"cells placed again to reach a row {placed_again}")

note(f"routing failures {len(failures)}, rows refused for {row_refusals}")
for failure in failures:
    note(f"  {failure}")

# ============================================================================
# Wires
# ============================================================================
# Every segment, via and patch is a path of its own, as the detailed router
# writes them. The wires are FIXED, and a met4 obstruction round each met4
# wire keeps the signal route at the trunk's spacing.
obstructions = 0


def obstruct(x0, y0, x1, y1):
    global obstructions
    odb.dbObstruction_create(block, met4, x0 - SPACE4, y0 - SPACE4, x1 + SPACE4, y1 + SPACE4)
    obstructions += 1


def segment(encoder, layer, layer_rule, x0, y0, x1, y1):
    encoder.newPath(layer, "FIXED", layer_rule)
    encoder.addPoint(x0, y0)
    encoder.addPoint(x1, y1)


def via(encoder, layer, name, x, y):
    encoder.newPath(layer, "FIXED")
    encoder.addPoint(x, y)
    encoder.addTechVia(vias[name])


stack_cuts = {"li1": ["L1M1_PR", "M1M2_PR", "M2M3_PR", "M3M4_PR"],
              "met1": ["M1M2_PR", "M2M3_PR", "M3M4_PR"], "met4": []}
met3 = db_tech.findLayer("met3")
for net in trunks:
    name = net.getName()
    horizontal, vertical = routes[name]
    if net.getWire():
        odb.dbWire_destroy(net.getWire())
    encoder = odb.dbWireEncoder()
    encoder.begin(odb.dbWire_create(net))
    used = set()
    via_nodes = set()
    for row, index in horizontal:
        used.update({(row, index), (row, index + 1)})

    for item in terminals[name]:
        if item.get("row") is None:
            continue
        x, y, row, index = item["x"], item["y"], item["row"], item["column"]
        drop_x = item["drop_x"]
        layer = db_tech.findLayer(item["layer"])
        for cut in stack_cuts[item["layer"]]:
            via(encoder, layer, cut, x, y)
            layer = vias[cut].getTopLayer()
            if cut == "M2M3_PR":
                encoder.newPath(met3, "FIXED")
                encoder.addPoint(x, y)
                encoder.addRect(-400, -170, 400, 170)
        if drop_x != x:
            segment(encoder, met4, rule4, x, y, drop_x, y)
            obstruct(min(x, drop_x), y - WIDTH4 // 2, max(x, drop_x), y + WIDTH4 // 2)
        x = drop_x
        if rows[row] != y:
            segment(encoder, met4, rule4, x, y, x, rows[row])
        obstruct(x - WIDTH4 // 2, min(y, rows[row]), x + WIDTH4 // 2, max(y, rows[row]))
        via(encoder, met4, "M4M5_PR", x, rows[row])
        obstruct(x - PAD4, rows[row] - PAD4, x + PAD4, rows[row] + PAD4)
        if columns[index] != x:
            segment(encoder, met5, rule5, x, rows[row], columns[index], rows[row])
        used.add((row, index))

    # met5 along the rows
    for row in sorted({row for row, _ in horizontal}):
        indices = sorted(index for r, index in horizontal if r == row)
        start = indices[0]
        for first, second in zip(indices, indices[1:] + [None]):
            if second != first + 1:
                segment(encoder, met5, rule5, columns[start], rows[row], columns[first + 1], rows[row])
                start = second

    # met4 along the columns, with a via4 where a column meets the net's met5
    for index in sorted({index for index, _ in vertical}):
        gaps = sorted(gap for i, gap in vertical if i == index)
        start = gaps[0]
        for first, second in zip(gaps, gaps[1:] + [None]):
            if second != first + 1:
                x = columns[index]
                segment(encoder, met4, rule4, x, rows[start], x, rows[first + 1])
                obstruct(x - WIDTH4 // 2, rows[start], x + WIDTH4 // 2, rows[first + 1])
                start = second
        for row in sorted({gap for gap in gaps} | {gap + 1 for gap in gaps}):
            if (row, index) in used and (row, index) not in via_nodes:
                via_nodes.add((row, index))
                via(encoder, met4, "M4M5_PR", columns[index], rows[row])
                obstruct(columns[index] - PAD4, rows[row] - PAD4, columns[index] + PAD4, rows[row] + PAD4)
    encoder.end()
    if not horizontal and not vertical and all(item.get("row") is None for item in terminals[name]):
        odb.dbWire_destroy(net.getWire())

    net.setNonDefaultRule(rule)
    net.setWireType("FIXED")
    net.setDoNotTouch(True)
    for item in terminals[name]:
        if item["iterm"] and not item["iterm"].getInst().getMaster().findMTerm("GCLK"):
            item["iterm"].getInst().setDoNotTouch(True)

note(f"met4 obstructions {obstructions}")
log.close()
design.writeDb(f"{build}/{target}")
if failures or unmoved:
    sys.exit(1)
