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
# Digests that share all four candidate buckets, with the buddies of those buckets empty, are
# placed round robin over the subtables, so the k-th lands in subtable k % 4 at way k // 4. A
# digest whose other three candidates are full has only its subtable 0 bucket left.
def group(indices, first_tag, count):
    return [bucket_digest(indices, first_tag + k) for k in range(count)]


def frames_of(digests, start, tap=0, spacing=100):
    return [(tap, start + spacing * k, craft_frame(digest, tap=tap)) for k, digest in enumerate(digests)]


def as_frames(pd, specs):
    return [pd.Frame(tap, ts, data) for tap, ts, data in specs]


def kinds(entries):
    return sorted(word >> 70 for word in entries.values())


def pair_with_other(count):
    """count digests on (9, 30, 31, 32) from START, then one on (8, 30, 31, 32), which ties every
    candidate and takes (0, 8, 0), and a repeat of the first digest at START + 2,000."""
    digests = group((9, 30, 31, 32), 1, count)
    other = bucket_digest((8, 30, 31, 32), 50)
    specs = frames_of(digests, START) + [(0, START + 1_000, craft_frame(other))]
    specs.append((0, START + 2_000, craft_frame(digests[0])))
    return digests, other, specs


# PLACEMENT OF A NEW DIGEST
def test_new_digest_placed_by_pair_primaries(pd):
    """Specification, Pending table (lookup step 2): bucket 4 of subtable 0 is empty, but its
    buddy holds three primaries. Bucket 20 of subtable 1 has two free ways and its pair two
    primaries, so the new digest goes there, although bucket 4 has more free ways."""
    digests = group((5, 20, 30, 40), 1, 9)
    newcomer = bucket_digest((4, 20, 30, 40), 60)
    specs = frames_of(digests, START) + [(0, START + 1_000, craft_frame(newcomer))]
    before = run(pd, as_frames(pd, specs), stop=START + 950)
    assert [(0, 5, w) in before.entries for w in range(4)] == [True, True, True, False]
    assert [(1, 20, w) in before.entries for w in range(4)] == [True, True, False, False]

    res = run(pd, as_frames(pd, specs), stop=START + 1_100)
    assert res.entries[(1, 20, 2)] == primary_word(SINGLE, newcomer, 9, 0b00001)
    assert not any(bucket == 4 for _, bucket, _ in res.entries)


def test_full_candidate_never_chosen(pd):
    """Specification, Pending table (lookup step 2): every candidate pair of the new digest holds
    four primaries, and its subtable 0 bucket is the full one. The tie would go to subtable 0,
    but only candidates with a free way count, so the digest takes way 0 of subtable 1."""
    digests = group((9, 30, 31, 32), 1, 16)
    newcomer = bucket_digest((9, 31, 30, 33), 60)
    specs = frames_of(digests, START) + [(0, START + 2_000, craft_frame(newcomer))]
    res = run(pd, as_frames(pd, specs), stop=START + 2_100)
    assert all((0, 9, w) in res.entries for w in range(4))
    assert res.entries[(1, 31, 0)] == primary_word(SINGLE, newcomer, 16, 0b00001)
    assert res.table["untracked_step"] == {}


def test_tie_goes_to_lowest_subtable(pd):
    """Specification, Pending table (lookup step 2): every candidate pair holds two primaries.
    The subtable 0 bucket holds both of its pair and has two free ways, the others four, and
    the tie still goes to subtable 0."""
    digests = group((4, 20, 30, 40), 1, 8)
    newcomer = bucket_digest((4, 21, 31, 41), 60)
    specs = frames_of(digests, START) + [(0, START + 1_000, craft_frame(newcomer))]
    res = run(pd, as_frames(pd, specs), stop=START + 1_100)
    assert res.entries[(0, 4, 2)] == primary_word(SINGLE, newcomer, 8, 0b00001)
    assert not any(bucket in (21, 31, 41) for _, bucket, _ in res.entries)


# CHOICE OF THE COMPANION'S BUCKET
def test_companion_to_buddy_while_bucket_has_free_way(pd):
    """Specification, Pending table (lookup step 4): the primary's bucket has two free ways and
    its buddy three, so the companion takes the buddy's lowest free way, way 1, and the
    primary sets the buddy flag."""
    digests, other, specs = pair_with_other(8)
    res = run(pd, as_frames(pd, specs), stop=START + 2_100)
    assert res.entries[(0, 8, 0)] == primary_word(SINGLE, other, 8, 0b00001)
    assert res.entries[(0, 9, 0)] == primary_word(CHAINED, digests[0], 9, BUDDY | 1)
    assert res.entries[(0, 8, 1)] == companion_word([None, 0, 0, 0, 0])
    assert [(0, 9, w) in res.entries for w in range(4)] == [True, True, False, False]


def test_companion_tie_stays_in_primary_bucket(pd):
    """Specification, Pending table (lookup step 4): the primary's bucket and its buddy each
    have three free ways, so the companion takes way 1 of the primary's own bucket and the
    buddy flag stays clear."""
    digests, other, specs = pair_with_other(4)
    res = run(pd, as_frames(pd, specs), stop=START + 2_100)
    assert res.entries[(0, 8, 0)] == primary_word(SINGLE, other, 4, 0b00001)
    assert res.entries[(0, 9, 0)] == primary_word(CHAINED, digests[0], 5, 1)
    assert res.entries[(0, 9, 1)] == companion_word([None, 0, 0, 0, 0])
    assert (0, 8, 1) not in res.entries


@pytest.mark.parametrize("variant", ["A", "B"])
@pytest.mark.parametrize("home", [9, 8])
def test_companion_takes_buddy_when_bucket_full(pd, variant, home):
    """Specification, Pending table (lookup step 4): the primary's bucket in subtable 0 is full
    and its buddy holds one other digest at way 0. The second frame of the primary's digest
    puts its companion at the buddy's way 1, the chained primary names it with the buddy
    flag, and copies of both frames are caught."""
    buddy = home ^ 1
    other = bucket_digest((buddy, 30, 31, 32), 50)
    digests = group((home, 30, 31, 32), 1, 16)
    primary = digests[3]
    data = craft_frame(primary)
    specs = [(0, START, craft_frame(other))] + frames_of(digests, START + 100)
    specs.append((0, START + 2_000, data))
    specs += [(1, START + 5_000, retag(data, 1)), (1, START + 6_000, retag(data, 1)),
              (2, START + 7_000, retag(data, 2))]
    frames = as_frames(pd, specs)

    chained = run(pd, frames, variant, stop=START + 3_000)
    assert [chained.entries[(0, home, w)] >> 70 for w in range(4)] == [CHAINED, SINGLE, SINGLE, SINGLE]
    assert chained.entries[(0, home, 0)] == primary_word(CHAINED, primary, 17, BUDDY | 1)
    assert chained.entries[(0, buddy, 0)] == primary_word(SINGLE, other, 0, 0b00001)
    assert chained.entries[(0, buddy, 1)] == companion_word([None, 4, 4, 4, 4])
    assert chained.table["untracked_step"] == {}

    matched = run(pd, frames, variant, stop=START + 8_000)
    assert matched.entries[(0, buddy, 1)] == companion_word([None, None, 17, 4, 4])
    assert matched.entries[(0, home, 0)] == primary_word(CHAINED, primary, 17, BUDDY | 1)

    res = run(pd, frames, variant)
    assert sum(counter(res, "UNTRACKED", tap) for tap in range(3)) == 0
    assert counter(res, "SURVIVORS", 0) == 18
    assert counter(res, "SURVIVORS", 1) == counter(res, "SURVIVORS", 2) == 0
    assert counter(res, "DUP_DROP", 1) + counter(res, "REPLACED", 1) == 2
    assert counter(res, "DUP_DROP", 2) + counter(res, "REPLACED", 2) == 1
    assert len(all_outputs(res)) == 18
    assert res.entries == {}


# BUDDY RULE
def test_buddy_rule_keeps_companion_in_bucket_with_room(pd):
    """The buddy rule of the rate study: with a free way in the primary's own bucket the
    companion stays there, even when the buddy is empty, and the flag is clear."""
    digests = group((9, 30, 31, 32), 1, 9)
    data = craft_frame(digests[0])
    specs = frames_of(digests, START) + [(0, START + 2_000, data)]
    res = run(pd, as_frames(pd, specs), stop=START + 3_000, rule="buddy")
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
    fill = group((8, 40, 41, 42), 100, 16)
    digests = group((9, 40, 41, 42), 1, 4)
    primary = digests[0]
    data = craft_frame(primary)
    specs = frames_of(fill, START) + frames_of(digests, START + 1_600)
    specs += [(0, START + 3_000, data), (1, START + 5_000, retag(data, 1)),
              (1, START + 6_000, retag(data, 1)), (0, DUE + 50, data)]
    frames = as_frames(pd, specs)
    repeat, second_copy, late_repeat = 20, 22, 23

    full = run(pd, frames, variant, stop=DUE)
    assert [full.entries[(0, bucket, w)] >> 70 for bucket in (8, 9) for w in range(4)] == [SINGLE] * 8
    assert COMPANION not in kinds(full.entries)
    assert full.entries[(0, 9, 0)] == primary_word(SINGLE, primary, 16, 0b00011)
    assert full.table["untracked_step"] == {repeat: 4, second_copy: 4}
    assert counter(full, "UNTRACKED", 0) == 1
    assert counter(full, "UNTRACKED", 1) == 1

    reused = run(pd, frames, variant, stop=DUE + 60)
    assert reused.entries[(0, 9, 0)] == primary_word(CHAINED, primary, 22, BUDDY | 0)
    assert reused.entries[(0, 8, 0)] == companion_word([None, 22, 16, 16, 16])
    assert late_repeat not in reused.table["untracked_step"]

    res = run(pd, frames, variant)
    assert counter(res, "SURVIVORS", 0) == 22
    assert counter(res, "UNTRACKED", 0) == 1
    assert counter(res, "SURVIVORS", 1) == 1
    assert counter(res, "UNTRACKED", 1) == 1
    assert counter(res, "DUP_DROP", 1) + counter(res, "REPLACED", 1) == 1
    outs = all_outputs(res)
    assert len(outs) == 23
    assert sum(tap_of(out.data) == 1 for out in outs) == (1 if variant == "A" else 2)
    assert res.entries == {}


# RELEASE OF A CHAIN OF TWO
@pytest.mark.parametrize("variant", ["A", "B"])
def test_release_of_chain_of_two_frees_buddy_companion(pd, variant):
    """Specification, Pending table (release step 4): the companion of a chain of two sits in
    the buddy. The release of the older frame writes it empty there, leaves every other way
    of the pair as it was, and makes the primary single with the taps whose pointer is none.
    A later repeat takes the freed buddy way again."""
    digests, other, specs = pair_with_other(8)
    primary = digests[0]
    data = craft_frame(primary)
    specs += [(3, START + 5_000, retag(data, 3)), (3, START + 6_000, retag(data, 3)),
              (0, DUE + 50, data)]
    frames = as_frames(pd, specs)

    two = run(pd, frames, variant, stop=DUE)
    assert two.entries[(0, 9, 0)] == primary_word(CHAINED, primary, 9, BUDDY | 1)
    assert two.entries[(0, 8, 1)] == companion_word([None, 0, 0, None, 0])

    one = run(pd, frames, variant, stop=DUE + 1)
    assert (0, 8, 1) not in one.entries
    assert one.entries[(0, 9, 0)] == primary_word(SINGLE, primary, 9, 0b01001)
    unchanged = {place: word for place, word in two.entries.items() if place not in ((0, 9, 0), (0, 8, 1))}
    assert {place: word for place, word in one.entries.items() if place != (0, 9, 0)} == unchanged
    assert kinds(one.entries).count(COMPANION) == 0

    again = run(pd, frames, variant, stop=DUE + 60)
    assert again.entries[(0, 9, 0)] == primary_word(CHAINED, primary, 10, BUDDY | 1)
    assert again.entries[(0, 8, 1)] == companion_word([None, 9, 9, 10, 9])

    res = run(pd, frames, variant)
    assert sum(counter(res, "UNTRACKED", tap) for tap in range(4)) == 0
    assert counter(res, "DUP_DROP", 3) + counter(res, "REPLACED", 3) == 2
    assert len(all_outputs(res)) == 11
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
