# nextpnr-ecp5 --pre-route script: each link reset synchronizer moved to the middle of the
# flip-flops and LUTs that its reset reaches
#
# The static placer weighs timing only on nets of fewer than five users, and a link reset reaches
# about sixty, so nothing holds its driver near its loads. Run 13 seed 3 lost rx_sclk[2] with link
# 2's receiver reset 73 columns from the receiver, and run 14 lost both transmit clocks the same
# way. A region on the synchronizer stalls the static placer's legalisation, so the synchronizer is
# moved once placement is done. Its input is asynchronous, so only the 20 ns bound of the crossing
# table limits how far it may go from the logic that drives that input.

import os
import re

LINKS = 3
SLICE_CELLS = {"TRELLIS_COMB": (0, 4), "TRELLIS_FF": (1, 5)}


def port_net(cell, port):
    for item in cell.ports:
        if item.first == port:
            return item.second.net
    return None


def driver(cell, port):
    net = port_net(cell, port)
    if net is None or net.driver.cell is None:
        return None
    return net.driver.cell.name


def location(cell):
    place = ctx.getBelLocation(cell.bel)
    return place.x, place.y, place.z


# the map iterators of the Python bindings work only in plain for loops
cells = {}
for item in ctx.cells:
    cells[item.first] = item.second

slices = {}
for bel in ctx.getBels():
    kind = ctx.getBelType(bel)
    if kind in SLICE_CELLS:
        place = ctx.getBelLocation(bel)
        slices.setdefault((place.x, place.y, place.z // 8), {})[place.z % 8] = bel


def users(net):
    found = []
    for item in net.users:
        found.append(item.cell)
    return found


def move(group, x, y):
    # group: cells of one slice, kept at their positions within the slice
    positions = {cell.name: location(cell)[2] % 8 for cell in group}
    old = [(cell, cell.bel) for cell in group]
    for cell in group:
        ctx.unbindBel(cell.bel)
    order = sorted(slices, key=lambda key: abs(key[0] - x) + abs(key[1] - y))
    for key in order:
        bels = slices[key]
        if not all(positions[cell.name] in bels and ctx.checkBelAvail(bels[positions[cell.name]])
                   for cell in group):
            continue
        for cell in group:
            ctx.bindBel(bels[positions[cell.name]], cell, STRENGTH_USER)
        if all(ctx.isBelLocationValid(cell.bel, False) for cell in group):
            return key
        for cell in group:
            ctx.unbindBel(cell.bel)
    for cell, bel in old:
        ctx.bindBel(bel, cell, STRENGTH_USER)
    raise RuntimeError(f"reset placement: no legal slice near X{x}/Y{y} for {group[0].name}")


def slice_key(cell):
    x, y, z = location(cell)
    return x, y, z // 8


def paired_outside(group, members):
    # a member packed as a pair with a cell outside the synchronizer cannot leave that cell behind
    key = slice_key(group[0])
    for name, cell in cells.items():
        if cell.bel is None or name in members or cell.type != "TRELLIS_FF" or slice_key(cell) != key:
            continue
        if driver(cell, "DI") in members:
            return True
    for cell in group:
        if cell.type == "TRELLIS_FF":
            name = driver(cell, "DI")
            if name is not None and name not in members and slice_key(cells[name]) == key:
                return True
    return False


lines = []
for m in range(LINKS):
    for prefix in (f"g_rx_reset[{m}].u_reset.", f"u_tx{m}_reset."):
        members = {name for name in cells if name.startswith(prefix)}
        if not members:
            raise RuntimeError(f"reset placement: no cells named {prefix}")
        while True:
            added = {name for name, cell in cells.items()
                     if name not in members and cell.type == "TRELLIS_FF"
                     and driver(cell, "LSR") in members
                     and (driver(cell, "DI") in members or driver(cell, "M") in members)}
            if not added:
                break
            members |= added

        # the last stage drives the reset net
        last = max((cells[name] for name in members if cells[name].type == "TRELLIS_FF"),
                   key=lambda cell: len(users(port_net(cell, "Q"))))
        loads = [cell for cell in users(port_net(last, "Q")) if cell.name not in members]
        if len(loads) < 5:
            raise RuntimeError(f"reset placement: {last.name} reaches only {len(loads)} cells")

        # the point nearest to the farthest load, in rotated coordinates
        sums = [location(cell)[0] + location(cell)[1] for cell in loads]
        differences = [location(cell)[0] - location(cell)[1] for cell in loads]
        u = (min(sums) + max(sums)) / 2
        v = (min(differences) + max(differences)) / 2
        x, y = round((u + v) / 2), round((u - v) / 2)

        # every slice of the synchronizer follows the last stage, whose input is asynchronous
        groups = {}
        for name in members:
            groups.setdefault(slice_key(cells[name]), []).append(cells[name])
        start = location(last)[:2]
        spot = move(groups.pop(slice_key(last)), x, y)
        kept = 0
        for key in sorted(groups):
            if paired_outside(groups[key], members):
                kept += 1
                continue
            move(groups[key], spot[0], spot[1])
        reach = max(abs(location(cell)[0] - spot[0]) + abs(location(cell)[1] - spot[1]) for cell in loads)
        line = (f"reset placement: {prefix.rstrip('.')} last stage X{start[0]}/Y{start[1]} -> "
                f"X{spot[0]}/Y{spot[1]}, {len(loads)} loads, farthest {reach} tiles, "
                f"{len(members)} cells, {kept} slices left in place")
        print(line)
        lines.append(line)

# the flow checks this record, because nextpnr's log does not take the script's output
if "RESET_PLACEMENT_LOG" in os.environ:
    with open(os.environ["RESET_PLACEMENT_LOG"], "w") as record:
        record.write("\n".join(lines) + "\n")
