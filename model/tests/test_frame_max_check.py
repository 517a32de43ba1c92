import io

import pytest

from pdmodel import gen, regs, synth
from pdmodel.caseio import FrameLimit, HostWrite
from pdmodel.check import check
from pdmodel.packets import random_packet

FRAME_NS = 30_000


def sized_case(tmp_path, variant, lengths, writes, name):
    """Unique frames of the given lengths on tap 0 from 200 us on, after host writes (t, addr, value)."""
    builder = gen.CaseBuilder(variant)
    rng = gen.new_rng(2, "frame_max" + variant)
    for t, addr, value in writes:
        builder.write(t, addr, value)
    for k, length in enumerate(lengths):
        builder.packet(200_000 + FRAME_NS * k, builder.taps[0], random_packet(rng, length=length))
    path = tmp_path / ("%s_%s.case" % (variant.lower(), name))
    path.write_text(builder.text("test"))
    return path


def run_check(tmp_path, case, lines, variant):
    trace = tmp_path / "frame_max.trace"
    trace.write_text("\n".join(lines) + "\n")
    out = io.StringIO()
    return check(str(case), str(trace), variant, out=out), out.getvalue()


def stopped_write(value):
    control = regs.RESET_VALUES[regs.CONTROL]
    return [(150_000, regs.CONTROL, control & ~regs.CONTROL_INGEST_EN), (160_000, regs.FRAME_MAX, value),
            (170_000, regs.CONTROL, control)]


def rec_fields(lines, length):
    return [k for k, line in enumerate(lines) if line.startswith("REC ") and line.split()[5] == str(length)]


def test_limit_follows_accepted_writes():
    writes = [HostWrite(t, addr, value) for t, addr, value in stopped_write(2_000)]
    writes.append(HostWrite(180_000, regs.FRAME_MAX, 1_518))
    limit = FrameLimit(writes, 10_000)
    assert limit.candidates(100_000) == [9_600]
    assert limit.candidates(165_000) == [9_600, 2_000]
    assert limit.candidates(175_000) == [2_000]
    assert limit.candidates(500_000) == [2_000]
    assert [w.t for w in limit.refused] == [180_000]


@pytest.mark.parametrize("variant", ["A", "B"])
def test_frames_judged_by_written_limit(tmp_path, variant):
    """FRAME_MAX written to 1,518 with ingest stopped: a 1,518-byte frame is good and the 1,519
    and 9,600-byte frames are length errors. A REC line that calls the 1,519-byte frame good fails."""
    lengths = [1_518, 1_519, 9_600, 64]
    case = sized_case(tmp_path, variant, lengths, stopped_write(regs.FRAME_MAX_LOW), "low")
    lines = synth.synthesize(str(case), variant).splitlines()
    recs = {length: lines[rec_fields(lines, length)[0]].split() for length in lengths}
    assert [recs[length][8] for length in lengths] == ["1", "0", "0", "1"]
    ok, text = run_check(tmp_path, case, lines, variant)
    assert ok, text

    at = rec_fields(lines, 1_519)[0]
    fields = lines[at].split()
    fields[7:9] = ["1", "1"]
    lines[at] = " ".join(fields)
    ok, text = run_check(tmp_path, case, lines, variant)
    assert not ok
    assert "REC len_ok 1 fcs_ok 1, model 0 0" in text


@pytest.mark.parametrize("variant", ["A", "B"])
def test_refused_write_leaves_the_limit(tmp_path, variant):
    """A FRAME_MAX write while INGEST_EN is set is refused, so a 9,600-byte frame stays good."""
    case = sized_case(tmp_path, variant, [9_600, 9_601], [(160_000, regs.FRAME_MAX, regs.FRAME_MAX_LOW)],
                      "refused")
    lines = synth.synthesize(str(case), variant).splitlines()
    assert [lines[rec_fields(lines, n)[0]].split()[8] for n in (9_600, 9_601)] == ["1", "0"]
    ok, text = run_check(tmp_path, case, lines, variant)
    assert ok, text
    assert "FRAME_MAX write of 1518 at 160000 ns is refused" in text

    # checked as if the write had taken effect
    accepted = sized_case(tmp_path, variant, [9_600, 9_601], stopped_write(regs.FRAME_MAX_LOW), "accepted")
    ok, text = run_check(tmp_path, accepted, lines, variant)
    assert not ok


@pytest.mark.parametrize("variant", ["A", "B"])
def test_saturated_length_in_rec(tmp_path, variant):
    """A frame over 16,383 bytes has len 16,383 in its record and in RX_BYTES."""
    case = sized_case(tmp_path, variant, [16_400, 64], [], "long")
    lines = synth.synthesize(str(case), variant).splitlines()
    assert rec_fields(lines, 16_383)
    ok, text = run_check(tmp_path, case, lines, variant)
    assert ok, text
