import io

from pdmodel import gen, regs, synth
from pdmodel.caseio import Admission, Trace, read_case
from pdmodel.check import Released, Report, _check_port_identity, check, compare_offers, windows_of_trouble
from pdmodel.engine import Release

FRAME = bytes(range(64))
WIRE = (3 * (64 + 20) + 3) // 4


def release(frame, due, certain=True):
    return Released(Release(frame, 4, due, due + 500, "ADMITTED", 4 * due, True), frame, certain)


def offer(frame, cyc, due, outcome="A"):
    return Admission(frame + 1, cyc, 0, 0, frame, due, outcome)


def run_offers(offers, txs, epochs, frees=(), tx_resets=None):
    out = io.StringIO()
    report = Report(out)
    handles = {(0, k): [(0, k)] for k in range(len(offers))}
    counts, slack = compare_offers(4, 0, offers, list(frees), txs, tx_resets or {}, [], handles,
                                   [FRAME] * len(offers), epochs, report)
    return counts, slack, report, out.getvalue()


# FRAMES LOST IN AN ENGINE RESET

def test_queued_frames_lost_in_engine_reset_count_as_drops():
    """Two frames admitted, one sent, and the engine reset before the other left: the second is
    counted in TX_RESET_DROP, and the counts are exact."""
    offers = [(offer(0, 1000, 900), release(0, 900)), (offer(1, 1010, 910), release(1, 910, certain=False))]
    txs = [(1100, 4, FRAME, 50)]
    counts, slack, report, text = run_offers(offers, txs, [[0, 1200], [1210, None]])
    assert report.failed == 0, text
    assert counts[regs.ADMITTED + 4] == 2
    assert counts[regs.TX_FRAMES + 4] == 1
    assert counts[regs.TX_RESET_DROP + 4] == 1
    assert slack[regs.TX_RESET_DROP + 4] == 0
    assert "queued or being read at an engine reset" in text


def test_frame_cut_on_the_wire_by_engine_reset_counts_once():
    offers = [(offer(0, 1000, 900), release(0, 900))]
    txs = [(1100, 4, FRAME[:30], 50)]
    counts, slack, report, text = run_offers(offers, txs, [[0, 1120], [1130, None]],
                                             tx_resets={4: [1121]})
    assert report.failed == 0, text
    assert counts[regs.TX_FRAMES + 4] == 0
    assert counts[regs.TX_RESET_DROP + 4] == 1


def test_survivor_met_in_a_hold_counts_in_tx_held():
    offers = [(offer(0, 1000, 900), release(0, 900)), (offer(1, 1010, 910, "H"), release(1, 910))]
    txs = [(1100, 4, FRAME, 50)]
    counts, slack, report, text = run_offers(offers, txs, [[0, None]])
    assert report.failed == 0, text
    assert counts[regs.TX_HELD + 4] == 1
    assert counts[regs.TX_RESET_DROP + 4] == 1
    assert slack[regs.TX_HELD + 4] == 0
    assert counts[regs.ADMITTED + 4] + counts[regs.TX_HELD + 4] == (
        counts[regs.TX_FRAMES + 4] + counts[regs.TX_RESET_DROP + 4])


def test_lost_frame_without_any_reset_fails():
    offers = [(offer(0, 1000, 900), release(0, 900))]
    counts, _, report, text = run_offers(offers, [], [[0, None]])
    assert report.failed == 1
    assert "never left and was not flushed" in text
    assert counts[regs.TX_RESET_DROP + 4] == 0


def test_frame_admitted_after_the_reset_is_not_its_loss():
    """A frame admitted in the epoch after the reset and never sent is no loss of that reset."""
    offers = [(offer(0, 3000, 2900), release(0, 2900))]
    _, _, report, text = run_offers(offers, [], [[0, 1200], [1210, None]])
    assert report.failed == 1
    assert "never left" in text


# PER-PORT IDENTITY

def identity_report(counters, admissions=(), holds=(), tools=(4, 5)):
    trace = Trace()
    trace.counters = dict(counters)
    trace.admissions = list(admissions)
    trace.holds = list(holds)
    out = io.StringIO()
    report = Report(out)
    _check_port_identity(trace, list(tools), report)
    return report, out.getvalue()


def port_counts(phy, admitted, held, sent, dropped, underran=0):
    return {regs.ADMITTED + phy: admitted, regs.TX_HELD + phy: held, regs.TX_FRAMES + phy: sent,
            regs.TX_RESET_DROP + phy: dropped, regs.TX_UNDERRUN + phy: underran}


def test_identity_holds():
    counters = {**port_counts(4, 37, 0, 12, 25), **port_counts(5, 45, 0, 20, 25)}
    report, text = identity_report(counters)
    assert report.failed == 0 and report.passed == 4, text


def test_identity_fails_when_engine_loss_is_not_counted():
    """The counts of the first run of core_reset_egress in variant A, before the loss was counted."""
    counters = {**port_counts(4, 37, 0, 12, 0), **port_counts(5, 45, 0, 20, 0)}
    report, text = identity_report(counters)
    assert report.failed == 2
    assert "PHY 4: ADMITTED 37 + TX_HELD 0 is not TX_FRAMES 12 + TX_UNDERRUN 0 + TX_RESET_DROP 0" in text


def test_identity_counts_hold_drops():
    """Three survivors met in a hold are in TX_HELD and TX_RESET_DROP, with two flushed frames."""
    report, text = identity_report(port_counts(5, 10, 3, 8, 5), tools=[5])
    assert report.failed == 0, text
    report, text = identity_report(port_counts(5, 10, 3, 8, 4), tools=[5])
    assert report.failed == 1
    assert "PHY 5: ADMITTED 10 + TX_HELD 3 is not TX_FRAMES 8 + TX_UNDERRUN 0 + TX_RESET_DROP 4" in text


def test_identity_after_holds_needs_no_admission_lines():
    """Holds after power-up no longer leave H unknown, because TX_HELD is read with the rest."""
    holds = [(0, 0, 1), (15, 0, 0), (500, 0, 1), (700, 0, 0)]
    report, text = identity_report(port_counts(5, 10, 2, 8, 4), holds=holds, tools=[5])
    assert report.failed == 0, text
    report, _ = identity_report(port_counts(5, 10, 0, 8, 4), holds=holds, tools=[5])
    assert report.failed == 1


def test_identity_counts_underruns():
    """An underrun frame counts in TX_UNDERRUN and not in TX_FRAMES, and the identity takes it."""
    report, text = identity_report(port_counts(5, 10, 0, 9, 0, underran=1), tools=[5])
    assert report.failed == 0, text
    report, text = identity_report(port_counts(5, 10, 0, 9, 0), tools=[5])
    assert report.failed == 1
    assert "PHY 5: ADMITTED 10 + TX_HELD 0 is not TX_FRAMES 9 + TX_UNDERRUN 0 + TX_RESET_DROP 0" in text
    report, text = identity_report(port_counts(5, 10, 0, 10, 0, underran=1), tools=[5])
    assert report.failed == 1


def test_identity_without_tx_underrun_fails():
    counters = port_counts(4, 10, 0, 10, 0)
    del counters[regs.TX_UNDERRUN + 4]
    report, text = identity_report(counters, tools=[4])
    assert report.failed == 1
    assert "PHY 4: no CNT line for TX_UNDERRUN[4]" in text


def test_identity_without_tx_held_fails():
    counters = port_counts(5, 10, 0, 8, 2)
    del counters[regs.TX_HELD + 5]
    report, text = identity_report(counters, tools=[5])
    assert report.failed == 1
    assert "PHY 5: no CNT line for TX_HELD[5]" in text


# CASE CONTENTS

def test_egress_case_resets_the_core_once_after_the_first_releases():
    for variant in "AB":
        lines = gen.generate("core_reset_egress", variant).splitlines()
        resets = [line.split() for line in lines if line.startswith("X ")]
        assert [fields[2:] for fields in resets] == [["core", "1"]]
        frames = [float(line.split()[1]) for line in lines if line.startswith("F ")]
        at = float(resets[0][1])
        # traffic arrived over more than the 45 us before the reset that its release has run
        assert min(frames) + regs.W_MAX * regs.NS_PER_CYCLE + 45_000 < at < max(frames) + regs.W_MAX * regs.NS_PER_CYCLE


# RESETS SEEN IN THE TRACE

RESETS = """X 200000 core 1
X 250000 core 1
END 400000
"""
HOLD = """W 100000 0008 00001000
W 300000 0008 00000000
"""

# tx4 rises once, at the hold, and tx5 with each engine reset
HELD_TRACE = """RST 9000 tx4 1
RST 18000 tx5 1
RST 18000 sram 1
RST 18001 core 1
RST 18004 sram 0
RST 18008 core 0
RST 18009 tx5 0
RST 23000 tx5 1
RST 23000 sram 1
RST 23001 core 1
RST 23004 sram 0
RST 23008 core 0
RST 23009 tx5 0
RST 28000 tx4 0
DONE 40000
"""


def test_engine_reset_needs_no_rise_of_a_held_tx_domain(tmp_path):
    """A tx domain that RESET.TX holds across two engine resets rises once, and the checker does
    not ask for more. Without the hold it asks for a rise at each reset."""
    case = tmp_path / "held.case"
    trace = tmp_path / "held.trace"
    trace.write_text(HELD_TRACE)
    for text, missing in ((HOLD + RESETS, False), (RESETS, True)):
        case.write_text(text)
        out = io.StringIO()
        check(str(case), str(trace), "A", out=out)
        assert ("the case resets tx4 2 times and the trace shows 1" in out.getvalue()) == missing, out.getvalue()
        assert "resets tx5" not in out.getvalue()


def test_overlap_case_holds_tx_across_two_engine_resets():
    for variant in "AB":
        lines = gen.generate("core_reset_overlap", variant).splitlines()
        resets = [float(line.split()[1]) for line in lines if line.startswith("X ")]
        holds = [(float(line.split()[1]), int(line.split()[3], 16)) for line in lines
                 if line.startswith("W ") and line.split()[2] == "0008"]
        phy = regs.variant_tools(variant)[0]
        assert len(resets) == 2 and 0 < resets[1] - resets[0] < 1_000
        assert holds[0][1] == 1 << (8 + phy) and holds[0][0] < resets[0]
        assert holds[1][1] == 0 and holds[1][0] > resets[1]


def held_case(tmp_path, variant):
    """Survivors on every tap with RESET.TX of every tool port held while some of them fall due."""
    builder = gen.CaseBuilder(variant)
    rng = gen.new_rng(1, "identity" + variant)
    gen.background(builder, rng, gen.T0, gen.T0 + 40_000, load=0.3, copy_skew=2_000)
    hold = gen.T0 + gen.W_NS + 15_000
    builder.write(hold, regs.RESET, sum(1 << (8 + phy) for phy in builder.tools))
    builder.write(hold + 10_000, regs.RESET, 0)
    path = tmp_path / ("%s_held.case" % variant.lower())
    path.write_text(builder.text("test"))
    return path


def check_lines(tmp_path, case, lines, variant):
    trace = tmp_path / "planted.trace"
    trace.write_text("\n".join(lines) + "\n")
    out = io.StringIO()
    return check(str(case), str(trace), variant, out=out), out.getvalue()


def test_identity_from_registers_fails_on_a_planted_counter(tmp_path):
    """A whole trace that passes, and the same trace with TX_HELD of the first tool port read one
    high, which breaks ADMITTED + TX_HELD = TX_FRAMES + TX_RESET_DROP."""
    for variant in "AB":
        case = held_case(tmp_path, variant)
        lines = synth.synthesize(str(case), variant).splitlines()
        phy = regs.variant_tools(variant)[0]
        index = regs.TX_HELD + phy
        at = next(k for k, line in enumerate(lines) if line.split()[:2] == ["CNT", str(index)])
        held = int(lines[at].split()[2])
        assert held > 0
        ok, text = check_lines(tmp_path, case, lines, variant)
        assert ok, text

        lines[at] = "CNT %d %d" % (index, held + 1)
        ok, text = check_lines(tmp_path, case, lines, variant)
        assert not ok
        assert "PHY %d: ADMITTED" % phy in text and "TX_HELD %d is not TX_FRAMES" % (held + 1) in text

        del lines[at]
        ok, text = check_lines(tmp_path, case, lines, variant)
        assert not ok
        assert "no CNT line for TX_HELD[%d]" % phy in text
# RECEIVE WINDOWS OF A RESET WRITE

def case_with_writes(tmp_path, lines):
    path = tmp_path / "reset.case"
    path.write_text("# variant A\n" + "".join(line + "\n" for line in lines) + "END 300000\n")
    return read_case(str(path))


def test_reset_core_write_opens_a_window_on_every_phy(tmp_path):
    """A frame that RESET.CORE written by the host cuts in its MAC is tolerated like one cut
    by a forced engine reset."""
    case = case_with_writes(tmp_path, ["W 200000 0008 00010000"])
    windows = windows_of_trouble(case)
    assert sorted(windows) == list(range(6))
    for phy in range(6):
        assert any(start < 200_000 < end for start, end in windows[phy])


def test_transmit_reset_write_opens_no_receive_window(tmp_path):
    case = case_with_writes(tmp_path, ["W 200000 0008 00000100", "W 210000 0008 00000000"])
    assert windows_of_trouble(case) == {}
