import pytest

from conftest import bucket_digest, counter, craft_frame, retag

START = 10_000
SINGLE, CHAINED, COMPANION = 1, 2, 3


def primary_word(kind, digest, newest, low):
    return kind << 70 | (digest >> 12) << 18 | newest << 5 | low


def run(pd, frames, rule, **options):
    return pd.Engine(variant="A", audit=True, rule=rule).run(list(frames), **options)


def test_unknown_rule_is_refused(pd):
    with pytest.raises(ValueError):
        pd.Engine(rule="cuckoo")


@pytest.mark.parametrize("rule, subtable", [
    ("buddy", 0), ("reserve", 0), ("group", 0), ("pair", 1), ("commit", 1), ("spread", 1)])
def test_pair_load_moves_new_primary(pd, rule, subtable):
    """A primary in bucket 4 of subtable 0 makes its buddy, bucket 5, the fuller pair. The bucket
    rules still place the next digest there, and the pair rules move it to subtable 1."""
    first = craft_frame(bucket_digest((4, 20, 30, 40), 1))
    second = craft_frame(bucket_digest((5, 21, 31, 41), 2))
    frames = [pd.Frame(0, START, first), pd.Frame(0, START + 100, second)]
    res = run(pd, frames, rule, stop=START + 200)
    bucket = (5, 21)[subtable]
    assert res.entries[(subtable, bucket, 0)] >> 70 == SINGLE


@pytest.mark.parametrize("rule, location", [
    ("buddy", (2, 101, 0)), ("pair", (3, 8, 3)), ("commit", (2, 101, 0))])
def test_commit_counts_single_primaries_twice(pd, rule, location):
    """Bucket 8 of subtable 3 holds three single primaries (load 3, each owed a companion). Buckets
    100 and 101 of subtable 2 hold two chained digests (load 4, nothing owed). The pair rule takes
    the lower load and the commit rule the lower load plus single primaries."""
    fillers = [craft_frame(bucket_digest((5, 6, 7, 8), tag)) for tag in range(1, 16)]
    chained = [craft_frame(bucket_digest((5, 6, 100, 8), tag)) for tag in (20, 21)]
    digest = bucket_digest((5, 6, 101, 8), 30)
    frames = [pd.Frame(0, START + 100 * k, filler) for k, filler in enumerate(fillers)]
    frames += [pd.Frame(0, START + 2_000 + 100 * k, data) for k, data in enumerate(chained + chained)]
    frames.append(pd.Frame(0, START + 3_000, craft_frame(digest)))
    res = run(pd, frames, rule, stop=START + 3_100)
    kinds = [res.entries[(2, 100, way)] >> 70 for way in range(4)]
    assert kinds == [CHAINED, CHAINED, COMPANION, COMPANION]
    assert res.entries[location] == primary_word(SINGLE, digest, 19, 0b00001)


def test_group_companion_beyond_buddy(pd):
    """Bucket 8 of subtable 3 and its buddy are full, so the buddy rule leaves the repeat untracked.
    The group rule puts the companion in bucket 10 (offset 2), names it in the primary's bits 3:2 and
    frees it with the first release."""
    fillers = [craft_frame(bucket_digest((5, 6, 7, 8), tag)) for tag in range(1, 16)]
    fillers += [craft_frame(bucket_digest((5, 6, 7, 9), tag)) for tag in range(16, 20)]
    digest = bucket_digest((5, 6, 7, 8), 100)
    data = craft_frame(digest)
    frames = [pd.Frame(0, START + 100 * k, filler) for k, filler in enumerate(fillers)]
    frames += [pd.Frame(0, START + 2_000, data), pd.Frame(0, START + 3_000, data)]
    copies = [pd.Frame(1, START + 4_000 + 100 * k, retag(data, 1)) for k in range(2)]

    assert counter(run(pd, frames + copies, "buddy"), "UNTRACKED", 0) == 1

    middle = run(pd, frames, "group", stop=START + 3_500)
    assert middle.entries[(3, 8, 3)] == primary_word(CHAINED, digest, 20, 2 << 2 | 0)
    assert middle.entries[(3, 10, 0)] >> 70 == COMPANION

    res = run(pd, frames + copies, "group")
    assert counter(res, "UNTRACKED", 0) == 0
    assert counter(res, "DUP_DROP", 1) == 2
    assert res.entries == {}


@pytest.mark.parametrize("rule, companion, low", [
    ("commit", (0, 4, 1), 1), ("spread", (0, 5, 0), 1 << 2 | 0)])
def test_spread_companion_takes_emptier_bucket(pd, rule, companion, low):
    """The repeat of a digest in bucket 4 needs a companion. Bucket 4 has three free ways and its
    buddy four, so the spread rule puts the companion in the buddy, where the others keep it in
    the primary's bucket. Both chains end empty."""
    digest = bucket_digest((4, 20, 30, 40), 1)
    data = craft_frame(digest)
    frames = [pd.Frame(0, START, data), pd.Frame(0, START + 1_000, data)]
    copies = [pd.Frame(1, START + 2_000 + 100 * k, retag(data, 1)) for k in range(2)]
    middle = run(pd, frames, rule, stop=START + 1_500)
    assert middle.entries[(0, 4, 0)] == primary_word(CHAINED, digest, 1, low)
    assert middle.entries[companion] >> 70 == COMPANION

    res = run(pd, frames + copies, rule)
    assert counter(res, "DUP_DROP", 1) == 2
    assert res.entries == {}
