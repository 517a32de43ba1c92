from pdmodel import gen, regs, synth
from pdmodel.check import check


def write_case(tmp_path, scenario, variant):
    path = tmp_path / ("%s_%s.case" % (variant.lower(), scenario))
    path.write_text(gen.generate(scenario, variant))
    return path


def run_check(tmp_path, case, lines, variant):
    trace = tmp_path / "edited.trace"
    trace.write_text("\n".join(lines) + "\n")
    report = tmp_path / "report.txt"
    with open(report, "w") as out:
        ok = check(str(case), str(trace), variant, out=out)
    return ok, report.read_text()


def rd_lines(lines, addr):
    return [k for k, line in enumerate(lines) if line.startswith("RD ") and int(line.split()[2], 16) == addr]


def with_data(line, data):
    fields = line.split()
    return " ".join(fields[:3] + ["%x" % data])


# CASE CONTENTS

def test_rejoin_case_tells_late_copy_from_snapshot():
    """The reads between the two snapshots expect the counts of the first one, and the tap takes
    frames in between, so a copy made at the rejoin reads differently."""
    for variant in "AB":
        text = gen.generate("snapshot_rejoin", variant)
        tap = regs.variant_taps(variant)[1]
        frames_addr = regs.COUNTER_BASE + 8 * (regs.RX_FRAMES + tap)
        expected = [int(line.split()[4], 16) for line in text.splitlines()
                    if line.startswith("R ") and len(line.split()) == 5 and int(line.split()[2], 16) == frames_addr]
        assert len(expected) >= 8
        assert len(set(expected[:-1])) == 1
        assert expected[-1] > expected[0]


def test_rejoin_case_stops_and_restarts_one_tap():
    for variant in "AB":
        lines = gen.generate("snapshot_rejoin", variant).splitlines()
        clocks = [line.split() for line in lines if line.startswith("K ")]
        assert [fields[3] for fields in clocks] == ["stop", "start"]
        assert clocks[0][2] == clocks[1][2]
        snaps = [float(line.split()[1]) for line in lines if line.startswith("S ")]
        assert len(snaps) == 3
        assert float(clocks[0][1]) < snaps[1] < float(clocks[1][1]) < snaps[2]


# CHECKER

def test_rejoin_case_passes_on_a_model_trace(tmp_path):
    for variant in "AB":
        case = write_case(tmp_path, "snapshot_rejoin", variant)
        ok, text = run_check(tmp_path, case, synth.synthesize(str(case), variant).splitlines(), variant)
        assert ok, text


def test_counter_read_that_changes_between_snapshots_fails(tmp_path):
    """A read with no expected value still has to return what the earlier read of the same
    counter returned, when no snapshot lies between them."""
    case = write_case(tmp_path, "snapshot_rejoin", "A")
    lines = synth.synthesize(str(case), "A").splitlines()
    reads = rd_lines(lines, regs.COUNTER_BASE + 8 * regs.RX_FRAMES)
    assert len(reads) == 2
    lines[reads[1]] = with_data(lines[reads[1]], 7)
    ok, text = run_check(tmp_path, case, lines, "A")
    assert not ok
    assert "returned 00000007, and 00000000 at cycle" in text


def test_snapshot_starts_a_new_group(tmp_path):
    """The same two reads pass once a snapshot response lies between them."""
    case = write_case(tmp_path, "snapshot_rejoin", "A")
    lines = synth.synthesize(str(case), "A").splitlines()
    reads = rd_lines(lines, regs.COUNTER_BASE + 8 * regs.RX_FRAMES)
    lines[reads[1]] = with_data(lines[reads[1]], 7)
    cyc = int(lines[reads[1]].split()[1])
    lines.insert(reads[1], "SNAP %d 0" % (cyc - 1))
    _, text = run_check(tmp_path, case, lines, "A")
    assert "no snapshot between" not in text


def test_snapshot_lost_in_usb_reset_starts_a_new_group(tmp_path):
    case = write_case(tmp_path, "snapshot_rejoin", "A")
    lines = synth.synthesize(str(case), "A").splitlines()
    reads = rd_lines(lines, regs.COUNTER_BASE + 8 * regs.RX_FRAMES)
    lines[reads[1]] = with_data(lines[reads[1]], 7)
    cyc = int(lines[reads[1]].split()[1])
    lines.insert(reads[1], "ABORT %d S 0000" % (cyc - 1))
    _, text = run_check(tmp_path, case, lines, "A")
    assert "no snapshot between" not in text


def test_other_registers_may_change(tmp_path):
    """STATUS and the other registers are live, so repeated reads of them are not compared."""
    case = write_case(tmp_path, "snapshot_rejoin", "B")
    lines = synth.synthesize(str(case), "B").splitlines()
    lines.insert(1, "RD 10 000c 1")
    lines.insert(2, "RD 11 000c 2")
    _, text = run_check(tmp_path, case, lines, "B")
    assert "no snapshot between" not in text


# A TAP LOST IN THE COMMAND, THE TRANSMIT PLL UNLOCKED

def test_mid_stop_case_stops_the_tap_just_after_the_command():
    for variant in "AB":
        lines = gen.generate("snapshot_mid_stop", variant).splitlines()
        snaps = [float(line.split()[1]) for line in lines if line.startswith("S ")]
        clocks = [line.split() for line in lines if line.startswith("K ")]
        assert [fields[3] for fields in clocks] == ["stop", "start"]
        assert float(clocks[0][1]) - snaps[1] == gen.STOP_IN_COMMAND_NS
        tap = int(clocks[0][2])
        flags = [int(line.split()[4], 16) for line in lines
                 if line.startswith("R ") and int(line.split()[2], 16) == regs.SNAPSHOT]
        assert flags == [0, 1 << tap, 1 << tap, 0]


def test_mid_stop_case_passes_on_a_model_trace(tmp_path):
    for variant in "AB":
        case = write_case(tmp_path, "snapshot_mid_stop", variant)
        ok, text = run_check(tmp_path, case, synth.synthesize(str(case), variant).splitlines(), variant)
        assert ok, text


def test_skipped_tap_counter_that_moves_fails(tmp_path):
    """A read of the lost tap's RX_FRAMES after the snapshot that skipped it must still give the
    first snapshot's count."""
    case = write_case(tmp_path, "snapshot_mid_stop", "A")
    lines = synth.synthesize(str(case), "A").splitlines()
    tap = regs.variant_taps("A")[1]
    reads = rd_lines(lines, regs.COUNTER_BASE + 8 * (regs.RX_FRAMES + tap))
    lines[reads[1]] = with_data(lines[reads[1]], int(lines[reads[0]].split()[3], 16) + 12)
    ok, text = run_check(tmp_path, case, lines, "A")
    assert not ok
    assert "with no snapshot between that its domain took part in" in text


def test_core_counter_may_move_at_a_snapshot_that_skips_a_tap(tmp_path):
    case = write_case(tmp_path, "snapshot_mid_stop", "A")
    lines = synth.synthesize(str(case), "A").splitlines()
    reads = rd_lines(lines, regs.COUNTER_BASE + 8 * regs.LOOKUPS)
    assert len(reads) == 3
    _, text = run_check(tmp_path, case, lines, "A")
    assert "no snapshot between" not in text


def test_snapshot_register_that_differs_from_the_response_fails(tmp_path):
    case = write_case(tmp_path, "snapshot_mid_stop", "B")
    lines = synth.synthesize(str(case), "B").splitlines()
    reads = rd_lines(lines, regs.SNAPSHOT)
    lines[reads[2]] = with_data(lines[reads[2]], 0)
    ok, text = run_check(tmp_path, case, lines, "B")
    assert not ok
    assert "and the last snapshot answered 02" in text


def test_tx_unlock_case_expects_bit_6_and_held_tx_counts():
    for variant in "AB":
        lines = gen.generate("snapshot_tx_unlock", variant).splitlines()
        unlock = [line.split() for line in lines if line.startswith("X ")]
        assert [fields[2] for fields in unlock] == ["txpll"]
        start, end = float(unlock[0][1]), float(unlock[0][1]) + 8 * int(unlock[0][3])
        snaps = [float(line.split()[1]) for line in lines if line.startswith("S ")]
        assert snaps[0] < start < snaps[1] < end < snaps[2]
        reads = [line.split() for line in lines if line.startswith("R ") and len(line.split()) == 5]
        flags = [int(fields[4], 16) for fields in reads if int(fields[2], 16) == regs.SNAPSHOT]
        assert flags == [0, 1 << 6, 0]
        for phy in regs.variant_tools(variant):
            addr = regs.COUNTER_BASE + 8 * (regs.TX_FRAMES + phy)
            counts = [int(fields[4], 16) for fields in reads if int(fields[2], 16) == addr]
            assert counts[0] == counts[1] < counts[2]


class _Case:
    def __init__(self, snapshots, resets):
        self.snapshots = snapshots
        self.resets = resets
        self.clocks = []
        self.end = 2_000_000.0


class _Trace:
    def __init__(self, snaps):
        self.snaps = snaps


def snapshot_report(flags, at):
    from io import StringIO
    from pdmodel.caseio import ResetEvent
    from pdmodel.check import Report, _check_snapshots
    out = StringIO()
    report = Report(out)
    _check_snapshots(_Case([at], [ResetEvent(1_200_000.0, "txpll", 5000)]), _Trace([(1000, flags)]), {}, report)
    return report, out.getvalue()


def test_bit_6_follows_the_transmit_pll():
    report, text = snapshot_report(0x40, 1_210_000.0)
    assert report.failed == 0, text
    report, text = snapshot_report(0x00, 1_210_000.0)
    assert report.failed == 1 and "the transmit PLL was unlocked but bit 6 is clear" in text
    report, text = snapshot_report(0x40, 1_300_000.0)
    assert report.failed == 1 and "bit 6 set with the transmit PLL locked" in text
    report, text = snapshot_report(0x00, 1_300_000.0)
    assert report.failed == 0, text
