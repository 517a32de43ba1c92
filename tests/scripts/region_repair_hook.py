import os

# Runs the region repair named by REGION_REPAIR and, when it stops the run, counts the cells that
# are no longer where the placer left them. The cell map of nextpnr's Python binding is iterated in
# plain loops, because a comprehension over it fails.
placed = {}
for name, cell in ctx.cells:
    placed[name] = (cell.bel, cell.belStrength)

script = os.environ["REGION_REPAIR"]
try:
    exec(compile(open(script).read(), script, "exec"), globals())
except SystemExit:
    changed = 0
    for name, cell in ctx.cells:
        changed += (cell.bel, cell.belStrength) != placed[name]
    print(f"placement after the stop: {changed} of {len(placed)} cells moved", flush=True)
    raise
