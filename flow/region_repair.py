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
            if len(fields) != 5 or not all(field.lstrip("-").isdigit() for field in fields[1:]):
                raise SystemExit(f"region repair: {cell.name} has SHELL_REGION '{item.second}', "
                                 f"not a name and four tile numbers")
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
outside.sort(key=lambda item: item[0])

# Every type is checked before the first move, so that a run stopped here leaves the placement as
# the placer wrote it.
for cell_name, cell, (region, _) in outside:
    if cell.type not in MOVABLE:
        raise SystemExit(f"region repair: {cell_name} ({cell.type}) lies outside region {region} "
                         f"and cannot be moved")


def move(cell, rectangle, strength):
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
    for _, bel in sorted(candidates):
        if not ctx.checkBelAvail(bel):
            continue
        ctx.unbindBel(old)
        ctx.bindBel(bel, cell, STRENGTH_WEAK)
        if ctx.isBelLocationValid(bel, False) and ctx.isBelLocationValid(old, False):
            return old, bel
        ctx.unbindBel(bel)
        ctx.bindBel(old, cell, strength)
    return old, None


# Moves are undone in reverse order when one finds no site. Each cell goes back with the strength
# it had, so that a locked cell stays locked.
done = []
for cell_name, cell, (region, rectangle) in outside:
    strength = cell.belStrength
    old, new = move(cell, rectangle, strength)
    if new is None:
        for moved_cell, moved_from, moved_to, moved_strength in reversed(done):
            ctx.unbindBel(moved_to)
            ctx.bindBel(moved_from, moved_cell, moved_strength)
        reach = "anywhere in the region" if cell.type == "DP16KD" else f"within {REACH} tiles"
        raise SystemExit(f"region repair: {cell_name} ({cell.type}) at {old} lies outside region {region} "
                         f"with no free legal {cell.type} site {reach}, {len(done)} earlier moves undone and the "
                         f"placement left as placed")
    done.append((cell, old, new, strength))

# LOG
# One line per move, in a fixed order of fields with the cell name last, read by pnr_summary.py.
for cell, old, new, _ in done:
    region = rectangle_of(cell)[0]
    print(f"region repair: move type={cell.type} region={region} from={old} to={new} cell={cell.name}")
print(f"region repair: {len(done)} held cells moved back inside their regions", flush=True)
