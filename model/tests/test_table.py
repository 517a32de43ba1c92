import random

import pytest

from conftest import (PREFERENCE, W_DEFAULT, all_outputs, bucket_digest, counter,
                      craft_frame, ipv4_frame, raw_frame, retag, run, select_ref, tap_of)

START = 10_000
DUE = START + W_DEFAULT


# ORDERING RULE
@pytest.mark.parametrize("variant", ["A", "B"])
def test_copy_at_due_is_new_first_copy(pd, variant):
    """Specification, Time and the ordering rule: at equal key the release goes first,
    so a copy whose ts equals its original's due misses and is a new first copy."""
    original = raw_frame(1, tap=0)
    copy = retag(original, 1)
    res = run(pd, [pd.Frame(0, START, original), pd.Frame(1, DUE, copy)], variant)
    outs = all_outputs(res)
    assert [out.data for out in outs] == [original, copy]
    assert [out.due for out in outs] == [DUE, DUE + W_DEFAULT]
    assert counter(res, "SURVIVORS", 0) == counter(res, "SURVIVORS", 1) == 1
    assert counter(res, "DUP_DROP", 1) == 0
    assert counter(res, "REPLACED", 1) == 0


@pytest.mark.parametrize("variant", ["A", "B"])
def test_copy_one_cycle_before_due_is_caught(pd, variant):
    """Specification, Time and the ordering rule: a copy at due - 1 still finds the
    entry. Variant A drops it, variant B (tap 1 outranks tap 0) replaces the held copy
    and the slot keeps the original due."""
    original = raw_frame(1, tap=0)
    copy = retag(original, 1)
    res = run(pd, [pd.Frame(0, START, original), pd.Frame(1, DUE - 1, copy)], variant)
    outs = all_outputs(res)
    assert len(outs) == 1
    assert outs[0].due == DUE
    if variant == "A":
        assert outs[0].data == original
        assert counter(res, "DUP_DROP", 1) == 1
    else:
        assert outs[0].data == copy
        assert counter(res, "REPLACED", 1) == 1
        assert counter(res, "DUP_DROP", 1) == 0
    assert counter(res, "SURVIVORS", 1) == 0


@pytest.mark.parametrize("variant", ["A", "B"])
def test_equal_timestamps_lower_tap_first(pd, variant):
    """Specification, Time and the ordering rule: among lookups of equal key the lower
    tap goes first, whatever order the frames are given in."""
    original = raw_frame(2, tap=0)
    copy = retag(original, 2)
    res = run(pd, [pd.Frame(2, START, copy), pd.Frame(0, START, original)], variant)
    outs = all_outputs(res)
    assert len(outs) == 1
    assert counter(res, "SURVIVORS", 0) == 1
    if variant == "A":
        assert outs[0].data == original
        assert counter(res, "DUP_DROP", 2) == 1
    else:
        assert outs[0].data == copy
        assert counter(res, "REPLACED", 2) == 1


def test_input_order_does_not_matter(pd):
    """Specification, Time and the ordering rule: operations are applied in (key, class,
    tap) order, so the result cannot depend on the order of the frame list."""
    rng = random.Random(5)
    frames = []
    for slot in rng.sample(range(2_000), 60):
        data = raw_frame(rng.randrange(8), 64 + rng.randrange(200), tap=0)
        tap = rng.randrange(4)
        frames.append(pd.Frame(tap, START + 300 * slot, retag(data, tap)))
    first = run(pd, frames)
    shuffled = list(frames)
    rng.shuffle(shuffled)
    second = run(pd, shuffled)
    for port in (4, 5):
        assert ([(o.data, o.due) for o in first.ports.get(port, [])]
                == [(o.data, o.due) for o in second.ports.get(port, [])])
    assert first.counters == second.counters


def test_survivors_leave_in_first_arrival_order(pd):
    """Specification, Due time and the window W: due times are in ring order, so a
    port's frames leave in order of due, and at equal due in lookup order."""
    frames = [pd.Frame(tap, START + 500 * (index // 4), raw_frame(index, 64, tap))
              for index, tap in zip(range(40), [3, 1, 0, 2] * 10)]
    res = run(pd, frames)
    outs = res.ports[4]
    assert len(outs) == 40
    assert [out.due for out in outs] == sorted(out.due for out in outs)
    taps = [tap_of(out.data) for out in outs]
    assert taps == [0, 1, 2, 3] * 10


# POLICY
def test_variant_a_keeps_first_copy(pd):
    """Specification, Pending table (lookup step 7): in variant A the first copy is kept
    and later copies from other taps are freed and counted."""
    first = ipv4_frame(ttl=60, length=300, tap=2)
    later = [ipv4_frame(ttl=64, length=300, tap=0), ipv4_frame(ttl=59, length=300, tap=3)]
    frames = [pd.Frame(2, START, first), pd.Frame(0, START + 500, later[0]),
              pd.Frame(3, START + 1000, later[1])]
    res = run(pd, frames, "A")
    outs = all_outputs(res)
    assert [out.data for out in outs] == [first]
    assert list(res.ports[4 + select_ref(first)]) == outs
    assert counter(res, "SURVIVORS", 2) == 1
    assert counter(res, "DUP_DROP", 0) == counter(res, "DUP_DROP", 3) == 1
    assert sum(counter(res, "REPLACED", tap) for tap in range(4)) == 0


def test_variant_b_replaces_by_rank(pd):
    """Specification, Pending table (lookup step 7): in variant B a copy from a tap of
    higher rank replaces the held copy, one of lower rank is dropped, and the slot keeps
    its due time. The reset PREFERENCE gives tap t rank t."""
    held = raw_frame(7, 200, tap=1)
    frames = [pd.Frame(1, START, held), pd.Frame(3, START + 300, retag(held, 3)),
              pd.Frame(2, START + 600, retag(held, 2)), pd.Frame(4, START + 900, retag(held, 4)),
              pd.Frame(0, START + 1200, retag(held, 0))]
    res = run(pd, frames, "B")
    outs = all_outputs(res)
    assert not any(res.ports[port] for port in res.ports if port != 5)
    assert [out.data for out in outs] == [retag(held, 4)]
    assert outs[0].due == DUE
    assert counter(res, "SURVIVORS", 1) == 1
    assert counter(res, "REPLACED", 3) == counter(res, "REPLACED", 4) == 1
    assert counter(res, "DUP_DROP", 2) == counter(res, "DUP_DROP", 0) == 1
    assert counter(res, "DOUBLE_FREE") == 0


def test_variant_b_equal_rank_does_not_replace(pd):
    """Specification, Pending table (lookup step 7): replacement needs a strictly higher
    rank, so a copy from a tap of equal rank is dropped."""
    held = raw_frame(8, 100, tap=1)
    ranks = [0, 2, 1, 2, 0]
    value = sum(rank << (3 * tap) for tap, rank in enumerate(ranks))
    res = run(pd, [pd.Frame(1, START, held), pd.Frame(3, START + 200, retag(held, 3))], "B",
              writes=[pd.RegWrite(0, PREFERENCE, value)])
    outs = all_outputs(res)
    assert [out.data for out in outs] == [held]
    assert counter(res, "DUP_DROP", 3) == 1
    assert counter(res, "REPLACED", 3) == 0


def test_variant_b_preference_register(pd):
    """Specification, Pending table (lookup step 7) and interface, PREFERENCE: a written
    rank order reverses the reset one."""
    held = raw_frame(9, 100, tap=3)
    ranks = [4, 3, 2, 1, 0]
    value = sum(rank << (3 * tap) for tap, rank in enumerate(ranks))
    frames = [pd.Frame(3, START, held), pd.Frame(4, START + 200, retag(held, 4)),
              pd.Frame(0, START + 400, retag(held, 0))]
    res = run(pd, frames, "B", writes=[pd.RegWrite(0, PREFERENCE, value)])
    assert [out.data for out in all_outputs(res)] == [retag(held, 0)]
    assert counter(res, "DUP_DROP", 4) == 1
    assert counter(res, "REPLACED", 0) == 1


def test_variant_b_replaced_buffer_freed_once(pd):
    """Specification, Records and reclaim: the replaced buffer is freed by the table and
    counted in REPLACED, never sent and never freed again."""
    frames = []
    for index in range(20):
        data = raw_frame(100 + index, 64 + index, tap=0)
        frames.append(pd.Frame(0, START + 200 * index, data))
        frames.append(pd.Frame(2, START + 200 * index + 50, retag(data, 2)))
        frames.append(pd.Frame(1, START + 200 * index + 100, retag(data, 1)))
    res = run(pd, frames, "B")
    outs = all_outputs(res)
    assert [tap_of(out.data) for out in outs] == [2] * 20
    assert counter(res, "REPLACED", 2) == 20
    assert counter(res, "DUP_DROP", 1) == 20
    assert counter(res, "SURVIVORS", 0) == 20
    assert counter(res, "ADMITTED", 5) == 20
    assert counter(res, "DOUBLE_FREE") == 0


def test_variant_b_replacement_meets_expiry(pd):
    """Specification, Time and the ordering rule: a higher-rank copy at exactly the
    held copy's due meets a released entry, so it does not replace and is sent as a
    new packet after the original."""
    held = raw_frame(10, 100, tap=0)
    res = run(pd, [pd.Frame(0, START, held), pd.Frame(4, DUE, retag(held, 4))], "B")
    assert [out.data for out in all_outputs(res)] == [held, retag(held, 4)]
    assert counter(res, "REPLACED", 4) == 0
    assert counter(res, "SURVIVORS", 4) == 1


# SAME-TAP REPEATS
@pytest.mark.parametrize("variant", ["A", "B"])
def test_same_tap_repeats_are_distinct_packets(pd, variant):
    """Specification, Pending table (lookup steps 4 to 6): a frame from a tap that every
    live frame of its digest already has is a new packet, so identical frames on one tap
    each survive, and each is matched by one copy from another tap."""
    data = raw_frame(11, 80, tap=0)
    frames = [pd.Frame(0, START, data), pd.Frame(0, START + 5_000, data)]
    frames += [pd.Frame(1, START + 20_000 + 1_000 * k, retag(data, 1)) for k in range(3)]
    res = run(pd, frames, variant)
    assert counter(res, "SURVIVORS", 0) == 2
    assert counter(res, "SURVIVORS", 1) == 1
    if variant == "A":
        assert counter(res, "DUP_DROP", 1) == 2
        assert [tap_of(out.data) for out in all_outputs(res)] == [0, 0, 1]
    else:
        assert counter(res, "REPLACED", 1) == 2
        assert [tap_of(out.data) for out in all_outputs(res)] == [1, 1, 1]
    assert [out.due for out in all_outputs(res)] == [DUE, DUE + 5_000, START + 22_000 + W_DEFAULT]


def test_copy_tap_repeat_matches_other_entry(pd):
    """Specification, Pending table (lookup steps 4 and 5): a repeat on the copy's tap
    finds every live frame matched by that tap and becomes a second frame, and a later
    repeat on the first tap matches that second frame."""
    data = raw_frame(12, 80, tap=0)
    frames = [pd.Frame(0, START, data), pd.Frame(1, START + 1_000, retag(data, 1)),
              pd.Frame(1, START + 2_000, retag(data, 1)), pd.Frame(0, START + 3_000, data)]
    res = run(pd, frames, "A")
    assert [tap_of(out.data) for out in all_outputs(res)] == [0, 1]
    assert counter(res, "DUP_DROP", 1) == 1
    assert counter(res, "DUP_DROP", 0) == 1


def test_copy_matches_oldest_unmatched_frame(pd):
    """Specification, Pending table (lookup step 5): five repeats on tap 0 form one
    chain, and a sixth joins it after the first has left. A tap 1 copy matches the oldest
    live frame that tap 1 has not matched, the second, so in variant B that frame's
    handle is replaced and the sixth frame is sent as it came."""
    data = raw_frame(13, 90, tap=0)
    frames = [pd.Frame(0, START + 1_000 * k, data) for k in range(5)]
    frames.append(pd.Frame(0, DUE + 234, data))
    frames.append(pd.Frame(1, DUE + 334, retag(data, 1)))
    res = run(pd, frames, "B")
    outs = all_outputs(res)
    assert [out.due for out in outs] == [DUE + 1_000 * k for k in range(5)] + [DUE + 234 + W_DEFAULT]
    assert [tap_of(out.data) for out in outs] == [0, 1, 0, 0, 0, 0]
    assert counter(res, "REPLACED", 1) == 1


# FULL BUCKETS
@pytest.mark.parametrize("variant", ["A", "B"])
def test_seventeen_frames_sharing_low_digest_bits(pd, variant):
    """Specification, Pending table (lookup step 2): 17 frames with one digest[39:0] and
    distinct tags have 16 candidate ways, so the 17th is an untracked survivor whose copy
    passes, while the copies of the first 16 are caught."""
    originals = [craft_frame(bucket_digest((5, 6, 7, 8), tag), tap=0) for tag in range(1, 18)]
    frames = [pd.Frame(0, START + 100 * k, data) for k, data in enumerate(originals)]
    frames += [pd.Frame(1, START + 20_000 + 100 * k, retag(data, 1))
               for k, data in enumerate(originals)]
    res = run(pd, frames, variant)
    assert counter(res, "SURVIVORS", 0) == 17
    assert counter(res, "UNTRACKED", 0) == 1
    assert counter(res, "SURVIVORS", 1) == 1
    assert counter(res, "UNTRACKED", 1) == 1
    caught = counter(res, "DUP_DROP", 1) + counter(res, "REPLACED", 1)
    assert caught == 16
    outs = all_outputs(res)
    assert len(outs) == 18
    assert outs[-1].data == retag(originals[16], 1)


def test_dleft_placement_and_ties(pd):
    """Specification, Pending table (lookup step 2): three frames with buckets (0,0,0,0)
    go to subtables 0, 1 and 2, 16 frames with (7,1,1,1) fill their four buckets, and of
    five frames with (0,1,1,1) only three find room in s0 bucket 0. First fit would leave
    one, ties to the highest subtable four."""
    tag = iter(range(1, 100))
    phases = [((0, 0, 0, 0), 3), ((7, 1, 1, 1), 16), ((0, 1, 1, 1), 5)]
    originals = [craft_frame(bucket_digest(indices, next(tag)))
                 for indices, count in phases for _ in range(count)]
    frames = [pd.Frame(0, START + 100 * k, data) for k, data in enumerate(originals)]
    probes = originals[-5:]
    frames += [pd.Frame(1, START + 20_000 + 100 * k, retag(data, 1))
               for k, data in enumerate(probes)]
    res = run(pd, frames, "A")
    assert counter(res, "UNTRACKED", 0) == 2
    assert counter(res, "DUP_DROP", 1) == 3
    assert counter(res, "SURVIVORS", 1) == 2
    passed = [out.data for out in all_outputs(res) if tap_of(out.data) == 1]
    assert passed == [retag(data, 1) for data in probes[3:]]


def test_freed_way_is_reused(pd):
    """Specification, Pending table (release step 2): a release writes its way empty, so a
    frame after the first due finds room again."""
    originals = [craft_frame(bucket_digest((9, 9, 9, 9), tag)) for tag in range(1, 19)]
    frames = [pd.Frame(0, START + 100 * k, data) for k, data in enumerate(originals[:16])]
    frames.append(pd.Frame(0, START + 2_000, originals[16]))
    frames.append(pd.Frame(0, DUE + 50, originals[17]))
    frames.append(pd.Frame(1, DUE + 100, retag(originals[17], 1)))
    res = run(pd, frames, "A")
    assert counter(res, "UNTRACKED", 0) == 1
    assert counter(res, "DUP_DROP", 1) == 1


def test_s2_many_identical_frames_defeat_dedup(pd):
    """Specification, Pending table (identical live frames): tap 0 sends 100 identical
    minimum frames 2 us apart and tap 1 their copies 600 us later. All 100 are tracked in
    one chain and every copy is caught, the Nth copy by the Nth frame."""
    data = raw_frame(14, 64, tap=0)
    frames = [pd.Frame(0, START + 188 * k, data) for k in range(100)]
    frames += [pd.Frame(1, START + 56_250 + 188 * k, retag(data, 1)) for k in range(100)]
    res = run(pd, frames, "A")
    assert counter(res, "SURVIVORS", 0) == 100
    assert counter(res, "UNTRACKED", 0) == 0
    assert counter(res, "DUP_DROP", 1) == 100
    assert counter(res, "SURVIVORS", 1) == 0
    assert counter(res, "UNTRACKED", 1) == 0
    outs = all_outputs(res)
    assert len(outs) == 100
    assert [out.due for out in outs] == [DUE + 188 * k for k in range(100)]
    assert counter(res, "RATE_DROP", 4) == 0


# WINDOW EDGE AND ROUTER HOPS
@pytest.mark.parametrize("skew, caught", [(93_750, True), (93_767, True), (93_768, False)])
def test_one_ms_skew_caught_at_maximum_window(pd, skew, caught):
    """Specification, Due time and the window W: the default W of 93,768 is 1 ms plus a
    guard of 18 cycles, so a copy skewed by 1 ms and up to 17 cycles of timestamp
    spread and clock tolerance is caught."""
    original = raw_frame(15, 64, 0)
    res = run(pd, [pd.Frame(0, START, original), pd.Frame(1, START + skew, retag(original, 1))])
    assert counter(res, "DUP_DROP", 1) == int(caught)
    assert len(all_outputs(res)) == 2 - int(caught)


@pytest.mark.parametrize("variant", ["A", "B"])
def test_router_hop_pairs_deduplicated(pd, variant):
    """Specification, Digest: IPv4 pairs with different TTL, checksum and MAC addresses
    at lengths 64 to 1,518, tagged and untagged, are caught as copies."""
    frames = []
    ts = START
    for length in (64, 65, 200, 999, 1_514, 1_518):
        for vlan in (None, 42):
            frames.append(pd.Frame(0, ts, ipv4_frame(ident=length, ttl=64, length=length,
                                                     tap=0, vlan=vlan)))
            frames.append(pd.Frame(1, ts + 5_000, ipv4_frame(ident=length, ttl=63,
                                                             length=length, tap=1, vlan=vlan)))
            ts += 20_000
    res = run(pd, frames, variant)
    assert len(all_outputs(res)) == 12
    assert counter(res, "DUP_DROP", 1) + counter(res, "REPLACED", 1) == 12
