import pytest

from conftest import (W_DEFAULT, all_outputs, bucket_digest, counter, craft_frame, retag, run,
                      tap_of)

START = 10_000
DUE = START + W_DEFAULT

SINGLE, CHAINED, COMPANION = 1, 2, 3
NONE = 1 << 13
BUDDY = 0b100


def primary_word(kind, digest, newest, low):
    return kind << 70 | (digest >> 12) << 18 | newest << 5 | low


def companion_word(pointers):
    word = COMPANION << 70
    for tap, slot in enumerate(pointers):
        word |= (NONE if slot is None else slot) << (14 * tap)
    return word


# BUCKET FILLERS
# Digests that share all four candidate buckets are placed round robin over the subtables, so
# the k-th of them lands in subtable k % 4 at way k // 4. The first one takes subtable 0, way 0.
def group(indices, first_tag, count):
    return [bucket_digest(indices, first_tag + k) for k in range(count)]


def frames_of(digests, start, tap=0, spacing=100):
    return [(tap, start + spacing * k, craft_frame(digest, tap=tap)) for k, digest in enumerate(digests)]


def as_frames(pd, specs):
    return [pd.Frame(tap, ts, data) for tap, ts, data in specs]


def kinds(entries):
    return sorted(word >> 70 for word in entries.values())


# COMPANION IN THE BUDDY
@pytest.mark.parametrize("variant", ["A", "B"])
@pytest.mark.parametrize("home", [9, 8])
def test_companion_takes_buddy_when_bucket_full(pd, variant, home):
    """Specification, Pending table (lookup step 4): the primary's bucket in subtable 0 is full
    and its buddy, the bucket whose index differs in bit 0, holds one other digest at way 0.
    The second frame of the primary's digest puts its companion at the buddy's way 1, the
    chained primary names it with the buddy flag, and copies of both frames are caught."""
    buddy = home ^ 1
    digests = group((home, 30, 31, 32), 1, 13)
    primary = digests[0]
    other = bucket_digest((buddy, 30, 31, 32), 50)
    specs = frames_of(digests, START) + [(0, START + 1_500, craft_frame(other))]
    data = craft_frame(primary)
    specs.append((0, START + 2_000, data))
    specs += [(1, START + 5_000, retag(data, 1)), (1, START + 6_000, retag(data, 1)),
              (2, START + 7_000, retag(data, 2))]
    frames = as_frames(pd, specs)

    chained = run(pd, frames, variant, stop=START + 3_000)
    assert [chained.entries[(0, home, w)] >> 70 for w in range(4)] == [CHAINED, SINGLE, SINGLE, SINGLE]
    assert chained.entries[(0, home, 0)] == primary_word(CHAINED, primary, 14, BUDDY | 1)
    assert chained.entries[(0, buddy, 0)] == primary_word(SINGLE, other, 13, 0b00001)
    assert chained.entries[(0, buddy, 1)] == companion_word([None, 0, 0, 0, 0])
    assert chained.table["untracked_step"] == {}

    matched = run(pd, frames, variant, stop=START + 8_000)
    assert matched.entries[(0, buddy, 1)] == companion_word([None, None, 14, 0, 0])
    assert matched.entries[(0, home, 0)] == primary_word(CHAINED, primary, 14, BUDDY | 1)

    res = run(pd, frames, variant)
    assert sum(counter(res, "UNTRACKED", tap) for tap in range(3)) == 0
    assert counter(res, "SURVIVORS", 0) == 15
    assert counter(res, "SURVIVORS", 1) == counter(res, "SURVIVORS", 2) == 0
    assert counter(res, "DUP_DROP", 1) + counter(res, "REPLACED", 1) == 2
    assert counter(res, "DUP_DROP", 2) + counter(res, "REPLACED", 2) == 1
    assert len(all_outputs(res)) == 15
    assert res.entries == {}


def test_buddy_flag_clear_while_bucket_has_room(pd):
    """Specification, Pending table (lookup step 4): with a free way in the primary's own
    bucket the companion stays there, even when the buddy is empty, and the flag is clear."""
    digests = group((9, 30, 31, 32), 1, 9)
    data = craft_frame(digests[0])
    specs = frames_of(digests, START) + [(0, START + 2_000, data)]
    res = run(pd, as_frames(pd, specs), stop=START + 3_000)
    assert res.entries[(0, 9, 0)] == primary_word(CHAINED, digests[0], 9, 3)
    assert res.entries[(0, 9, 3)] == companion_word([None, 0, 0, 0, 0])
    assert not any(bucket == 8 for _, bucket, _ in res.entries)


# BOTH BUCKETS FULL
@pytest.mark.parametrize("variant", ["A", "B"])
def test_both_buckets_full_leaves_repeat_untracked(pd, variant):
    """Specification, Pending table (lookup step 4): the primary's bucket and its buddy are
    full, so the primary's second frame is untracked at step 4 and counted. A copy from tap 1
    matches the first frame, and tap 1's second copy is itself a second live frame with no
    way, so it is untracked too and passes. Once the buddy's first digest is released, the
    next repeat takes that way for its companion."""
    fill = group((8, 40, 41, 42), 100, 13)
    digests = group((9, 30, 31, 32), 1, 13)
    primary = digests[0]
    data = craft_frame(primary)
    specs = frames_of(fill, START) + frames_of(digests, START + 1_300)
    specs += [(0, START + 3_000, data), (1, START + 5_000, retag(data, 1)),
              (1, START + 6_000, retag(data, 1)), (0, DUE + 50, data)]
    frames = as_frames(pd, specs)
    repeat, second_copy, late_repeat = 26, 28, 29

    full = run(pd, frames, variant, stop=DUE)
    assert [full.entries[(0, bucket, w)] >> 70 for bucket in (8, 9) for w in range(4)] == [SINGLE] * 8
    assert COMPANION not in kinds(full.entries)
    assert full.entries[(0, 9, 0)] == primary_word(SINGLE, primary, 13, 0b00011)
    assert full.table["untracked_step"] == {repeat: 4, second_copy: 4}
    assert counter(full, "UNTRACKED", 0) == 1
    assert counter(full, "UNTRACKED", 1) == 1

    reused = run(pd, frames, variant, stop=DUE + 60)
    assert (0, 8, 0) in reused.entries
    assert reused.entries[(0, 9, 0)] == primary_word(CHAINED, primary, 28, BUDDY | 0)
    assert reused.entries[(0, 8, 0)] == companion_word([None, 28, 13, 13, 13])
    assert late_repeat not in reused.table["untracked_step"]

    res = run(pd, frames, variant)
    assert counter(res, "SURVIVORS", 0) == 28
    assert counter(res, "UNTRACKED", 0) == 1
    assert counter(res, "SURVIVORS", 1) == 1
    assert counter(res, "UNTRACKED", 1) == 1
    assert counter(res, "DUP_DROP", 1) + counter(res, "REPLACED", 1) == 1
    outs = all_outputs(res)
    assert len(outs) == 29
    assert sum(tap_of(out.data) == 1 for out in outs) == (1 if variant == "A" else 2)
    assert res.entries == {}


# RELEASE OF A CHAIN OF TWO
@pytest.mark.parametrize("variant", ["A", "B"])
def test_release_of_chain_of_two_frees_buddy_companion(pd, variant):
    """Specification, Pending table (release step 4): the companion of a chain of two sits in
    the buddy. The release of the older frame writes it empty there, leaves the other digest
    of the buddy and the primary's bucket as they were, and makes the primary single with
    the taps whose pointer is none. A later repeat takes the freed buddy way again."""
    digests = group((9, 30, 31, 32), 1, 13)
    primary = digests[0]
    other = bucket_digest((8, 30, 31, 32), 50)
    data = craft_frame(primary)
    specs = frames_of(digests, START) + [(0, START + 1_500, craft_frame(other))]
    specs += [(0, START + 2_000, data), (3, START + 5_000, retag(data, 3)),
              (3, START + 6_000, retag(data, 3)), (0, DUE + 50, data)]
    frames = as_frames(pd, specs)

    two = run(pd, frames, variant, stop=DUE)
    assert two.entries[(0, 9, 0)] == primary_word(CHAINED, primary, 14, BUDDY | 1)
    assert two.entries[(0, 8, 1)] == companion_word([None, 0, 0, None, 0])

    one = run(pd, frames, variant, stop=DUE + 1)
    assert (0, 8, 1) not in one.entries
    assert one.entries[(0, 9, 0)] == primary_word(SINGLE, primary, 14, 0b01001)
    assert one.entries[(0, 8, 0)] == two.entries[(0, 8, 0)]
    assert [one.entries[(0, 9, w)] for w in (1, 2, 3)] == [two.entries[(0, 9, w)] for w in (1, 2, 3)]
    assert kinds(one.entries).count(COMPANION) == 0

    again = run(pd, frames, variant, stop=DUE + 60)
    assert again.entries[(0, 9, 0)] == primary_word(CHAINED, primary, 15, BUDDY | 1)
    assert again.entries[(0, 8, 1)] == companion_word([None, 14, 14, 15, 14])

    res = run(pd, frames, variant)
    assert sum(counter(res, "UNTRACKED", tap) for tap in range(4)) == 0
    assert counter(res, "DUP_DROP", 3) + counter(res, "REPLACED", 3) == 2
    assert len(all_outputs(res)) == 16
    assert res.entries == {}


# ORDER OF A COMPANION AND A NEW DIGEST
@pytest.mark.parametrize("companion_first", [True, False])
def test_buddy_way_taken_by_companion_or_new_digest(pd, companion_first):
    """Design review B5 and Specification, Pending table (lookup steps 2 and 4): the primary's
    bucket (0, 9) and the other three candidates of a new digest are full, and the buddy
    (0, 8) has one free way. Whichever comes first takes it. A companion first leaves the new
    digest untracked at step 2, which release 1.0 would have placed, and the new digest first
    leaves the repeat untracked at step 4."""
    digests = group((9, 30, 31, 32), 1, 16)
    primary = digests[0]
    buddy_digests = group((8, 30, 31, 32), 60, 3)
    newcomer = bucket_digest((8, 30, 31, 32), 70)
    specs = frames_of(digests, START) + frames_of(buddy_digests, START + 1_600)
    repeat_ts, newcomer_ts = (START + 2_000, START + 2_100) if companion_first else (START + 2_100, START + 2_000)
    specs += [(0, repeat_ts, craft_frame(primary)), (2, newcomer_ts, craft_frame(newcomer, tap=2))]
    specs.append((1, START + 3_000, craft_frame(newcomer, tap=1)))
    frames = as_frames(pd, specs)
    repeat, new, copy = 19, 20, 21

    before = run(pd, frames, stop=START + 1_900)
    assert [(0, 8, w) in before.entries for w in range(4)] == [True, True, True, False]
    assert all((s, b, w) in before.entries for s, b in ((0, 9), (1, 30), (2, 31), (3, 32)) for w in range(4))

    res = run(pd, frames, stop=START + 2_500)
    if companion_first:
        assert res.entries[(0, 8, 3)] >> 70 == COMPANION
        assert res.entries[(0, 9, 0)] == primary_word(CHAINED, primary, 19, BUDDY | 3)
        assert res.table["untracked_step"] == {new: 2}
        assert counter(res, "UNTRACKED", 0) == 0
        assert counter(res, "UNTRACKED", 2) == 1
    else:
        assert res.entries[(0, 8, 3)] == primary_word(SINGLE, newcomer, 19, 0b00100)
        assert res.entries[(0, 9, 0)] == primary_word(SINGLE, primary, 0, 0b00001)
        assert res.table["untracked_step"] == {repeat: 4}
        assert counter(res, "UNTRACKED", 0) == 1
        assert counter(res, "UNTRACKED", 2) == 0

    whole = run(pd, frames)
    passed = [out for out in all_outputs(whole) if tap_of(out.data) == 1]
    if companion_first:
        assert whole.table["untracked_step"] == {new: 2, copy: 2}
        assert len(passed) == 1
        assert counter(whole, "UNTRACKED", 1) == 1
    else:
        assert whole.table["untracked_step"] == {repeat: 4}
        assert passed == []
        assert counter(whole, "DUP_DROP", 1) == 1
    assert whole.entries == {}
