import pytest

from conftest import (W_DEFAULT, all_outputs, bucket_digest, counter, craft_frame, raw_frame,
                      retag, run, tap_of)

START = 10_000
DUE = START + W_DEFAULT
LINE_RATE = 63                   # core cycles per minimum frame
US = 93.75                       # core cycles per microsecond

SINGLE, CHAINED, COMPANION = 1, 2, 3
NONE = 1 << 13
BUDDY = 0b100


# ENTRY FORMATS
def primary_word(kind, digest, newest, low):
    return kind << 70 | (digest >> 12) << 18 | newest << 5 | low


def companion_word(pointers):
    word = COMPANION << 70
    for tap, slot in enumerate(pointers):
        word |= (NONE if slot is None else slot) << (14 * tap)
    return word


def test_entry_formats(pd):
    """Specification, Pending table (entries): a single primary holds its tag,
    newest slot and tap set, a chained one the newest slot, its companion's way and the
    buddy flag, and the companion one 14-bit pointer per tap with bit 13 for none. The
    buddy of bucket 5 is empty, so the companion goes there."""
    digest = bucket_digest((5, 6, 7, 8), 0xABC)
    data = craft_frame(digest)
    frames = [pd.Frame(0, START, data)]
    res = run(pd, frames, stop=START + 1)
    assert res.entries == {(0, 5, 0): primary_word(SINGLE, digest, 0, 0b00001)}

    frames += [pd.Frame(0, START + 1_000, data), pd.Frame(2, START + 2_000, retag(data, 2))]
    res = run(pd, frames, stop=START + 3_000)
    assert res.entries == {
        (0, 5, 0): primary_word(CHAINED, digest, 1, BUDDY | 0),
        (0, 4, 0): companion_word([None, 0, 1, 0, 0]),
    }


def test_companion_takes_lowest_free_way(pd):
    """Specification, Pending table (lookup step 4): the primary's bucket and its buddy have
    three free ways each, so the companion takes the lowest free way of the primary's own
    bucket, here way 0, freed by an earlier release, below the primary."""
    fillers = [craft_frame(bucket_digest((12, 6, 7, 8), tag)) for tag in range(1, 9)]
    first = bucket_digest((5, 6, 7, 8), 40)
    other = bucket_digest((4, 6, 7, 8), 41)
    digest = bucket_digest((5, 6, 7, 8), 50)
    data = craft_frame(digest)
    frames = [pd.Frame(0, START + 100 * k, filler) for k, filler in enumerate(fillers)]
    frames += [pd.Frame(0, START + 1_000, craft_frame(first)), pd.Frame(0, START + 1_100, craft_frame(other)),
               pd.Frame(1, START + 1_200, data), pd.Frame(1, DUE + 1_050, data)]
    placed = run(pd, frames, stop=START + 1_300)
    assert placed.entries[(0, 5, 0)] == primary_word(SINGLE, first, 8, 0b00001)
    assert placed.entries[(0, 4, 0)] == primary_word(SINGLE, other, 9, 0b00001)
    assert placed.entries[(0, 5, 1)] == primary_word(SINGLE, digest, 10, 0b00010)

    res = run(pd, frames, stop=DUE + 1_051)
    assert res.entries[(0, 5, 1)] == primary_word(CHAINED, digest, 11, 0)
    assert res.entries[(0, 5, 0)] >> 70 == COMPANION
    assert (0, 4, 1) not in res.entries


# CHAINS
@pytest.mark.parametrize("variant", ["A", "B"])
def test_c1_identical_frames_leave_table_empty(pd, variant):
    """Design review C1: tap 0 sends 100 identical minimum frames and tap 1 their copies
    600 us later. The companion sits in the primary's pair where the primary names it,
    every copy is caught, and the last release frees both entries."""
    data = raw_frame(21, 64, tap=0)
    frames = [pd.Frame(0, START + 188 * k, data) for k in range(100)]
    frames += [pd.Frame(1, START + 56_250 + 188 * k, retag(data, 1)) for k in range(100)]
    middle = run(pd, frames, variant, stop=START + 56_250 + 188 * 50)
    kinds = {word >> 70: location for location, word in middle.entries.items()}
    assert sorted(kinds) == [CHAINED, COMPANION]
    primary, companion = kinds[CHAINED], kinds[COMPANION]
    low = middle.entries[primary] & 0b111
    assert companion == (primary[0], primary[1] ^ low >> 2, low & 3)

    res = run(pd, frames, variant)
    assert counter(res, "UNTRACKED", 0) == 0
    assert counter(res, "SURVIVORS", 1) == 0
    caught = counter(res, "DUP_DROP", 1) + counter(res, "REPLACED", 1)
    assert caught == 100
    outs = all_outputs(res)
    assert len(outs) == 100
    assert [tap_of(out.data) for out in outs] == [0 if variant == "A" else 1] * 100
    assert res.entries == {}
    assert res.table["live_entries"] == 0
    assert res.table["peak_chain"] == 100


def test_release_of_chained_frame_advances_pointers(pd):
    """Specification, Pending table (release step 3): the oldest frame of a chain leaves, and every
    pointer that named it moves to the next frame through its link."""
    digest = bucket_digest((3, 4, 5, 6), 77)
    data = craft_frame(digest)
    frames = [pd.Frame(0, START + 1_000 * k, data) for k in range(3)]
    frames.append(pd.Frame(1, START + 5_000, retag(data, 1)))
    before = run(pd, frames, stop=DUE)
    assert before.entries[(0, 2, 0)] == companion_word([None, 1, 0, 0, 0])
    after = run(pd, frames, stop=DUE + 1)
    assert after.entries[(0, 3, 0)] == primary_word(CHAINED, digest, 2, BUDDY | 0)
    assert after.entries[(0, 2, 0)] == companion_word([None, 1, 1, 1, 1])
    res = run(pd, frames)
    assert [out.due for out in all_outputs(res)] == [DUE, DUE + 1_000, DUE + 2_000]
    assert counter(res, "DUP_DROP", 1) == 1


def test_release_leaving_one_frame_frees_companion(pd):
    """Specification, Pending table (release step 4): when a release leaves one frame, the companion
    is freed and the primary is single again, with the taps that have matched that frame.
    The release of the last frame frees the primary."""
    digest = bucket_digest((9, 10, 11, 12), 78)
    data = craft_frame(digest)
    frames = [pd.Frame(0, START, data), pd.Frame(0, START + 1_000, data),
              pd.Frame(3, START + 2_000, retag(data, 3)), pd.Frame(3, START + 3_000, retag(data, 3))]
    two_left = run(pd, frames, stop=DUE)
    assert two_left.entries == {
        (0, 9, 0): primary_word(CHAINED, digest, 1, BUDDY | 0),
        (0, 8, 0): companion_word([None, 0, 0, None, 0]),
    }
    one_left = run(pd, frames, stop=DUE + 1)
    assert one_left.entries == {(0, 9, 0): primary_word(SINGLE, digest, 1, 0b01001)}
    assert run(pd, frames, stop=DUE + 1_001).entries == {}
    assert counter(run(pd, frames), "DUP_DROP", 3) == 2


def test_primary_frame_expires_while_companion_lives(pd):
    """Specification, Pending table (cases): the frame that created the primary leaves
    first and the primary stays for the newer frame. A later copy matches that frame, and
    a further frame on the first tap needs a companion again."""
    data = raw_frame(22, 100, tap=0)
    frames = [pd.Frame(0, START, data), pd.Frame(0, START + 50_000, data),
              pd.Frame(2, DUE + 20, retag(data, 2)), pd.Frame(0, DUE + 30, data)]
    middle = run(pd, frames, stop=DUE + 10)
    assert [word >> 70 for word in middle.entries.values()] == [SINGLE]
    assert [word >> 5 & 0x1FFF for word in middle.entries.values()] == [1]
    later = run(pd, frames, stop=DUE + 40)
    assert sorted(word >> 70 for word in later.entries.values()) == [CHAINED, COMPANION]
    res = run(pd, frames)
    assert [out.due for out in all_outputs(res)] == [DUE, DUE + 50_000, DUE + 30 + W_DEFAULT]
    assert counter(res, "DUP_DROP", 2) == 1
    assert counter(res, "SURVIVORS", 0) == 3
    assert res.table["companions"] == 2


def test_variant_b_replacement_inside_chain(pd):
    """Specification, Pending table (cases): a copy replaces the handle of
    the frame it matches when its tap outranks that frame's held tap, so the held tap
    changes, the tap sets stay nested and each buffer is freed exactly once."""
    digest = bucket_digest((20, 21, 22, 23), 90)
    data = craft_frame(digest, tap=1)
    frames = [pd.Frame(1, START + 1_000 * k, data) for k in range(3)]
    for ts, tap in [(5_000, 3), (6_000, 2), (7_000, 4), (8_000, 3), (9_000, 0)]:
        frames.append(pd.Frame(tap, START + ts, retag(data, tap)))
    middle = run(pd, frames, "B", stop=START + 10_000)
    assert middle.entries[(0, 21, 0)] == companion_word([1, None, 1, 2, 1])

    res = run(pd, frames, "B")
    outs = all_outputs(res)
    assert [tap_of(out.data) for out in outs] == [4, 3, 1]
    assert [out.due for out in outs] == [DUE, DUE + 1_000, DUE + 2_000]
    assert counter(res, "REPLACED", 3) == 2
    assert counter(res, "REPLACED", 4) == 1
    assert counter(res, "DUP_DROP", 2) == counter(res, "DUP_DROP", 0) == 1
    freed = [frame for frame, _ in res.drops] + [out.frame for out in outs]
    assert sorted(freed) == list(range(len(frames)))


def test_untracked_frame_in_middle_of_chain(pd):
    """Specification, Pending table (lookup step 4 and cases): the second frame of a digest finds
    the primary's bucket and its buddy full, is untracked and counted. A third frame later gets
    the freed way for the companion, and because the chain skips the untracked frame exactly
    one copy passes."""
    fillers = [craft_frame(bucket_digest((5, 6, 7, 8), tag)) for tag in range(1, 16)]
    fillers += [craft_frame(bucket_digest((5, 6, 7, 9), tag)) for tag in range(16, 20)]
    digest = bucket_digest((5, 6, 7, 8), 100)
    data = craft_frame(digest)
    frames = [pd.Frame(0, START + 100 * k, filler) for k, filler in enumerate(fillers)]
    frames += [pd.Frame(0, START + 2_000, data), pd.Frame(0, START + 3_000, data),
               pd.Frame(0, DUE + 400, data)]
    copies = [pd.Frame(1, DUE + 500 + 100 * k, retag(data, 1)) for k in range(3)]
    full = run(pd, frames, stop=START + 2_500)
    assert all((3, 9, way) in full.entries for way in range(4))
    middle = run(pd, frames, stop=DUE + 450)
    assert middle.entries[(3, 8, 3)] == primary_word(CHAINED, digest, 21, 0)
    assert middle.entries[(3, 8, 0)] >> 70 == COMPANION

    res = run(pd, frames + copies)
    assert counter(res, "UNTRACKED", 0) == 1
    assert counter(res, "SURVIVORS", 0) == 22
    assert counter(res, "DUP_DROP", 1) == 2
    assert counter(res, "SURVIVORS", 1) == 1
    assert counter(res, "UNTRACKED", 1) == 0
    assert len(all_outputs(res)) == 23


@pytest.mark.parametrize("variant", ["A", "B"])
def test_d2_untracked_and_tracked_releases_alternate(pd, variant):
    """Design review D2: the 16 candidate ways of one set of buckets are full, and frames at
    line rate alternate between digests on those buckets, which are untracked, and other
    digests, which are tracked. Releases leave in ring order, tracked and untracked
    alternating, and every release takes a table operation, untracked ones too."""
    fillers = [craft_frame(bucket_digest((5, 6, 7, 8), tag)) for tag in range(1, 17)]
    frames = [pd.Frame(0, START + LINE_RATE * k, filler) for k, filler in enumerate(fillers)]
    begin = START + 2_000
    for k in range(24):
        if k % 2 == 0:
            data = craft_frame(bucket_digest((5, 6, 7, 8), 100 + k), tap=k % 4)
        else:
            data = raw_frame(3_000 + k, 64, tap=k % 4)
        frames.append(pd.Frame(k % 4, begin + 16 * k, data))
    res = run(pd, frames, variant)

    assert sum(counter(res, "UNTRACKED", tap) for tap in range(4)) == 12
    tail = [release for release in res.releases if release.due >= begin + W_DEFAULT]
    assert [release.tracked for release in tail] == [False, True] * 12
    assert [release.frame for release in res.releases] == list(range(len(frames)))
    dues = [release.due for release in res.releases]
    assert dues == sorted(dues)
    assert res.table["operations"] == len(frames) + len(res.releases)


def test_core_reset_starts_table_and_slots_afresh(pd):
    """Specification, Pending table (cases): the sweep empties the table, slot numbers
    start again at 0, and the frame RAM, which is not cleared, is never read for a slot
    before the slot is written again. Frames pending at the reset are lost."""
    data = raw_frame(23, 64, tap=0)
    reset = START + 30_000
    frames = [pd.Frame(0, START + 1_000 * k, data) for k in range(5)]
    frames += [pd.Frame(1, START + 10_000 + 1_000 * k, retag(data, 1)) for k in range(2)]
    after = reset + 3_000
    frames += [pd.Frame(0, after + 1_000 * k, data) for k in range(3)]
    frames += [pd.Frame(2, after + 10_000 + 1_000 * k, retag(data, 2)) for k in range(3)]
    middle = run(pd, frames, core_resets=[reset], stop=after + 5_000)
    primaries = [word for word in middle.entries.values() if word >> 70 == CHAINED]
    assert len(primaries) == 1 and primaries[0] >> 5 & 0x1FFF == 2

    res = run(pd, frames, core_resets=[reset])
    assert [out.due for out in all_outputs(res)] == [after + 1_000 * k + W_DEFAULT for k in range(3)]
    assert counter(res, "DUP_DROP", 2) == 3
    assert counter(res, "SURVIVORS", 0) == 8
    assert counter(res, "RELEASES") == 3
    assert res.entries == {}

    with pytest.raises(ValueError):
        run(pd, frames + [pd.Frame(3, reset - 50, retag(data, 3))], core_resets=[reset])


# FULL LOAD
@pytest.mark.parametrize("variant, skews_us", [("A", [0, 100, 500, 999]), ("B", [0, 100, 300, 600, 999])])
def test_full_window_of_identical_frames_on_every_tap(pd, variant, skews_us):
    """Specification, Pending table (identical live frames): every tap sends the same
    64-byte frame at line rate for more than a window, each tap skewed by up to 999 us.
    The chain reaches the whole window, no frame is untracked and each packet leaves once,
    in variant B as the copy of the highest-ranked tap."""
    count = 1_600
    data = raw_frame(24, 64, tap=0)
    frames = []
    for tap, skew in enumerate(skews_us):
        frames += [pd.Frame(tap, START + LINE_RATE * k + int(skew * US), retag(data, tap)) for k in range(count)]
    res = run(pd, frames, variant, audit=False)
    taps = len(skews_us)
    assert sum(counter(res, "UNTRACKED", tap) for tap in range(taps)) == 0
    assert counter(res, "SURVIVORS", 0) == count
    assert sum(counter(res, "SURVIVORS", tap) for tap in range(1, taps)) == 0
    outs = all_outputs(res)
    assert len(outs) == count
    assert {tap_of(out.data) for out in outs} == {0 if variant == "A" else taps - 1}
    assert res.table["peak_chain"] >= 1_488
    assert res.entries == {}


def test_chain_across_slot_wrap(pd):
    """Specification, Pending table (identical live frames): a repeated frame every 20 us
    with its copy 300 us later, under unique line-rate traffic that makes slot numbers wrap
    past 8,191. Every copy is caught and no pointer names a reused slot (audit)."""
    frames = [pd.Frame(0, START + LINE_RATE * k, raw_frame(1_000 + k, 64, tap=0)) for k in range(8_600)]
    repeated = raw_frame(25, 80, tap=1)
    gap = int(20 * US)
    repeats = (LINE_RATE * 8_600) // gap
    frames += [pd.Frame(1, START + gap * k, repeated) for k in range(repeats)]
    frames += [pd.Frame(2, START + gap * k + int(300 * US), retag(repeated, 2)) for k in range(repeats)]
    res = run(pd, frames)
    assert counter(res, "SURVIVORS", 0) + counter(res, "SURVIVORS", 1) > 8_192
    assert counter(res, "DUP_DROP", 2) == repeats
    assert counter(res, "UNTRACKED", 1) == counter(res, "UNTRACKED", 2) == 0
    assert res.table["peak_chain"] >= 40


# LATE WRITES
def test_late_write_only_for_match_of_older_frame(pd):
    """Specification, Pending table (pipeline): a match of a frame older than the newest
    needs its link and writes the companion late. The next operation on the same bucket
    takes the forwarded word, and the model counts such pairs."""
    data = raw_frame(26, 64, tap=0)
    frames = [pd.Frame(0, START, data), pd.Frame(0, START + 1_000, data),
              pd.Frame(1, START + 5_000, retag(data, 1)), pd.Frame(2, START + 5_000, retag(data, 2)),
              pd.Frame(1, START + 6_000, retag(data, 1))]
    res = run(pd, frames)
    assert res.table["late_writes"] == 2
    assert res.table["late_then_same_bucket"] == 2
    assert len(all_outputs(res)) == 2


# AUDIT
def test_audit_catches_a_wrong_link(pd, monkeypatch):
    """The audit compares the chain with every frame's own tap set, so a link that names
    the wrong frame fails at the next operation on the digest."""
    from pdmodel import engine

    def wrong_link(state, slot, following):
        state.links[slot] = (state.generation, (following + 1) % engine.WHEEL_SLOTS)

    data = raw_frame(27, 64, tap=0)
    frames = [pd.Frame(0, START + 1_000 * k, data) for k in range(3)]
    assert len(all_outputs(run(pd, frames))) == 3
    monkeypatch.setattr(engine._Run, "write_link", wrong_link)
    with pytest.raises(AssertionError, match="link|pointer"):
        run(pd, frames)
