# nextpnr-ecp5 --pre-place script: binds the block RAMs of each link's two
# FIFOs beside the link's pins
#
# The receive and transmit logic of a link then stays on the link's edge,
# held by its connections to these block RAMs and to the I/O logic. Left
# alone, the placer puts the block RAMs among the engine's and draws the link
# logic across the die after them.
#
# Region constraints on the link's cells would be the direct form, but
# nextpnr-ecp5 0.11 does not finish with them on this design. The static
# placer ignores a region until its final legalisation, which then searches
# around each cell's unconstrained position and was still running after 15
# minutes (40 minutes without the block RAMs bound), and the HeAP placer
# stalls the same way. Binding the reset synchronizer flip-flops as well made
# the placer abort on an assertion in its bel binding, probably because the
# packer has already paired flip-flops with LUTs. Block RAMs are never paired.

import re

LINKS = 3

PIN_PORT = re.compile(r"^link(\d)_(rx|tx)_(clk|d\[\d\])\$")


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

# pins of each link, placed by the LPF
pins = {m: [] for m in range(LINKS)}
for name, cell in cells.items():
    match = PIN_PORT.match(name)
    if match is None or cell.type != "TRELLIS_IO":
        continue
    location = site(cell)
    if location is None:
        raise RuntimeError(f"floorplan: pin {name} has no site")
    pins[int(match.group(1))].append(location)

# a point in the first slice column beside the middle of the link's pins
targets = {}
for m in range(LINKS):
    columns = {x for x, _ in pins[m]}
    if len(pins[m]) != 10 or len(columns) != 1:
        raise RuntimeError(f"floorplan: link {m} has {len(pins[m])} pins on columns {sorted(columns)}, "
                           f"expected 10 on one edge")
    edge = columns.pop()
    rows = sorted(y for _, y in pins[m])
    targets[m] = (edge + 2 if edge == 0 else edge - 2, (rows[0] + rows[-1]) // 2)

free = []
for bel in ctx.getBels():
    if ctx.getBelType(bel) == "DP16KD" and ctx.checkBelAvail(bel):
        location = ctx.getBelLocation(bel)
        free.append((location.x, location.y, bel))


def bind_near(cell, x, y):
    free.sort(key=lambda entry: abs(entry[0] - x) + abs(entry[1] - y))
    for entry in free:
        ctx.bindBel(entry[2], cell, STRENGTH_USER)
        if ctx.isBelLocationValid(entry[2], False):
            free.remove(entry)
            return entry
        ctx.unbindBel(entry[2])
    raise RuntimeError(f"floorplan: no block RAM site for {cell.name} near X{x}/Y{y}")


# the second block RAM of a FIFO goes beside the first
for m in range(LINKS):
    placed = []
    for fifo in ("rx", "tx"):
        memories = sorted(name for name, cell in cells.items()
                          if cell.type == "DP16KD" and name.startswith(f"u_link{m}.u_{fifo}_fifo."))
        if len(memories) != 2:
            raise RuntimeError(f"floorplan: {fifo} FIFO of link {m} has {len(memories)} block RAMs, expected 2")
        first = bind_near(cells[memories[0]], *targets[m])
        placed += [first, bind_near(cells[memories[1]], first[0], first[1])]
    print(f"floorplan: link {m} FIFO block RAMs at " + ", ".join(f"X{x}/Y{y}" for x, y, _ in placed))
