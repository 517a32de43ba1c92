# Cells held to a shell region, put back inside it before routing.
# nextpnr's annealing refinement swaps a cell into a region and moves the cell it displaces to the
# first cell's old site without a region test, so a held cell can end up a few tiles outside its
# rectangle (69 cells in the fifteenth attempt, all within 9 tiles). Each such cell is moved to the
# nearest free site of its type inside the rectangle where the slice stays legal. A block RAM can
# be left outside too (a DP16KD of an SRAM reader's queue, A seed 2 at version 1.2.0), and block
# RAM sites lie only on a few rows, so a block RAM takes the nearest free one anywhere in the
# rectangle.
REACH = 12
MOVABLE = ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD")


def rectangle_of(cell):
    for item in cell.attrs:
        if item.first == "SHELL_REGION":
            fields = str(item.second).split()
            return fields[0], tuple(int(field) for field in fields[1:])
    return None


def tile(bel):
    x, y, _ = bel.split("/", 2)
    return int(x[1:]), int(y[1:])


def inside(rectangle, x, y):
    x0, y0, x1, y1 = rectangle
    return x0 <= x <= x1 and y0 <= y <= y1


# Free sites by tile and type
sites = {}
for bel in ctx.getBels():
    kind = str(ctx.getBelType(bel))
    if kind in MOVABLE:
        sites.setdefault((tile(bel), kind), []).append(bel)

outside = []
for cell_name, cell in ctx.cells:
    held = rectangle_of(cell)
    if held is None or cell.bel is None:
        continue
    if not inside(held[1], *tile(cell.bel)):
        outside.append((cell_name, cell, held))

moved = 0
for cell_name, cell, (region, rectangle) in outside:
    if cell.type not in MOVABLE:
        raise SystemExit(f"{cell_name} ({cell.type}) lies outside region {region} and cannot be moved")
    old = cell.bel
    x, y = tile(old)
    x0, y0, x1, y1 = rectangle
    target_x, target_y = min(max(x, x0), x1), min(max(y, y0), y1)
    reach = max(x1 - x0, y1 - y0) if cell.type == "DP16KD" else REACH
    candidates = []
    for dx in range(-reach, reach + 1):
        for dy in range(-reach, reach + 1):
            here = (target_x + dx, target_y + dy)
            if inside(rectangle, *here):
                for bel in sites.get((here, cell.type), []):
                    candidates.append((abs(here[0] - x) + abs(here[1] - y), bel))
    placed = False
    for _, bel in sorted(candidates):
        if not ctx.checkBelAvail(bel):
            continue
        ctx.unbindBel(old)
        ctx.bindBel(bel, cell, STRENGTH_WEAK)
        if ctx.isBelLocationValid(bel, False) and ctx.isBelLocationValid(old, False):
            placed = True
            break
        ctx.unbindBel(bel)
        ctx.bindBel(old, cell, STRENGTH_WEAK)
    if not placed:
        raise SystemExit(f"{cell_name} lies outside region {region} with no legal free site within {reach} tiles")
    moved += 1

print(f"region repair: {moved} held cells moved back inside their regions")
