# nextpnr-ecp5 --pre-place script for the engine core out of context: every bank's 13 EBRs in a
# quarter of an EBR row, banks 0 to 3 in the row at y = 70 and 4 to 7 in the row at y = 22, and
# every lane's scratch EBRs and multipliers in its quarter of the band between them. Logic cells
# are left to the placer, because a region on a logic cell also binds the cells packed with it.
import re

QUARTERS = [(3, 32), (33, 61), (62, 92), (93, 121)]
BANK_ROWS = [70, 70, 70, 70, 22, 22, 22, 22]

for b in range(8):
    x0, x1 = QUARTERS[b % 4]
    ctx.createRectangularRegion("bank%d" % b, x0, BANK_ROWS[b], x1, BANK_ROWS[b])

for l in range(4):
    x0, x1 = QUARTERS[l]
    ctx.createRectangularRegion("lane%d" % l, x0, 33, x1, 59)

for name, cell in ctx.cells:
    if cell.type not in ("DP16KD", "MULT18X18D"):
        continue
    bank = re.match(r"u_banks\.g_bank\[(\d)\]\.", name)
    lane = re.match(r"g_lane\[(\d)\]\.", name)
    if bank:
        ctx.constrainCellToRegion(name, "bank%s" % bank.group(1))
    elif lane:
        ctx.constrainCellToRegion(name, "lane%s" % lane.group(1))
