import struct

import pytest

from conftest import (ALL_ONES, D, all_outputs, counter, crc64, ipv4_frame, ipv6_frame,
                      raw_frame, retag, run, select_ref, with_fcs)

from pdmodel import gen, regs, synth
from pdmodel.digest import layer3
from pdmodel.caseio import read_case

TAG_BIT = 0x08
IDENT_BIT = 0x10
W_GUARDED = 93_768


# REFERENCE
def expected_digest(data, seed=ALL_ONES, mask=0xFFF, exclude=0x7):
    """Digest by the rules of the specification, with bytes past the end simply absent."""
    size = len(data)

    def word(offset):
        return data[offset] << 8 | data[offset + 1] if offset + 1 < size else None

    outer = word(12)
    tagged = outer in (0x8100, 0x88A8)
    l3, ethertype = (18, word(16)) if tagged else (14, outer)
    if tagged and ethertype == 0x8100:
        l3, ethertype = 22, word(20)
    skipped = set()
    if ethertype == 0x0800 and l3 < size and data[l3] >> 4 == 4:
        if exclude & 0x01:
            skipped.add(l3 + 8)
        if exclude & 0x02:
            skipped.update((l3 + 10, l3 + 11))
        if exclude & IDENT_BIT:
            skipped.update((l3 + 4, l3 + 5))
    if ethertype == 0x86DD and exclude & 0x04:
        skipped.add(l3 + 7)

    untag = tagged and exclude & TAG_BIT
    if untag:
        skipped.update(range(12, 16))
    kept = bytearray()
    for offset in range(size - 4):
        logical = offset - 4 if untag and offset >= 16 else offset
        if offset in skipped or (logical < 64 and mask >> logical & 1):
            continue
        kept.append(data[offset])

    length = min(size, 16_383)
    n = max(length - 8, 0) if untag else length - 4
    return crc64(bytes(kept) + bytes((n % 256, n // 256)), seed)


def add_tag(data, tpid=0x8100, tci=0x0123):
    """The same frame with an outer tag after the source address, four bytes longer."""
    body = data[:-4]
    return with_fcs(body[:12] + struct.pack("!HH", tpid, tci) + body[12:])


def flip(data, *offsets):
    body = bytearray(data[:-4])
    for offset in offsets:
        body[offset] ^= 0x5A
    return with_fcs(body)


def length_term(n):
    return bytes((n % 256, n // 256))


# FRAMES
def untagged_frames():
    return [
        raw_frame(0x0123456789ABCDEF, 64),
        raw_frame(0x1122334455667788, 129, tap=2),
        raw_frame(0x0F0F0F0F0F0F0F0F, 1514),
        ipv4_frame(0x0A000001, 0x0A000002, ttl=64, ident=0x0001, length=64),
        ipv4_frame(0xC0A80101, 0x0A0A0A0A, ttl=17, ident=0xBEEF, payload=bytes(range(40)), length=300),
        ipv4_frame(0x0A000003, 0x0A000004, ttl=255, ident=0xFFFF, length=1514),
        ipv6_frame(0x20010DB8 << 96 | 1, 0x20010DB8 << 96 | 2, hop=64, length=80),
        ipv6_frame(3, 4, hop=2, payload=bytes(range(60)), length=400),
    ]


def tagged_frames():
    frames = []
    for data in untagged_frames():
        frames.append(add_tag(data, 0x8100, 0x0064))
        frames.append(add_tag(data, 0x88A8, 0x0FFF))
    frames.append(add_tag(add_tag(raw_frame(5, 96), 0x8100, 7), 0x88A8, 8))
    frames.append(add_tag(raw_frame(6, 2100), 0x8100, 9))
    for data in untagged_frames()[3:]:
        frames.append(add_tag(add_tag(data, 0x8100, 0x0101), 0x88A8, 0x0202))
        frames.append(add_tag(add_tag(data, 0x8100, 0x0303), 0x8100, 0x0404))
    frames.append(add_tag(add_tag(ipv4_frame(ident=9, length=9_592), 0x8100, 1), 0x88A8, 2))
    frames.append(add_tag(add_tag(ipv4_frame(ident=9, length=16_400), 0x8100, 1), 0x88A8, 2))
    return frames


# REFERENCE AGREEMENT
def test_reference_keeps_the_default_rules():
    """The reference gives the plain CRC over bytes 12 on and n = len - 4 for an untagged
    non-IP frame, whatever the two new bits."""
    data = raw_frame(0x55, 100)
    plain = crc64(data[12:-4] + length_term(96), ALL_ONES)
    for exclude in (0x00, 0x07, 0x1F):
        assert expected_digest(data, exclude=exclude) == plain


@pytest.mark.parametrize("exclude", range(32))
def test_digest_matches_reference_for_every_exclude_value(pd, exclude):
    """Specification, Digest: every combination of the five EXCLUDE bits on tagged,
    double-tagged, untagged and giant frames, default mask and seed."""
    for data in untagged_frames() + tagged_frames():
        assert pd.digest(data, exclude=exclude) == expected_digest(data, exclude=exclude), data.hex()


@pytest.mark.parametrize("mask", [0, 0xFFF, 0xFFFF_0000_0000_0FFF, 0x8000_0000_000F_F000, ALL_ONES])
def test_digest_matches_reference_under_masks(pd, mask):
    """Specification, Digest: the mask names bytes of the frame without its tag once bit 3 is set."""
    seed = 0x0123456789ABCDEF
    for data in untagged_frames() + tagged_frames():
        for exclude in (0x07, 0x0F, 0x17, 0x1F, 0x08):
            assert (pd.digest(data, seed=seed, mask=mask, exclude=exclude)
                    == expected_digest(data, seed, mask, exclude)), (data.hex(), hex(mask), exclude)


# OUTER TAG
@pytest.mark.parametrize("tpid", [0x8100, 0x88A8])
@pytest.mark.parametrize("index", range(len(untagged_frames())))
def test_tagged_copy_matches_untagged_with_bit_3(pd, tpid, index):
    """Specification, Digest: with EXCLUDE bit 3 a tagged copy and its untagged copy give one digest."""
    untagged = untagged_frames()[index]
    tagged = add_tag(untagged, tpid, 0x0ABC)
    assert len(tagged) == len(untagged) + 4
    for exclude in (0x0F, 0x1F, 0x08):
        assert pd.digest(tagged, exclude=exclude) == pd.digest(untagged, exclude=exclude)
    for exclude in (0x07, 0x17, 0x00):
        assert pd.digest(tagged, exclude=exclude) != pd.digest(untagged, exclude=exclude)


@pytest.mark.parametrize("tpid", [0x8100, 0x88A8])
def test_tag_skip_feeds_bytes_after_the_tag_and_shorter_length(pd, tpid):
    """Specification, Digest: bytes 12 to 15 are left out and n is len - 8."""
    untagged = raw_frame(0xA5A5, 128)
    tagged = add_tag(untagged, tpid, 0x0042)
    expected = crc64(tagged[16:-4] + length_term(124), ALL_ONES)
    assert expected == crc64(untagged[12:-4] + length_term(124), ALL_ONES)
    assert pd.digest(tagged, exclude=TAG_BIT) == expected
    assert pd.digest(tagged, exclude=0) == crc64(tagged[12:-4] + length_term(128), ALL_ONES)


@pytest.mark.parametrize("tpid", [0x8100, 0x88A8])
def test_tag_contents_ignored_with_bit_3(pd, tpid):
    """Specification, Digest: copies with other VLAN IDs and priorities agree once the tag is skipped."""
    base = raw_frame(0x77, 200)
    digests = {pd.digest(add_tag(base, tpid, tci), exclude=0x1F) for tci in (0, 1, 0x0FFF, 0xE005)}
    assert digests == {pd.digest(base, exclude=0x1F)}
    kept = {pd.digest(add_tag(base, tpid, tci)) for tci in (0, 1, 0x0FFF, 0xE005)}
    assert len(kept) == 4


@pytest.mark.parametrize("ethertype", [0x9100, 0x8101, 0x8000, 0x88A9, 0x0081, 0x0800, 0x86DD, 0x88B5])
def test_other_ethertypes_are_not_tags(pd, ethertype):
    """Specification, Digest: only 0x8100 and 0x88A8 at bytes 12 and 13 mark an outer tag."""
    untagged = raw_frame(0x99, 100)
    lookalike = add_tag(untagged, ethertype, 0x0123)
    assert pd.digest(lookalike, exclude=0x1F) == expected_digest(lookalike, exclude=0x1F)
    assert pd.digest(lookalike, exclude=0x1F) != pd.digest(untagged, exclude=0x1F)
    assert pd.digest(flip(lookalike, 14), exclude=0x1F) != pd.digest(lookalike, exclude=0x1F)


def test_tag_further_in_is_not_outer(pd):
    """Specification, Digest: a 0x8100 word past byte 13 is data, and only the outer of two tags goes."""
    body = bytearray(raw_frame(0x31, 100)[:-4])
    body[16:20] = b"\x81\x00\x00\x05"
    data = with_fcs(body)
    assert pd.digest(data, exclude=0x1F) == expected_digest(data, exclude=0x1F)
    assert pd.digest(flip(data, 16), exclude=0x1F) != pd.digest(data, exclude=0x1F)

    inner = add_tag(raw_frame(0x32, 100), 0x8100, 0x0010)
    double = add_tag(inner, 0x88A8, 0x0020)
    assert pd.digest(double, exclude=0x1F) == expected_digest(double, exclude=0x1F)
    assert pd.digest(flip(double, 18), exclude=0x1F) != pd.digest(double, exclude=0x1F)
    assert pd.digest(flip(double, 14), exclude=0x1F) == pd.digest(double, exclude=0x1F)


@pytest.mark.parametrize("bit", [12, 13, 14, 20, 47, 59, 60, 63])
@pytest.mark.parametrize("tpid", [0x8100, 0x88A8])
def test_mask_bit_names_the_same_byte_in_both_copies(pd, bit, tpid):
    """Specification, Digest: MASK bit i skips byte i of the untagged copy and byte i + 4 of the
    tagged one, including bytes 64 to 67 of the tagged frame."""
    mask = 0xFFF | 1 << bit

    def skipped(data, exclude=TAG_BIT):
        return pd.digest(data, mask=mask, exclude=exclude)

    untagged = raw_frame(0xDEADBEEF, 200)
    tagged = add_tag(untagged, tpid, 0x0321)
    assert skipped(tagged) == skipped(untagged)

    changed_untagged = flip(untagged, bit)
    changed_tagged = flip(tagged, bit + 4)
    assert skipped(changed_untagged) == skipped(untagged)
    assert skipped(changed_tagged) == skipped(tagged)
    assert skipped(changed_tagged) == skipped(changed_untagged)

    # byte i of the tagged frame is logical byte i - 4, which the mask keeps
    if bit >= 16:
        assert skipped(flip(tagged, bit)) != skipped(tagged)
    assert skipped(changed_tagged, exclude=0) != skipped(tagged, exclude=0)


def test_mask_stops_at_logical_byte_63(pd):
    """Specification, Digest: byte 68 of a tagged frame is logical byte 64, beyond the mask."""
    tagged = add_tag(raw_frame(0x1234, 200), 0x8100, 5)
    digest = pd.digest(tagged, mask=ALL_ONES, exclude=TAG_BIT)
    assert pd.digest(flip(tagged, 67), mask=ALL_ONES, exclude=TAG_BIT) == digest
    assert pd.digest(flip(tagged, 68), mask=ALL_ONES, exclude=TAG_BIT) != digest
    assert digest == crc64(tagged[68:-4] + length_term(196), ALL_ONES)


# IPV4 IDENTIFICATION
@pytest.mark.parametrize("tpid", [None, 0x8100, 0x88A8])
def test_identification_skipped_with_bit_4(pd, tpid):
    """Specification, Digest: EXCLUDE bit 4 skips L3 + 4 and L3 + 5 of an IPv4 frame, tagged or not."""
    vlan = None if tpid is None else 0x0100
    before = ipv4_frame(ident=0x1111, length=128, tap=0, vlan=vlan, tpid=tpid or 0x8100)
    after = ipv4_frame(ident=0x2222, length=128, tap=1, vlan=vlan, tpid=tpid or 0x8100)
    assert pd.digest(before, exclude=0x17) == pd.digest(after, exclude=0x17)
    assert pd.digest(before, exclude=0x07) != pd.digest(after, exclude=0x07)
    assert pd.digest(before, exclude=0x10) != pd.digest(after, exclude=0x10)

    l3 = 14 if tpid is None else 18
    raw_change = flip(before, l3 + 4, l3 + 5)
    assert pd.digest(raw_change, exclude=IDENT_BIT) == pd.digest(before, exclude=IDENT_BIT)
    assert pd.digest(raw_change, exclude=0x0F) != pd.digest(before, exclude=0x0F)
    for offset in (l3 + 3, l3 + 6):
        assert pd.digest(flip(before, offset), exclude=0x1F) != pd.digest(before, exclude=0x1F)


def test_identification_skip_feeds_the_rest_of_the_header(pd):
    """Specification, Digest: with bits 0 to 4 an untagged IPv4 frame feeds bytes 12 to 17, 20,
    21, 23 and 26 on, then n = len - 4."""
    data = ipv4_frame(ident=0xABCD, length=100)
    body = data[:-4]
    expected = crc64(body[12:18] + body[20:22] + body[23:24] + body[26:] + length_term(96), ALL_ONES)
    assert pd.digest(data, exclude=0x1F) == expected


def test_identification_kept_when_version_is_not_4(pd):
    """Specification, Digest: EtherType 0x0800 with another version nibble is not IPv4."""
    body = bytearray(ipv4_frame(ident=0x0102, length=100)[:-4])
    body[14] = 0x65
    data = with_fcs(body)
    assert pd.digest(flip(data, 18, 19), exclude=0x1F) != pd.digest(data, exclude=0x1F)


@pytest.mark.parametrize("vlan", [None, 0x0200])
def test_bit_4_leaves_ipv6_alone(pd, vlan):
    """Specification, Digest: the IPv6 payload length sits at L3 + 4 and stays in the digest."""
    data = ipv6_frame(length=120, vlan=vlan)
    l3 = 14 if vlan is None else 18
    assert pd.digest(data, exclude=0x17) == pd.digest(data, exclude=0x07)
    assert pd.digest(flip(data, l3 + 4, l3 + 5), exclude=0x1F) != pd.digest(data, exclude=0x1F)


@pytest.mark.parametrize("ethertype", [0x88B5, 0x0806])
def test_bit_4_leaves_non_ip_alone(pd, ethertype):
    """Specification, Digest: a frame that is neither IPv4 nor IPv6 has no identification."""
    data = raw_frame(0x4242424242424242, 100, ethertype=ethertype)
    assert pd.digest(data, exclude=0x17) == pd.digest(data, exclude=0x07)
    assert pd.digest(flip(data, 18, 19), exclude=0x1F) != pd.digest(data, exclude=0x1F)


# TWO TAGS
def double_tag(data, outer_tpid=0x88A8, inner_tpid=0x8100):
    return add_tag(add_tag(data, inner_tpid, 0x0321), outer_tpid, 0x0654)


@pytest.mark.parametrize("outer", [0x8100, 0x88A8])
def test_ipv4_fields_found_behind_two_tags(pd, outer):
    """Specification, Parser: behind an outer tag and an inner 0x8100 tag L3 is at byte 22, so the
    TTL (30), identification (26, 27) and checksum (32, 33) are skipped there."""
    data = double_tag(ipv4_frame(ident=0x1111, ttl=40, length=300), outer)
    assert pd.digest(flip(data, 30), exclude=0x01) == pd.digest(data, exclude=0x01)
    assert pd.digest(flip(data, 32, 33), exclude=0x02) == pd.digest(data, exclude=0x02)
    assert pd.digest(flip(data, 26, 27), exclude=0x10) == pd.digest(data, exclude=0x10)
    assert pd.digest(flip(data, 26), exclude=0x07) != pd.digest(data, exclude=0x07)
    assert pd.digest(flip(data, 30), exclude=0x00) != pd.digest(data, exclude=0x00)
    for exclude in (0x00, 0x07, 0x1F):
        assert pd.digest(data, exclude=exclude) == expected_digest(data, exclude=exclude)


def test_ipv6_hop_limit_behind_two_tags(pd):
    """Specification, Parser: the IP type comes from the EtherType at bytes 20 and 21, so an
    IPv6 hop limit at byte 29 is skipped."""
    data = double_tag(ipv6_frame(hop=9, length=200))
    assert pd.digest(flip(data, 29), exclude=0x04) == pd.digest(data, exclude=0x04)
    assert pd.digest(flip(data, 29), exclude=0x03) != pd.digest(data, exclude=0x03)


@pytest.mark.parametrize("inner", [0x88A8, 0x9100, 0x0800])
def test_inner_tag_is_only_0x8100(pd, inner):
    """Specification, Parser: a word other than 0x8100 at bytes 16 and 17 is the EtherType, so a
    frame with 0x88A8 there is not IP and its byte 30 is kept."""
    data = double_tag(ipv4_frame(length=200), 0x88A8, inner)
    assert layer3(data, len(data) - 4) == (18, "ipv4" if inner == 0x0800 and data[18] >> 4 == 4 else None)
    if inner != 0x0800:
        assert pd.digest(flip(data, 30), exclude=0x1F) != pd.digest(data, exclude=0x1F)
    assert pd.digest(data, exclude=0x1F) == expected_digest(data, exclude=0x1F)


@pytest.mark.parametrize("outer", [0x8100, 0x88A8])
def test_bit_3_takes_out_only_the_outer_tag(pd, outer):
    """Specification, Digest: with bit 3 a Q-in-Q frame feeds what its copy with the inner tag
    alone feeds with bit 3 clear, so the inner tag stays in the digest."""
    untagged = ipv4_frame(ident=3, ttl=20, length=500)
    inner_only = add_tag(untagged, 0x8100, 0x0321)
    data = double_tag(untagged, outer)
    assert pd.digest(data, exclude=0x1F) == pd.digest(inner_only, exclude=0x17)
    assert pd.digest(data, exclude=0x1F) != pd.digest(untagged, exclude=0x1F)
    assert pd.digest(flip(data, 14), exclude=0x1F) == pd.digest(data, exclude=0x1F)
    assert pd.digest(flip(data, 18), exclude=0x1F) != pd.digest(data, exclude=0x1F)


@pytest.mark.parametrize("length", [18, 21, 22, 23, 40])
def test_short_double_tagged_frame(pd, length):
    """Specification, Parser: a double-tagged frame that ends before its EtherType has no IP
    fields and a defined digest."""
    data = double_tag(ipv4_frame(length=64))[:length]
    for exclude in (0x07, 0x1F):
        assert pd.digest(data, exclude=exclude) == expected_digest(data, exclude=exclude)


def test_select_bit_behind_two_tags(pd):
    """Specification, Parser: the variant A select hash reads the addresses behind two tags."""
    for source in range(16):
        untagged = ipv4_frame(src=0x0A000000 + source, dst=0x0A0000FF, length=128)
        assert pd.select_bit(double_tag(untagged)) == pd.select_bit(untagged) == select_ref(untagged)


# BOTH BITS
@pytest.mark.parametrize("tpid", [0x8100, 0x88A8])
@pytest.mark.parametrize("length", [64, 200, 1518])
def test_tagged_ipv4_copy_with_both_bits(pd, tpid, length):
    """Specification, Digest: a tagged copy after a router with a new identification matches the
    untagged original only with bits 3 and 4 both set."""
    original = ipv4_frame(ident=0x0101, ttl=64, length=length, tap=0)
    copy = add_tag(retag(ipv4_frame(ident=0x7F7F, ttl=63, length=length), 2), tpid, 0x0033)
    body = original[:-4]
    expected = crc64(body[12:18] + body[20:22] + body[23:24] + body[26:] + length_term(length - 4), ALL_ONES)
    assert pd.digest(original, exclude=0x1F) == expected
    assert pd.digest(copy, exclude=0x1F) == expected
    for exclude in (0x07, 0x0F, 0x17):
        assert pd.digest(copy, exclude=exclude) != pd.digest(original, exclude=exclude)


# SHORT FRAMES
@pytest.mark.parametrize("length", [14, 15, 16, 17])
@pytest.mark.parametrize("tpid", [b"\x81\x00", b"\x88\xa8"])
def test_short_tagged_frame_has_defined_digest(pd, length, tpid):
    """Specification, Digest: a tagged frame under 18 bytes feeds its bytes before the tag and
    the FCS, and n = len - 8."""
    data = (bytes(range(0x20, 0x2C)) + tpid + bytes((0x01, 0x23, 0x45, 0x67)))[:length]
    fed = data[:min(12, length - 4)]
    expected = crc64(fed + length_term(length - 8), ALL_ONES)
    assert pd.digest(data, mask=0, exclude=0x1F) == expected
    assert pd.digest(data, mask=0, exclude=0x1F) == expected_digest(data, mask=0, exclude=0x1F)
    assert pd.digest(data, exclude=0x1F) == crc64(length_term(length - 8), ALL_ONES)
    assert pd.digest(data, mask=0, exclude=0x07) == crc64(data[:length - 4] + length_term(length - 4), ALL_ONES)


@pytest.mark.parametrize("length", [8, 13])
def test_frame_too_short_for_an_ethertype(pd, length):
    """Specification, Digest: with no bytes 12 and 13 there is no tag, so n = len - 4."""
    data = bytes(range(0x81, 0x81 + length))
    expected = crc64(data[:length - 4] + length_term(length - 4), ALL_ONES)
    assert pd.digest(data, mask=0, exclude=0x1F) == expected


# REGISTERS
def test_exclude_holds_bits_3_and_4():
    """Interface, Registers: EXCLUDE has five bits and resets to 0x7."""
    assert regs.RESET_VALUES[regs.EXCLUDE] == 0x7
    assert regs.stored_value(regs.EXCLUDE, 0x18) == 0x18
    assert regs.stored_value(regs.EXCLUDE, 0x1F) == 0x1F
    assert regs.stored_value(regs.EXCLUDE, 0xFFFFFFFF) == 0x1F
    assert regs.stored_value(regs.EXCLUDE, 0x20) == 0


@pytest.mark.parametrize("written,held", [
    (0, 938), (937, 938), (938, 938), (93_767, 93_767), (93_768, 93_768), (93_769, 93_768),
    (0x1FFFF, 93_768), (0x20000, 93_768), (0xFFFFFFFF, 93_768)])
def test_window_clamps_to_guarded_range(written, held):
    """Specification, Due time and the window W: W runs from 938 to 93,768 with the guard of 18."""
    assert regs.stored_value(regs.WINDOW, written) == held


def test_window_resets_to_guarded_maximum():
    assert regs.W_MAX == W_GUARDED
    assert regs.RESET_VALUES[regs.WINDOW] == W_GUARDED


# ENGINE
@pytest.mark.parametrize("skew,dropped", [(W_GUARDED - 1, 1), (W_GUARDED, 0)])
def test_default_window_takes_guard_of_18(pd, skew, dropped):
    """Specification, Due time and the window W: at the default W a copy 93,767 cycles later is
    caught, and one at exactly 93,768 finds its original released."""
    original = raw_frame(0x600D, 64, tap=0)
    res = run(pd, [pd.Frame(0, 1_000, original), pd.Frame(1, 1_000 + skew, retag(original, 1))])
    assert counter(res, "DUP_DROP", 1) == dropped
    assert all_outputs(res)[0].due == 1_000 + W_GUARDED


@pytest.mark.parametrize("exclude,dropped", [(0x1F, 2), (0x0F, 1), (0x17, 1), (0x07, 0)])
def test_engine_applies_written_exclude(pd, exclude, dropped):
    """Specification, Digest: EXCLUDE written before traffic decides whether a tagged copy with a
    new identification and an untagged copy are duplicates."""
    original = ipv4_frame(ident=5, length=200, tap=0)
    tagged = add_tag(retag(original, 1), 0x8100, 0x0064)
    other_ident = retag(ipv4_frame(ident=6, length=200), 2)
    frames = [pd.Frame(0, 2_000, original), pd.Frame(1, 3_000, tagged), pd.Frame(2, 4_000, other_ident)]
    res = run(pd, frames, writes=[pd.RegWrite(100, regs.EXCLUDE, exclude)])
    assert counter(res, "DUP_DROP", 1) + counter(res, "DUP_DROP", 2) == dropped


# TOP-LEVEL CASES
def valid_frames(case):
    return [frame for frame in case.frames if 64 <= len(frame.data) <= 9_600]


def case_groups(case, exclude):
    """Frames of a case that reach the table, grouped by digest."""
    groups = {}
    for frame in valid_frames(case):
        groups.setdefault(expected_digest(frame.data, exclude=exclude), []).append(frame)
    return groups


def written_exclude(case):
    values = [w.value for w in sorted(case.writes, key=lambda w: w.t) if w.addr == regs.EXCLUDE]
    return values[-1] if values else 0x7


def tool_frames(trace_text):
    return [line for line in trace_text.splitlines() if line.startswith("TX ")]


def without_tag_and_identification(data):
    """Body of a frame with any outer tag taken out and the IPv4 identification and checksum zeroed."""
    body = bytearray(data[:-4])
    if body[12:14] in (b"\x81\x00", b"\x88\xa8"):
        del body[12:16]
    if body[12:14] == b"\x08\x00" and body[14] >> 4 == 4:
        body[18:20] = bytes(2)
        body[24:26] = bytes(2)
    return bytes(body)


@pytest.mark.parametrize("variant", ["A", "B"])
def test_skip_case_copies_differ_only_in_tag_and_identification(tmp_path, variant):
    """Each group of copies in the skip case is one frame on every tap, untagged, 0x8100 and 0x88A8,
    differing in nothing else but the IPv4 identification, and the control frames are all distinct."""
    path = tmp_path / "skip.case"
    path.write_text(gen.generate("vlan_id_skip", variant))
    case = read_case(str(path))
    assert not case.errors
    assert written_exclude(case) == 0x1F
    exclude_write = [w for w in case.writes if w.addr == regs.EXCLUDE][0]
    controls = [w for w in case.writes if w.addr == regs.CONTROL]
    off = [w.t for w in controls if not w.value & regs.CONTROL_INGEST_EN]
    on = [w.t for w in controls if w.value & regs.CONTROL_INGEST_EN]
    assert off and on and off[0] < exclude_write.t < on[0] < min(f.start for f in case.frames)

    groups = case_groups(case, 0x1F)
    copies = [g for g in groups.values() if len(g) > 1]
    singles = [g for g in groups.values() if len(g) == 1]
    assert len(copies) == 10 and len(singles) == 18
    short = {len(f.data) for f in case.frames if f.data[12:14] == b"\x81\x00" and len(f.data) < 64}
    assert short == {17, 20, 40, 63}
    taps = regs.variant_taps(variant)
    for group in copies:
        assert sorted(f.phy for f in group) == taps
        assert {0x8100, 0x88A8} <= {f.data[12] << 8 | f.data[13] for f in group}
        assert any(f.data[12:14] not in (b"\x81\x00", b"\x88\xa8") for f in group)
        assert len({without_tag_and_identification(f.data) for f in group}) == 1
        assert len({expected_digest(f.data, exclude=0x07) for f in group}) == len(group)
        if without_tag_and_identification(group[0].data)[12:14] == b"\x08\x00":
            assert len({expected_digest(f.data, exclude=0x0F) for f in group}) == len(group)
        skew = max(f.eof for f in group) - min(f.eof for f in group)
        assert skew < (W_GUARDED - D) * regs.NS_PER_CYCLE

    trace = synth.synthesize(str(path), variant)
    assert len(tool_frames(trace)) == len(groups)


@pytest.mark.parametrize("variant", ["A", "B"])
def test_off_case_passes_every_frame(tmp_path, variant):
    """With bits 3 and 4 clear the same copies are distinct, so every frame without a length
    error reaches a tool port."""
    path = tmp_path / "off.case"
    path.write_text(gen.generate("vlan_id_skip_off", variant))
    case = read_case(str(path))
    assert not case.errors
    assert written_exclude(case) == 0x7
    frames = valid_frames(case)
    assert len(case.frames) - len(frames) == 10
    assert len(case_groups(case, 0x07)) == len(frames)
    assert len(case_groups(case, 0x1F)) < len(frames)
    trace = synth.synthesize(str(path), variant)
    assert len(tool_frames(trace)) == len(frames)
