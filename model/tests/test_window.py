import random

import pytest

from conftest import (T_DEFAULT, T_MIN, TICK, W_DEFAULT, W_MIN, WINDOW, all_outputs,
                      counter, raw_frame, retag, run)


def clamp_window(value):
    return min(max(value, W_MIN), W_DEFAULT)


def window_at(t, writes):
    """W_eff(t) by the segment rule, written out from the specification."""
    current = (float("-inf"), W_DEFAULT, W_DEFAULT, False)
    segments = [current]
    for cycle, value in sorted(writes):
        start_value = segment_value(segments[-1], cycle)
        new = clamp_window(value)
        segments.append((cycle, new, start_value, new < start_value))
    for segment in reversed(segments):
        if t >= segment[0]:
            return segment_value(segment, t)
    raise AssertionError


def segment_value(segment, t):
    cycle, new, start_value, ramp = segment
    if not ramp:
        return new
    return max(new, start_value - (t - cycle) // 4)


def unique_frames(pd, times, taps=4):
    frames = []
    for index, ts in enumerate(times):
        tap = index % taps
        frames.append(pd.Frame(tap, ts, raw_frame(index, 64, tap)))
    return frames


def dues_by_data(res):
    return {out.data: out.due for out in all_outputs(res)}


def test_decrease_ramps_one_cycle_in_four(pd):
    """Specification, Due time and the window W: a decrease at cycle c gives
    W_eff(t) = max(W_new, W_start - floor((t - c) / 4)) from c on."""
    c = 1_000
    times = [999, 1_000, 1_003, 1_004, 1_100, 5_000, 372_319, 372_320, 400_000]
    expected = [93_768, 93_768, 93_768, 93_767, 93_743, 92_768, 939, 938, 938]
    frames = unique_frames(pd, times)
    res = run(pd, frames, writes=[pd.RegWrite(c, WINDOW, 938)])
    dues = dues_by_data(res)
    for frame, window in zip(frames, expected):
        assert dues[frame.data] == frame.ts + window, frame.ts


def test_increase_takes_effect_at_once(pd):
    """Specification, Due time and the window W: an increase applies from its cycle."""
    writes = [pd.RegWrite(0, WINDOW, 10_000), pd.RegWrite(500_000, WINDOW, 20_000)]
    times = [400_000, 499_999, 500_000, 500_001]
    frames = unique_frames(pd, times)
    res = run(pd, frames, writes=writes)
    dues = dues_by_data(res)
    assert [dues[f.data] for f in frames] == [410_000, 509_999, 520_000, 520_001]


@pytest.mark.parametrize("second, expected", [
    (60_000, [83_769, 83_768, 83_767, 60_000, 60_000]),
    (90_000, [83_769, 90_000, 90_000, 90_000, 90_000]),
])
def test_second_write_starts_from_current_window(pd, second, expected):
    """Specification, Due time and the window W: a write during a ramp starts its
    segment at W_eff(c) of the ramp (83,768 here) and is an increase or a decrease
    against that value, not against the register's previous value of 50,000."""
    writes = [pd.RegWrite(1_000, WINDOW, 50_000), pd.RegWrite(41_000, WINDOW, second)]
    times = [40_999, 41_000, 41_004, 136_072, 200_000]
    frames = unique_frames(pd, times)
    res = run(pd, frames, writes=writes)
    dues = dues_by_data(res)
    assert [dues[f.data] - f.ts for f in frames] == expected


def test_due_times_never_decrease(pd):
    """Specification, Due time and the window W: ts + W_eff(ts) never decreases across
    decreases and increases, so every port's due times are in order."""
    rng = random.Random(6)
    writes = [(20_000, 30_000), (60_000, 70_000), (90_000, 5_000), (180_000, 2_000),
              (300_000, 93_768), (301_000, 938)]
    times = sorted(rng.sample(range(10_000, 800_000), 3_000))
    frames = unique_frames(pd, times)
    res = run(pd, frames, writes=[pd.RegWrite(c, WINDOW, w) for c, w in writes])
    dues = dues_by_data(res)
    for frame in frames:
        if frame.data in dues:
            assert dues[frame.data] == frame.ts + window_at(frame.ts, writes), frame.ts
    for port, outs in res.ports.items():
        port_dues = [out.due for out in outs]
        assert port_dues == sorted(port_dues), port
    assert len(dues) + sum(counter(res, "RATE_DROP", p) for p in (4, 5)) == len(frames)


def test_window_clamped(pd):
    """Specification, Due time and the window W: writes outside 938 to 93,767 are
    clamped to the range."""
    writes = [pd.RegWrite(0, WINDOW, 5), pd.RegWrite(400_000, WINDOW, 120_000)]
    frames = unique_frames(pd, [399_000, 400_000])
    res = run(pd, frames, writes=writes)
    dues = dues_by_data(res)
    assert dues[frames[0].data] == 399_000 + W_MIN
    assert dues[frames[1].data] == 400_000 + W_DEFAULT


@pytest.mark.parametrize("written, effective", [(None, T_DEFAULT), (100, T_MIN), (9_000, 9_000)])
def test_deadline_is_due_plus_tick(pd, written, effective):
    """Specification, Egress admission: the deadline is ts + W_eff(ts) + T, and T is
    clamped to 1,605 to 32,767."""
    writes = [] if written is None else [pd.RegWrite(0, TICK, written)]
    frames = unique_frames(pd, [10_000, 20_000])
    res = run(pd, frames, writes=writes)
    for out in all_outputs(res):
        assert out.deadline == out.due + effective


def test_stored_due_outlives_a_window_decrease(pd):
    """Specification, Due time and the window W: the due time is computed once at the
    lookup and stored, so a later decrease does not shorten a pending entry's window."""
    original = raw_frame(20, 64, 0)
    writes = [pd.RegWrite(10_100, WINDOW, W_MIN)]
    frames = [pd.Frame(0, 10_000, original), pd.Frame(1, 10_000 + W_DEFAULT - 1, retag(original, 1))]
    res = run(pd, frames, writes=writes)
    assert [out.data for out in all_outputs(res)] == [original]
    assert counter(res, "DUP_DROP", 1) == 1


@pytest.mark.parametrize("options", [{"core_resets": [100_000]}, {"resumed": 100_000}])
def test_engine_reset_ends_the_ramp(pd, options):
    """Specification, Resets and clock loss: after an engine reset W is the register's
    value at once, so a decrease written 99,000 cycles earlier no longer ramps."""
    writes = [pd.RegWrite(1_000, WINDOW, 938)]
    frames = unique_frames(pd, [110_000, 120_000, 500_000])
    res = run(pd, frames, writes=writes, **options)
    dues = dues_by_data(res)
    assert [dues[f.data] - f.ts for f in frames] == [938, 938, 938]

    ramped = dues_by_data(run(pd, frames, writes=writes))
    assert ramped[frames[0].data] - frames[0].ts == 93_768 - 109_000 // 4


def test_write_after_engine_reset_ramps_from_register_value(pd):
    """Specification, Resets and clock loss: a decrease written after the reset ramps from
    the value that the reset loaded."""
    writes = [pd.RegWrite(1_000, WINDOW, 50_000), pd.RegWrite(104_000, WINDOW, 938)]
    frames = unique_frames(pd, [103_000, 104_004, 110_000])
    res = run(pd, frames, writes=writes, resumed=100_000)
    dues = dues_by_data(res)
    assert [dues[f.data] - f.ts for f in frames] == [50_000, 49_999, 48_500]
