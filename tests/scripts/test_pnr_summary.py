import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases" / "pnr_summary"


def summary(*args):
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "pnr_summary.py"), *map(str, args)],
                            capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout + result.stderr


def test_moves_by_cell_type():
    status, output = summary("--region-repair", "--committed-seed", "A=1", *sorted((CASES / "moves").glob("*.log")))
    assert status == 0, output
    assert "A seed 1: met, region repair moved 3 cells (DP16KD 1, TRELLIS_COMB 1, TRELLIS_FF 1)" in output
    assert "A seed 2: met, region repair moved 0 cells" in output


def test_bad_records_fail():
    status, output = summary("--region-repair", "--committed-seed", "A=1", *sorted((CASES / "bad").glob("*.log")))
    assert status == 1, output
    assert "A seed 1: FAILED region repair lists 1 moves but counts 2" in output
    assert "A seed 2: FAILED unparsed region repair line 'region repair: moved TRELLIS_FF" in output
    assert "A seed 3: FAILED no region repair record" in output
    assert "A seed 4: no routed timing report, region repair: u_sram.g_reader[0]" in output
    assert "0 passed, 1 failed" in output


# Logs of runs without the repair hook, as in hold-check, pass unless the record is asked for.
def test_record_asked_for_only_with_option():
    logs = [CASES / "bad" / "A-3.log", CASES / "moves" / "A-1.log"]
    status, output = summary("--committed-seed", "A=3", *logs)
    assert status == 0, output
    assert "A seed 3: met\n" in output
