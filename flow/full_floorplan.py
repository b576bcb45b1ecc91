# nextpnr-ecp5 --pre-place script for the whole design: block RAM and multiplier regions
#
# The four block RAM rows are used by function. Banks 0 to 3 take a quarter of the row at y = 70
# each and banks 4 to 7 a quarter of the row at y = 22, with every lane's scratch RAM and
# multipliers in its quarter of the band between them, as in the engine core's own floorplan.
# Each link's FIFOs go to the ends of the row at y = 46 beside the link's pins, and the map RAMs
# of a link's four ports to that link's stretch of the row at y = 82. Logic cells are left to the
# placer, because a region on a logic cell also binds the cells packed with it.

import os
import re

LINKS = 3
QUARTERS = [(3, 32), (33, 61), (62, 92), (93, 121)]
BANK_ROWS = [70, 70, 70, 70, 22, 22, 22, 22]
LANE_BAND = (33, 59)
FIFO_ROW = 46
MAP_ROW = 82

PIN_PORT = re.compile(r"^link(\d)_(rx|tx)_(clk|d\[\d\])\$")
BANK = re.compile(r"^u_engine\.u_banks\.g_bank\[(\d)\]\.")
LANE = re.compile(r"^u_engine\.g_lane\[(\d)\]\.")
PORT = re.compile(r"^u_scheduler\.u_map_path\.u_builder\.g_port\[(\d+)\]\.")
FIFO = re.compile(r"^u_link(\d)\.u_(rx|tx)_fifo\.")
# the host's posted queue and statistics RAMs are left to the placer
HOST = re.compile(r"^u_host\.u_registers\.u_(posted|statistics)\.")
PLACER = "placer"


def site(cell):
    for item in cell.attrs:
        if item.first == "BEL":
            match = re.match(r"X(\d+)/Y(\d+)/", str(item.second))
            if match:
                return int(match.group(1)), int(match.group(2))
    return None


# the map iterator of the Python bindings works only in a plain for loop
cells = {}
for item in ctx.cells:
    cells[item.first] = item.second

# edge and middle row of each link's pins, placed by the LPF
pins = {m: [] for m in range(LINKS)}
for name, cell in cells.items():
    match = PIN_PORT.match(name)
    if match is None or cell.type != "TRELLIS_IO":
        continue
    location = site(cell)
    if location is None:
        raise RuntimeError(f"floorplan: pin {name} has no site")
    pins[int(match.group(1))].append(location)

edges = {}
for m in range(LINKS):
    columns = {x for x, _ in pins[m]}
    if len(pins[m]) != 10 or len(columns) != 1:
        raise RuntimeError(f"floorplan: link {m} has {len(pins[m])} pins on columns {sorted(columns)}, "
                           f"expected 10 on one edge")
    edges[m] = "left" if columns.pop() == 0 else "right"

# engine regions
regions = []
for b in range(8):
    x0, x1 = QUARTERS[b % 4]
    ctx.createRectangularRegion(f"bank{b}", x0, BANK_ROWS[b], x1, BANK_ROWS[b])
    regions.append(f"bank{b}")

for lane in range(4):
    x0, x1 = QUARTERS[lane]
    ctx.createRectangularRegion(f"lane{lane}", x0, LANE_BAND[0], x1, LANE_BAND[1])
    regions.append(f"lane{lane}")

# map RAM stretches of 16, 16 and 20 sites, links on the left edge first
order = [m for m in range(LINKS) if edges[m] == "left"] + [m for m in range(LINKS) if edges[m] == "right"]
stretches = dict(zip(order, [(3, 38), (39, 76), (77, 121)]))
if len(stretches) != LINKS:
    raise RuntimeError("floorplan: map RAM stretches do not cover every link")
for m, (x0, x1) in stretches.items():
    ctx.createRectangularRegion(f"maps{m}", x0, MAP_ROW, x1, MAP_ROW)
    regions.append(f"maps{m}")

# link FIFOs at the row's ends, the link nearer the die's top first on a shared edge
FIFO_SPANS = {"left": [(3, 10), (11, 20)], "right": [(112, 121), (102, 111)]}
for edge in ("left", "right"):
    links = sorted((m for m in range(LINKS) if edges[m] == edge), key=lambda m: min(y for _, y in pins[m]))
    for m, (x0, x1) in zip(links, FIFO_SPANS[edge]):
        ctx.createRectangularRegion(f"fifo{m}", x0, FIFO_ROW, x1, FIFO_ROW)
        regions.append(f"fifo{m}")


def region_of(name):
    for pattern, prefix in ((BANK, "bank"), (LANE, "lane"), (FIFO, "fifo")):
        match = pattern.match(name)
        if match:
            return prefix + match.group(1)
    match = PORT.match(name)
    if match:
        return f"maps{int(match.group(1)) // 4}"
    if HOST.match(name):
        return PLACER
    return None


# every block RAM and multiplier by name
bound = {}
unmatched = []
for name, cell in cells.items():
    if cell.type not in ("DP16KD", "MULT18X18D"):
        continue
    region = region_of(name)
    if region is None:
        unmatched.append(f"{name} ({cell.type})")
    else:
        bound[name] = region

counts = {region: 0 for region in regions + [PLACER]}
for region in bound.values():
    counts[region] = counts.get(region, 0) + 1

lines = ["floorplan: cells per region " + ", ".join(f"{r} {n}" for r, n in counts.items())]
for m in range(LINKS):
    lines.append(f"floorplan: link {m} pins on the {edges[m]} edge, rows {min(y for _, y in pins[m])} to "
                 f"{max(y for _, y in pins[m])}")

# A name that no pattern matches, or a region left empty, means that the RTL's names have moved
# away from the floorplan. Stop here, because the placer would otherwise put those cells anywhere.
errors = []
if unmatched:
    errors.append(f"{len(unmatched)} block RAM and multiplier cells match no region: " + ", ".join(unmatched[:6])
                  + (", ..." if len(unmatched) > 6 else ""))
empty = [region for region, count in counts.items() if count == 0]
if empty:
    errors.append("no cell matches region " + ", ".join(empty))
lines += [f"floorplan: error: {error}" for error in errors]

for line in lines:
    print(line, flush=True)
if "FLOORPLAN_LOG" in os.environ:
    with open(os.environ["FLOORPLAN_LOG"], "w") as record:
        record.write("\n".join(lines) + "\n")
if errors:
    raise RuntimeError("floorplan: " + "; ".join(errors))

for name, region in bound.items():
    if region != PLACER:
        ctx.constrainCellToRegion(name, region)
