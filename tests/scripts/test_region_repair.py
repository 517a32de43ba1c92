import json
import os
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
CASE = ROOT / "tests" / "cases" / "region_repair"
PNR = ["nextpnr-ecp5", "--85k", "--package", "CABGA756", "--speed", "8", "--threads", "1", "--router", "router1",
       "--lpf", str(CASE / "plant.lpf"), "--seed", "1"]

# Block RAM rows of the device lie at Y22, Y46, Y70 and Y82, so region "ram" holds the sites of the
# row at Y46 and region "bare" none.
RAM = "ram 2 40 30 50"
BARE = "bare 2 24 30 44"


@pytest.fixture(scope="module")
def netlist(tmp_path_factory):
    path = tmp_path_factory.mktemp("synth") / "plant.json"
    subprocess.run(["yosys", "-q", "-p", f"read_slang {CASE / 'plant.sv'} --top region_repair_plant; "
                    f"synth_ecp5 -nowidelut -top region_repair_plant -json {path}"], check=True, timeout=120)
    return json.loads(path.read_text())


def place_and_route(netlist, folder, plants):
    design = json.loads(json.dumps(netlist))
    cells = design["modules"]["region_repair_plant"]["cells"]
    for name, (site, region) in plants.items():
        cells[name]["attributes"].update(BEL=site, SHELL_REGION=region)
    (folder / "planted.json").write_text(json.dumps(design))
    result = subprocess.run(PNR + ["--json", "planted.json", "--write", "routed.json", "--pre-route",
                                   str(ROOT / "tests" / "scripts" / "region_repair_hook.py")],
                            cwd=folder, capture_output=True, text=True, timeout=300,
                            env={**os.environ, "REGION_REPAIR": str(ROOT / "flow" / "region_repair.py")})
    return result.returncode, result.stdout + result.stderr


def test_block_ram_moved_into_region(netlist, tmp_path):
    status, log = place_and_route(netlist, tmp_path, {"first.0.0": ("X4/Y70/EBR0", RAM),
                                                      "second.0.0": ("X13/Y46/EBR0", RAM)})
    assert status == 0, log
    moves = [line for line in log.splitlines() if line.startswith("region repair: move ")]
    assert moves == ["region repair: move type=DP16KD region=ram from=X4/Y70/EBR0 to=X4/Y46/EBR0 cell=first.0.0"], log
    assert "region repair: 1 held cells moved back inside their regions" in log
    modules = json.loads((tmp_path / "routed.json").read_text())["modules"]
    routed = next(module["cells"] for module in modules.values() if "first.0.0" in module.get("cells", {}))
    assert routed["first.0.0"]["attributes"]["NEXTPNR_BEL"] == "X4/Y46/EBR0"
    assert routed["second.0.0"]["attributes"]["NEXTPNR_BEL"] == "X13/Y46/EBR0"


# The repair takes cells in name order, so the first RAM is moved before the second finds no site
# and the stop has a move to undo.
def test_no_site_stops_with_placement_unchanged(netlist, tmp_path):
    status, log = place_and_route(netlist, tmp_path, {"first.0.0": ("X4/Y70/EBR0", RAM),
                                                      "second.0.0": ("X13/Y70/EBR0", BARE)})
    assert status != 0, log
    assert ("region repair: second.0.0 (DP16KD) at X13/Y70/EBR0 lies outside region bare with no free legal "
            "DP16KD site anywhere in the region, 1 earlier moves undone and the placement left as placed") in log, log
    assert "placement after the stop: 0 of " in log, log
    assert "region repair: move " not in log
    assert not (tmp_path / "routed.json").exists()


def test_unreadable_region(netlist, tmp_path):
    status, log = place_and_route(netlist, tmp_path, {"first.0.0": ("X4/Y70/EBR0", "ram 2 40 30")})
    assert status != 0, log
    assert "region repair: first.0.0 has SHELL_REGION 'ram 2 40 30', not a name and four tile numbers" in log, log
    assert "placement after the stop: 0 of " in log, log
