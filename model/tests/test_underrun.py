import io

import pytest

from pdmodel import gen, regs, synth
from pdmodel.caseio import Admission, Tx, read_case, read_trace
from pdmodel.check import Released, Report, check, compare_offers, inverted_fcs
from pdmodel.digest import fcs32
from pdmodel.engine import Release
from pdmodel.packets import qinq, random_packet

STALL_NS = 3_000


def long_frames_case(tmp_path, variant, plant=None, name="long"):
    """Unique 1,000 to 9,600-byte frames on every tap, some of them Q-in-Q, and an optional U line
    (phy, index)."""
    builder = gen.CaseBuilder(variant)
    rng = gen.new_rng(1, "underrun" + variant)
    t = gen.T0
    for k in range(12):
        tags = qinq(k, 100 + k) if k % 3 == 0 else {}
        packet = random_packet(rng, length=(1_000, 4_000, 9_600)[k % 3], **tags)
        start, _ = builder.packet(t, builder.taps[k % len(builder.taps)], packet)
        t = start + 20_000
    if plant is not None:
        builder.underrun(gen.T0 + gen.W_NS + 50_000, STALL_NS, *plant)
    path = tmp_path / ("%s_%s.case" % (variant.lower(), name))
    path.write_text(builder.text("test"))
    return path


def tx_lines(lines, phy):
    return [k for k, line in enumerate(lines) if line.split()[:1] == ["TX"] and line.split()[2] == str(phy)]


def run_check(tmp_path, case, lines, variant):
    trace = tmp_path / "underrun.trace"
    trace.write_text("\n".join(lines) + "\n")
    out = io.StringIO()
    return check(str(case), str(trace), variant, out=out), out.getvalue()


def counter_line(lines, index):
    return next(k for k, line in enumerate(lines) if line.split()[:2] == ["CNT", str(index)])


# CASE AND TRACE FORMAT
def test_underrun_line_parses(tmp_path):
    path = tmp_path / "u.case"
    path.write_text("U 250000 3000.5 4 2\nEND 300000\n")
    case = read_case(str(path))
    assert not case.errors
    (planted,) = case.underruns
    assert (planted.t, planted.duration, planted.phy, planted.index, planted.line) == (250_000, 3_000.5, 4, 2, 1)


@pytest.mark.parametrize("line", ["U 250000 0 4 2", "U 250000 -5 4 2", "U 250000 3000 4 -1", "U 250000 3000 4",
                                  "U -1 3000 4 2"])
def test_bad_underrun_lines_are_errors(tmp_path, line):
    path = tmp_path / "u.case"
    path.write_text(line + "\nEND 300000\n")
    assert read_case(str(path)).errors


def test_victim_named_twice_is_an_error(tmp_path):
    path = tmp_path / "u.case"
    path.write_text("U 250000 3000 4 2\nU 260000 3000 4 2\nEND 300000\n")
    assert read_case(str(path)).errors


def test_tx_line_with_tx_error(tmp_path):
    path = tmp_path / "t.trace"
    path.write_text("TX 100 4 0011223344\nTX 200 5 00112233445566778899 6 4\nTX 300 5 00 1 0\nTX 300 5 00 1\n")
    trace = read_trace(str(path))
    assert [tx.error for tx in trace.txs] == [None, (6, 4)]
    assert len(trace.errors) == 2


# PLANTED UNDERRUN
@pytest.mark.parametrize("variant", ["A", "B"])
def test_planted_underrun_passes_and_moves_the_frame(tmp_path, variant):
    """The synthesized trace of a case that plants an underrun passes, with the victim counted in
    TX_UNDERRUN and not in TX_FRAMES or TX_BYTES, and the identity holding."""
    plain = long_frames_case(tmp_path, variant, name="plain")
    plain_lines = synth.synthesize(str(plain), variant).splitlines()
    phy = regs.variant_tools(variant)[0]
    assert len(tx_lines(plain_lines, phy)) >= 3

    case = long_frames_case(tmp_path, variant, plant=(phy, 1))
    lines = synth.synthesize(str(case), variant).splitlines()
    ok, text = run_check(tmp_path, case, lines, variant)
    assert ok, text
    victim = lines[tx_lines(lines, phy)[1]].split()
    whole = bytes.fromhex(plain_lines[tx_lines(plain_lines, phy)[1]].split()[3])
    sent = bytes.fromhex(victim[3])
    assert victim[4:] == [str(len(sent) - 4), "4"]
    assert whole.startswith(sent[:-4]) and len(sent) - 4 == 128 < len(whole)
    assert sent[-4:] == bytes(b ^ 0xFF for b in fcs32(sent[:-4]))

    def value(some, index):
        return int(some[counter_line(some, index)].split()[2])
    assert value(lines, regs.TX_UNDERRUN + phy) == 1
    assert value(lines, regs.TX_FRAMES + phy) == value(plain_lines, regs.TX_FRAMES + phy) - 1
    assert value(lines, regs.TX_BYTES + phy) == value(plain_lines, regs.TX_BYTES + phy) - len(whole)


@pytest.mark.parametrize("variant", ["A", "B"])
def test_unplanted_underrun_fails(tmp_path, variant):
    """The same trace checked against the case without its U line fails on the underrun."""
    phy = regs.variant_tools(variant)[0]
    case = long_frames_case(tmp_path, variant, plant=(phy, 1))
    lines = synth.synthesize(str(case), variant).splitlines()
    plain = long_frames_case(tmp_path, variant, name="plain")
    ok, text = run_check(tmp_path, plain, lines, variant)
    assert not ok
    assert "PHY %d frame #1 underran (TX_ER) and the case plants no underrun there" % phy in text


@pytest.mark.parametrize("variant", ["A", "B"])
def test_underrun_counter_alone_fails(tmp_path, variant):
    """A TX_UNDERRUN step with no frame on the wire to show for it fails."""
    phy = regs.variant_tools(variant)[0]
    case = long_frames_case(tmp_path, variant, name="plain")
    lines = synth.synthesize(str(case), variant).splitlines()
    at = counter_line(lines, regs.TX_UNDERRUN + phy)
    lines[at] = "CNT %d 1" % (regs.TX_UNDERRUN + phy)
    ok, text = run_check(tmp_path, case, lines, variant)
    assert not ok
    assert "TX_UNDERRUN[%d] is 1, model 0" % phy in text


@pytest.mark.parametrize("variant", ["A", "B"])
def test_planted_frame_sent_whole_fails(tmp_path, variant):
    phy = regs.variant_tools(variant)[0]
    case = long_frames_case(tmp_path, variant, plant=(phy, 1))
    plain = long_frames_case(tmp_path, variant, name="plain")
    lines = synth.synthesize(str(plain), variant).splitlines()
    ok, text = run_check(tmp_path, case, lines, variant)
    assert not ok
    assert "PHY %d frame #1 was to underrun and left with no TX_ER" % phy in text


def test_planted_frame_beyond_the_last_fails(tmp_path):
    case = long_frames_case(tmp_path, "B", plant=(5, 40))
    plain = long_frames_case(tmp_path, "B", name="plain")
    lines = synth.synthesize(str(plain), "B").splitlines()
    ok, text = run_check(tmp_path, case, lines, "B")
    assert not ok
    assert "so its frame #40 never underran" in text


def edit_victim(lines, phy, change):
    at = tx_lines(lines, phy)[1]
    fields = lines[at].split()
    fields[3:] = change(bytes.fromhex(fields[3]), int(fields[4]), int(fields[5]))
    lines[at] = " ".join(fields)


@pytest.mark.parametrize("kind", ["fcs", "count", "first", "short", "word", "whole"])
def test_malformed_underrun_fails(tmp_path, kind):
    """An underrun must close whole words of at least 128 bytes with their inverted FCS, TX_ER on
    exactly those four bytes, and a prefix shorter than the frame."""
    phy = 5
    case = long_frames_case(tmp_path, "B", plant=(phy, 1))
    lines = synth.synthesize(str(case), "B").splitlines()

    def change(data, first, count):
        prefix = data[:-4]
        if kind == "fcs":
            data = prefix + fcs32(prefix)
        elif kind == "count":
            count = 5
        elif kind == "first":
            first -= 1
        elif kind == "short":
            prefix = prefix[:120]
            data, first = prefix + inverted_fcs(prefix), len(prefix)
        elif kind == "word":
            prefix = prefix[:-3]
            data, first = prefix + inverted_fcs(prefix), len(prefix)
        return [data.hex(), str(first), str(count)]

    if kind == "whole":
        plain = long_frames_case(tmp_path, "B", name="plain")
        plain_lines = synth.synthesize(str(plain), "B").splitlines()
        whole = bytes.fromhex(plain_lines[tx_lines(plain_lines, phy)[1]].split()[3])
        tail = whole + inverted_fcs(whole)

        def change(data, first, count):
            return [tail.hex(), str(len(whole)), "4"]
    edit_victim(lines, phy, change)
    ok, text = run_check(tmp_path, case, lines, "B")
    assert not ok, text
    if kind != "whole":
        assert "is no underrun" in text


# ADMISSION REPLAY
JUMBO = bytes(range(256)) * 37 + bytes(128)


def replay(txs, underruns, late=None):
    offers = [(Admission(k + 1, 1_000 + 10 * k, 0, 0, k, 900 + 10 * k, "A"),
               Released(Release(k, 4, 900 + 10 * k, 900 + 10 * k + 500, "ADMITTED", 4 * (900 + 10 * k), True),
                        k, True)) for k in range(2)]
    handles = {(0, k): [(0, k)] for k in range(2)}
    out = io.StringIO()
    report = Report(out)
    counts, _ = compare_offers(4, 0, offers, [], txs, {}, [], handles, [JUMBO, JUMBO[:2000]], [[0, None]],
                               report, underruns, late)
    return counts, report, out.getvalue()


def test_replay_counts_the_underrun_apart():
    """With the ADM lines replayed, an underrun frame counts in TX_UNDERRUN, and the next frame
    may pass its deadline by the stall."""
    prefix = JUMBO[:512]
    txs = [Tx(1_100, 4, prefix + inverted_fcs(prefix), 50, (512, 4)), Tx(1_500, 4, JUMBO[:2000], 51)]
    counts, report, text = replay(txs, {50: prefix}, late=lambda cyc: 300 if cyc >= 1_050 else 0)
    assert report.failed == 0, text
    assert counts[regs.TX_UNDERRUN + 4] == 1
    assert counts[regs.TX_FRAMES + 4] == 1
    assert counts[regs.TX_BYTES + 4] == 2000

    counts, report, text = replay(txs, {50: prefix})
    assert report.failed == 1 and "left at cycle 1500, outside [910, 1410]" in text

    counts, report, text = replay(txs, {})
    assert report.failed >= 1 and counts[regs.TX_UNDERRUN + 4] == 0
