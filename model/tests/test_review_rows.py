import math

import pytest

from conftest import D, T_MAX, W_DEFAULT, W_MIN

from pdmodel import caseio, gen, regs, synth
from pdmodel.check import check
from pdmodel.digest import digest
from pdmodel.engine import Engine, Frame

NS = 32 / 3
HOLD_CYCLES = 4096


def write_case(tmp_path, scenario, variant):
    path = tmp_path / ("%s_%s.case" % (variant.lower(), scenario))
    path.write_text(gen.generate(scenario, variant))
    return path


def cycles(ns):
    return int(ns * 3 / 32)


def model_run(case, variant, writes=()):
    """The model on the case's frames, each stamped three cycles after its EOF."""
    frames = sorted(case.frames, key=lambda f: f.eof)
    stamped = [Frame(f.phy, cycles(f.eof) + 3, f.data, f.error) for f in frames]
    return Engine(variant).run(stamped, reg_writes=list(writes))


def writes_to(case, addr):
    return [w for w in case.writes if w.addr == addr]


def ingest_at(case, t):
    value = regs.RESET_VALUES[regs.CONTROL]
    for write in sorted(writes_to(case, regs.CONTROL), key=lambda w: w.t):
        if write.t <= t:
            value = write.value
    return bool(value & regs.CONTROL_INGEST_EN)


def pairs_by_digest(case):
    groups = {}
    for frame in case.frames:
        groups.setdefault(digest(frame.data), []).append(frame)
    return [sorted(group, key=lambda f: f.start) for group in groups.values() if len(group) > 1]


# READ EXPECTATIONS

@pytest.mark.parametrize("scenario,variant", [
    ("release_race", "A"), ("release_race", "B"), ("replace_expiry", "B"), ("debug_read", "A"),
    ("debug_read", "B"), ("window_writes", "A"), ("window_writes", "B"), ("rx_rejoin", "A"),
    ("rx_rejoin", "B")])
def test_case_passes_on_a_model_trace(tmp_path, scenario, variant):
    """A trace that agrees with the model passes, expected read values included."""
    case = write_case(tmp_path, scenario, variant)
    trace = tmp_path / "model.trace"
    trace.write_text(synth.synthesize(str(case), variant))
    report = tmp_path / "report.txt"
    with open(report, "w") as out:
        ok = check(str(case), str(trace), variant, out=out)
    assert ok, report.read_text()


def test_wrong_read_value_fails(tmp_path):
    """A debug write that was not refused fails the check at the line that expects the refusal."""
    case = write_case(tmp_path, "debug_read", "A")
    lines = synth.synthesize(str(case), "A").splitlines()
    refused = [k for k, line in enumerate(lines) if line.startswith("RD ") and line.split()[2:] == ["64", "2"]]
    assert refused
    fields = lines[refused[0]].split()
    lines[refused[0]] = " ".join(fields[:3] + ["0"])
    trace = tmp_path / "bad.trace"
    trace.write_text("\n".join(lines) + "\n")
    report = tmp_path / "report.txt"
    with open(report, "w") as out:
        ok = check(str(case), str(trace), "A", out=out)
    text = report.read_text()
    assert not ok
    assert "returned 00000000, expected 00000002 under mask 00000002" in text


def test_missing_read_fails(tmp_path):
    case = write_case(tmp_path, "window_writes", "B")
    lines = [line for line in synth.synthesize(str(case), "B").splitlines() if not line.startswith("RD ")]
    trace = tmp_path / "short.trace"
    trace.write_text("\n".join(lines) + "\n")
    report = tmp_path / "report.txt"
    with open(report, "w") as out:
        assert not check(str(case), str(trace), "B", out=out)
    assert "no RD line to compare with the expected value" in report.read_text()


def test_expectation_needs_both_fields(tmp_path):
    path = tmp_path / "bad.case"
    path.write_text("R 100000 0010 0001ffff\nEND 200000\n")
    case = caseio.read_case(str(path))
    assert case.errors and "cannot parse" in case.errors[0]


def test_expected_value_inside_mask():
    builder = gen.CaseBuilder("A")
    with pytest.raises(ValueError):
        builder.read(100_000, regs.WINDOW, (0xFF, 0x100))


# RACES

@pytest.mark.parametrize("variant", ["A", "B"])
def test_release_race_copies_land_on_due(tmp_path, variant):
    """Each copy starts exactly W_MAX + k cycles after its original, k from -3 to 3, and the
    same length means its EOF, and so its timestamp, is as far from the original's."""
    case = caseio.read_case(str(write_case(tmp_path, "release_race", variant)))
    offsets = []
    for original, copy in pairs_by_digest(case):
        assert len(original.data) == len(copy.data)
        distance = (copy.eof - original.eof) * 3 / 32 - W_DEFAULT
        assert abs(distance - round(distance)) < 0.15
        offsets.append(round(distance))
    assert sorted(offsets) == [-3, -2, -1, -1, 0, 0, 0, 1, 2, 3]


def test_replace_expiry_copies_land_near_due(tmp_path):
    case = caseio.read_case(str(write_case(tmp_path, "replace_expiry", "B")))
    offsets = []
    for group in pairs_by_digest(case):
        distance = (group[-1].eof - group[0].eof) * 3 / 32 - W_DEFAULT
        if abs(distance) < 10:
            offsets.append(round(distance))
    assert sorted(offsets) == [-4, -3, -2, -1, -1, -1, 0, 0, 1, 2]


@pytest.mark.parametrize("scenario,variant", [("release_race", "A"), ("release_race", "B"),
                                              ("replace_expiry", "B")])
def test_window_lowered_between_originals_and_copies(tmp_path, scenario, variant):
    """W falls only after every original has its timestamp, so their due times stay W_MAX away."""
    case = caseio.read_case(str(write_case(tmp_path, scenario, variant)))
    (write,) = writes_to(case, regs.WINDOW)
    assert regs.stored_value(regs.WINDOW, write.value) == W_MIN
    groups = pairs_by_digest(case)
    assert max(group[0].eof for group in groups) + 2_000 < write.t
    aimed = [group[-1] for group in groups if group[-1].start - group[0].start > 900_000]
    assert len(aimed) >= 10
    assert write.t + 500_000 < min(copy.start for copy in aimed)


def test_release_race_outcomes_in_model(tmp_path):
    """Copies before the due time are dropped and copies at or after it are new first copies."""
    case = caseio.read_case(str(write_case(tmp_path, "release_race", "A")))
    write = writes_to(case, regs.WINDOW)[0]
    result = model_run(case, "A", [(cycles(write.t), regs.WINDOW, write.value)])
    dups = sum(result.counters[regs.DUP_DROP + tap] for tap in range(4))
    survivors = sum(result.counters[regs.SURVIVORS + tap] for tap in range(4))
    assert (dups, survivors) == (4, 16)


# R6

@pytest.mark.parametrize("variant", ["A", "B"])
def test_debug_write_refused_in_traffic_accepted_idle(tmp_path, variant):
    case = caseio.read_case(str(write_case(tmp_path, "debug_read", variant)))
    commands = [w for w in writes_to(case, regs.DBG_CMD) if w.value & 2]
    assert len(commands) == 3
    refused, accepted = commands[0], commands[1:]
    assert ingest_at(case, refused.t)
    assert any(f.start < refused.t < f.start + W_DEFAULT * NS for f in case.frames)
    last_due = max(f.eof for f in case.frames) + (W_DEFAULT + D) * NS
    for write in accepted:
        assert not ingest_at(case, write.t)
        assert write.t > last_due + 20_000


@pytest.mark.parametrize("variant", ["A", "B"])
def test_debug_location_holds_the_first_frame(tmp_path, variant):
    """The frame at the debug location has its subtable 0 bucket to itself, so it takes way 0,
    and a copy after the refused write would pass if that write had cleared it."""
    case = caseio.read_case(str(write_case(tmp_path, "debug_read", variant)))
    location = writes_to(case, regs.DBG_LOC)[0].value
    assert location & 3 == 0 and location >> 12 == 0
    owners = [f for f in case.frames if digest(f.data) & 0x3FF == location >> 2 & 0x3FF]
    first = min(owners, key=lambda f: f.start)
    earlier = [f for f in case.frames if f.start < first.start and digest(f.data) & 0x3FF == location >> 2]
    assert not earlier
    refused = [w for w in writes_to(case, regs.DBG_CMD) if w.value == 2][0]
    copies = [f for f in owners if f is not first and digest(f.data) == digest(first.data)]
    assert copies and all(refused.t < f.start < first.eof + W_DEFAULT * NS for f in copies)


# F1

@pytest.mark.parametrize("variant", ["A", "B"])
def test_window_written_twice_with_ingest_off(tmp_path, variant):
    case = caseio.read_case(str(write_case(tmp_path, "window_writes", variant)))
    first, second = writes_to(case, regs.WINDOW)
    assert not ingest_at(case, first.t) and not ingest_at(case, second.t)
    assert second.t - first.t < D * NS
    assert not case.frames
    reads = [k for k, (t, addr) in enumerate(case.reads) if addr == regs.WINDOW]
    expects = {k: value for k, _, _, _, value in case.expects}
    assert case.reads[reads[0]][0] > second.t
    assert expects[reads[0]] == regs.stored_value(regs.WINDOW, second.value)


# F2

def queued_peak(result, phy):
    """Most admitted frames waiting at once between their due time and their wire start."""
    events = []
    for release in result.releases:
        if release.phy == phy and release.outcome == "ADMITTED":
            events.append((release.due, 1))
            events.append((release.virtual_start_q // 4, -1))
    depth = peak = 0
    for _, step in sorted(events):
        depth += step
        peak = max(peak, depth)
    return peak


@pytest.mark.parametrize("variant", ["A", "B"])
def test_max_tick_queue_stays_under_512_descriptors(tmp_path, variant):
    """Specification, Descriptor FIFO: at the largest T of 30,500 a port holds at most 478
    minimum frames, fewer than 512 entries."""
    case = caseio.read_case(str(write_case(tmp_path, "max_tick", variant)))
    (tick,) = writes_to(case, regs.TICK)
    assert regs.stored_value(regs.TICK, tick.value) == T_MAX
    result = model_run(case, variant, [(cycles(tick.t), regs.TICK, tick.value)]
                       + [(cycles(w.t), w.addr, w.value) for w in writes_to(case, regs.CONTROL)])
    phy = 4 if variant == "A" else 5
    assert 470 <= queued_peak(result, phy) < 512
    assert result.counters[regs.RATE_DROP + phy] > 0
    assert sum(result.counters[regs.SURVIVORS + tap] for tap in range(5)) == len({digest(f.data) for f in case.frames})


def queued_over(result, phy, depth):
    """Intervals in which more than depth admitted frames wait."""
    events = []
    for release in result.releases:
        if release.phy == phy and release.outcome == "ADMITTED":
            events.append((release.due, 1))
            events.append((release.virtual_start_q // 4, -1))
    spans, count, since = [], 0, None
    for time, step in sorted(events):
        count += step
        if count > depth and since is None:
            since = time
        elif count <= depth and since is not None:
            spans.append((since, time))
            since = None
    return spans


@pytest.mark.parametrize("variant", ["A", "B"])
def test_max_tick_lookups_while_queue_full(tmp_path, variant):
    """Copies are looked up while the queue stands at its peak, so a descriptor FIFO that held
    back releases would hold back these lookups too."""
    case = caseio.read_case(str(write_case(tmp_path, "max_tick", variant)))
    writes = [(cycles(w.t), w.addr, w.value) for w in case.writes if w.addr in (regs.TICK, regs.CONTROL)]
    result = model_run(case, variant, writes)
    phy = 4 if variant == "A" else 5
    spans = queued_over(result, phy, 470)
    full_from, full_to = spans[0][0], spans[-1][1]
    stamped = sorted(cycles(f.eof) + 3 for f in case.frames)
    matched = len([i for i, reason in result.drops if reason in ("DUP_DROP", "REPLACED")])
    during = sum(1 for ts in stamped[-matched:] if full_from <= ts < full_to)
    assert matched and during >= 200


# F7

@pytest.mark.parametrize("variant", ["A", "B"])
def test_rejoin_hold_frames_expected_as_drops(tmp_path, variant):
    case = caseio.read_case(str(write_case(tmp_path, "rx_rejoin", variant)))
    (stop, phy, _), (restart, _, _) = sorted(case.clocks)
    hold_end = restart + HOLD_CYCLES * NS
    frames = [f for f in case.frames if f.phy == phy]
    assert not [f for f in frames if stop - 1_000 < f.eof and f.start < restart + 1_000]
    assert not [f for f in frames if hold_end - 6_000 < f.start < hold_end + 15_000]
    held = [f for f in frames if restart < f.start < hold_end]
    assert len(held) > 50
    spacing = [b.start - a.start for a, b in zip(held, held[1:])]
    assert max(spacing) < 700
    expects = {case.reads[k][1]: value for k, _, _, _, value in case.expects}
    base = regs.COUNTER_BASE
    assert expects[base + 8 * (regs.RX_SOF_DROP + phy)] == len(held)
    assert expects[base + 8 * (regs.RX_FRAMES + phy)] == len(frames)
    (snapshot,) = case.snapshots
    assert max(f.eof for f in frames) + 5_000 < snapshot


# F8

def test_w_step_full_steps_at_full_load(tmp_path):
    """Variant B: the table holds a window of line-rate frames when W falls, and frames from the
    ramp fall due at 4/3 of the arrival rate while lookups still run at line rate."""
    case = caseio.read_case(str(write_case(tmp_path, "w_step_full", "B")))
    (step,) = writes_to(case, regs.WINDOW)
    c = cycles(step.t)
    result = model_run(case, "B", [(c, regs.WINDOW, step.value)])
    dues = sorted(d for d in result.dues if d is not None)
    arrivals = sorted(cycles(f.eof) for f in case.frames)
    live = sum(1 for f in case.frames if step.t - W_DEFAULT * NS < f.eof < step.t)
    assert live > 0.97 * 5 * 1488
    start = c + W_DEFAULT + 2_000
    span = 20_000
    releases = sum(1 for d in dues if start <= d < start + span)
    lookups = sum(1 for a in arrivals if start <= a < start + span)
    assert releases / lookups == pytest.approx(4 / 3, rel=0.02)
    assert (releases + lookups) / span * 93.75 > 17.0


# R13

@pytest.mark.parametrize("variant", ["A", "B"])
def test_rate_max_fills_every_tap(tmp_path, variant):
    case = caseio.read_case(str(write_case(tmp_path, "rate_max", variant)))
    taps = regs.variant_taps(variant)
    for tap in taps:
        frames = [f for f in case.frames if f.phy == tap]
        assert all(1518 <= len(f.data) <= 1522 for f in frames)
        busy = sum(f.eof - f.start + 12 * 8 for f in frames)
        assert busy / (frames[-1].eof - frames[0].start) > 0.99
    groups = pairs_by_digest(case)
    assert all(len(group) == 2 and group[0].phy != group[1].phy for group in groups)
    assert 2 * len(groups) > 0.75 * len(case.frames)
    assert math.isclose(sum(1 for g in groups if abs(g[1].start - g[0].start - 100_000) < 13_000),
                        len(groups), rel_tol=0.02)
