import pytest

from pdmodel import caseio, gen, regs, synth, untracked
from pdmodel.engine import Engine, Frame


@pytest.fixture(scope="module")
def cases(tmp_path_factory):
    folder = tmp_path_factory.mktemp("rate_untracked")
    paths = {}
    for variant in ("A", "B"):
        paths[variant] = folder / ("rate_untracked-%s.case" % variant)
        paths[variant].write_text(gen.generate("rate_untracked", variant))
    return paths


def model_trace(case_path, variant, path):
    """The synthesized trace with an ADM line for every release, as the RTL writes them."""
    text = synth.synthesize(str(case_path), variant)
    path.write_text(text)
    trace = caseio.read_trace(str(path))
    placed = caseio.place_frames(caseio.read_case(str(case_path)), {})
    frames, records = [], []
    for tap in regs.variant_taps(variant):
        for frame, rec in zip([f for f in placed if f.phy == tap], [r for r in trace.recs if r.tap == tap]):
            frames.append(Frame(tap, caseio.unwrap(rec.cyc, rec.ts), frame.data))
            records.append(rec)
    lines = text.splitlines()
    done = lines.pop()
    for release in Engine(variant).run(frames).releases:
        rec = records[release.frame]
        port = regs.variant_tools(variant).index(release.phy)
        lines.append("ADM %d %d %d %d %d A" % (release.due + 200, port, rec.tap, rec.rec,
                                               release.due % (1 << regs.TIME_BITS)))
    path.write_text("\n".join(lines + [done]) + "\n")
    return path


def check_output(case_path, trace_path, variant):
    lines = []

    class Out:
        def write(self, text):
            lines.append(text)

    ok = untracked.check(str(case_path), str(trace_path), variant, out=Out())
    return ok, "".join(lines)


@pytest.mark.parametrize("variant", ["A", "B"])
def test_rate_untracked_runs_every_tap_at_line_rate(cases, variant):
    case = caseio.read_case(str(cases[variant]))
    assert not case.writes and not case.clocks and not case.resets
    for tap in regs.variant_taps(variant):
        frames = [f for f in caseio.place_frames(case, {}) if f.phy == tap]
        assert all(len(f.data) == 64 for f in frames)
        assert frames[-1].eof - frames[0].start > 2_600_000
        # aimed copies and repeats trail the background, so the share is taken over its span
        span = [f for f in frames if f.start < gen.T0 + 2_600_000]
        busy = sum(f.eof - f.start + 12 * case.byte_ns(tap) for f in span)
        assert busy / (span[-1].eof + 12 * case.byte_ns(tap) - span[0].start) > 0.98


@pytest.mark.parametrize("variant", ["A", "B"])
def test_rate_untracked_leaves_frames_untracked_at_both_steps(cases, variant):
    """Stamped three cycles after the EOF, the model leaves a clear number of frames untracked
    at each step, lets copies pass, and never runs out of wheel slots."""
    case = caseio.read_case(str(cases[variant]))
    frames = sorted(case.frames, key=lambda f: f.eof)
    stamped = [Frame(f.phy, int(f.eof * regs.CYCLES_PER_NS) + 3, f.data) for f in frames]
    result = Engine(variant).run(stamped)
    steps = list(result.table["untracked_step"].values())
    assert steps.count(2) >= gen.UNTRACKED_FLOOR
    assert steps.count(4) >= gen.UNTRACKED_FLOOR
    survivors = {i for i, due in enumerate(result.dues) if due is not None}
    assert untracked.copies_passed(survivors, [f.tap for f in stamped], result.digests) > 0
    assert result.counters[regs.WHEEL_FULL] == 0
    assert sum(result.counters[regs.UNTRACKED + tap] for tap in regs.variant_taps(variant)) == len(steps)


def test_copies_passed_counts_survivors_beyond_the_busiest_tap():
    # digest 7: sent twice on tap 0 and twice on tap 1, three survivors; digest 9: one frame
    taps = [0, 1, 0, 1, 2]
    digests = [7, 7, 7, 7, 9]
    assert untracked.copies_passed({0, 1, 2, 4}, taps, digests) == 1
    assert untracked.copies_passed({0, 2, 4}, taps, digests) == 0


def test_untracked_check_passes_on_a_model_trace(cases, tmp_path):
    trace = model_trace(cases["B"], "B", tmp_path / "b.trace")
    ok, text = check_output(cases["B"], trace, "B")
    assert ok, text
    assert "untracked: PASS" in text


def test_untracked_check_fails_on_a_changed_counter(cases, tmp_path):
    trace = model_trace(cases["B"], "B", tmp_path / "b.trace")
    index = regs.UNTRACKED + 2
    lines = trace.read_text().splitlines()
    for k, line in enumerate(lines):
        fields = line.split()
        if fields[:2] == ["CNT", str(index)]:
            lines[k] = "CNT %d %d" % (index, int(fields[2]) + 1)
    trace.write_text("\n".join(lines) + "\n")
    ok, text = check_output(cases["B"], trace, "B")
    assert not ok
    assert "FAIL UNTRACKED[2] is" in text


def test_untracked_check_fails_on_a_missing_unt_line(cases, tmp_path):
    trace = model_trace(cases["B"], "B", tmp_path / "b.trace")
    lines = trace.read_text().splitlines()
    first = next(k for k, line in enumerate(lines) if line.startswith("UNT "))
    del lines[first]
    trace.write_text("\n".join(lines) + "\n")
    ok, text = check_output(cases["B"], trace, "B")
    assert not ok
    assert "not in the RTL" in text


def test_untracked_check_fails_with_nothing_untracked(tmp_path):
    case = tmp_path / "a_skew.case"
    case.write_text(gen.generate("skew", "A"))
    trace = model_trace(case, "A", tmp_path / "a_skew.trace")
    ok, text = check_output(case, trace, "A")
    assert not ok
    assert "FAIL the model leaves no frame untracked at lookup step 2" in text
    assert "FAIL the model leaves no frame untracked at lookup step 4" in text


def test_untracked_check_fails_without_adm_lines(cases, tmp_path):
    trace = tmp_path / "b.trace"
    trace.write_text(synth.synthesize(str(cases["B"]), "B"))
    ok, text = check_output(cases["B"], trace, "B")
    assert not ok
    assert "no ADM lines" in text
