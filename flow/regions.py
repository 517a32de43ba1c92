# Shell regions, the same in both images. Each rectangle is (x0, y0, x1, y1) in tiles, inclusive.
# A PHY's receive and transmit ports share the band above its bank, the SRAM pin logic sits
# beside its bank and the arbiter and readers at the bottom centre. The core takes the rest.
REGIONS = {
    "phy0":     (2, 2, 17, 46),
    "phy1":     (18, 2, 33, 46),
    "phy2":     (34, 2, 49, 46),
    "phy3":     (109, 2, 124, 46),
    "phy4":     (93, 2, 108, 46),
    "phy5":     (77, 2, 92, 46),
    "host":     (50, 2, 76, 24),
    "clocks":   (2, 2, 9, 9),
    "sram_io0": (2, 47, 9, 93),
    "sram_io1": (117, 47, 124, 93),
    "sram":     (50, 72, 76, 93),
}

# First matching prefix wins. The FIFOs that cross to the sram or core clock, the SRAM write
# stages and the statistics read multiplexer are left to the placer, because a block RAM output
# or a counter bus that has to cross the die inside one sram or core cycle cannot close from a
# shell region.
FREE = [f"g_rx[{n}].g_tap.u_rx.g_tap.u_word_fifo." for n in range(6)]
FREE += [f"g_rx[{n}].g_tap.u_rx.g_tap.u_rec_fifo." for n in range(6)]
FREE += [f"g_tx[{n}].g_tool.u_tx.g_tool.u_fifo." for n in range(6)]
FREE += ["u_host.u_stats."]
PREFIXES = [(prefix, None) for prefix in FREE]
PREFIXES += [("u_sram.g_io[0].", "sram_io0"), ("u_sram.g_io[1].", "sram_io1"), ("u_sram.stage_", None),
            ("u_sram.", "sram"),
            ("u_host.", "host"), ("u_clocks.", "clocks")]
PREFIXES += [(f"g_rx[{n}].", f"phy{n}") for n in range(6)] + [(f"g_tx[{n}].", f"phy{n}") for n in range(6)]

# Pads, I/O logic, PLLs and clock buffers are placed by the pin file, not by region.
LOGIC = {"TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "CCU2C", "TRELLIS_SLICE"}

for name, (x0, y0, x1, y1) in REGIONS.items():
    ctx.createRectangularRegion(name, x0, y0, x1, y1)


def region_of(cell_name):
    for prefix, region in PREFIXES:
        if cell_name.startswith(prefix):
            return region
    return None


# Carry chains, wide multiplexers, distributed RAM and each flip-flop with the LUT on its data
# input are placed as groups, and a group can only be held to one region. Cells joined by those nets or sharing a base name form a group,
# which goes to the region most of its cells name.
group = {}


def find(name):
    while group.setdefault(name, name) != name:
        group[name] = group[group[name]]
        name = group[name]
    return name


def join(a, b):
    group[find(a)] = find(b)


CHAIN_PORTS = {"FCO", "OFX", "WADO0", "WADO1", "WADO2", "WADO3", "WDO0", "WDO1", "WDO2", "WDO3",
               "WCKO", "WREO"}
cells = []
for cell_name, cell in ctx.cells:
    if cell.type in LOGIC:
        cells.append((cell_name, cell))
base = {}
for cell_name, cell in cells:
    find(cell_name)
    stem = cell_name.split("$")[0]
    if stem and stem != cell_name:
        if stem in base:
            join(cell_name, base[stem])
        else:
            base[stem] = cell_name
    for item in cell.ports:
        net = item.second.net
        if net is None or net.driver.cell is None:
            continue
        if net.driver.port in CHAIN_PORTS and net.driver.cell.type in LOGIC:
            join(cell_name, net.driver.cell.name)
        elif item.first == "DI" and net.driver.cell.type == "TRELLIS_COMB":
            join(cell_name, net.driver.cell.name)

votes = {}
for cell_name, _ in cells:
    region = region_of(cell_name)
    if region is not None:
        tally = votes.setdefault(find(cell_name), {})
        tally[region] = tally.get(region, 0) + 1

counts = {name: 0 for name in REGIONS}
for cell_name, _ in cells:
    tally = votes.get(find(cell_name))
    if tally:
        region = max(sorted(tally), key=tally.get)
        ctx.constrainCellToRegion(cell_name, region)
        counts[region] += 1

for name in REGIONS:
    print(f"region {name}: {counts[name]} cells")
    if counts[name] == 0:
        raise SystemExit(f"region {name} holds no cells, the unit names have changed")
