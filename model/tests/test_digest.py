import random

import pytest

from conftest import (ALL_ONES, crc64, digest_ref, ipv4_frame, ipv6_frame, raw_frame,
                      retag, select_ref, with_fcs)


def frames_of_every_kind(rng):
    for length in (64, 65, 127, 128, 300, 1000, 1514, 1518):
        yield raw_frame(rng.getrandbits(64), length, tap=rng.randrange(5))
        yield ipv4_frame(rng.getrandbits(32), rng.getrandbits(32), rng.randrange(256),
                         rng.getrandbits(16), rng.randbytes(40), length)
        if length >= 80:
            yield ipv6_frame(rng.getrandbits(128), rng.getrandbits(128), rng.randrange(256),
                             rng.randbytes(60), length)
        for tpid in (0x8100, 0x88A8):
            yield ipv4_frame(rng.getrandbits(32), rng.getrandbits(32), rng.randrange(256),
                             rng.getrandbits(16), rng.randbytes(30), length,
                             vlan=rng.getrandbits(12), tpid=tpid)
        if length >= 84:
            yield ipv6_frame(rng.getrandbits(128), rng.getrandbits(128), 5, b"", length,
                             vlan=rng.getrandbits(12))


def test_reference_crc_is_crc64_xz():
    """Specification, Digest: the reflected ECMA-182 CRC-64 with all-ones seed and a
    final inversion is CRC-64/XZ, whose check value pins down the test's own reference."""
    assert crc64(b"123456789", ALL_ONES) ^ ALL_ONES == 0x995DC9BBDF1939FA


def test_digest_matches_bit_serial_reference(pd):
    """Specification, Digest: every kind of frame, default configuration."""
    rng = random.Random(1)
    for data in frames_of_every_kind(rng):
        assert pd.digest(data) == digest_ref(data), data.hex()


def test_digest_with_random_configuration(pd):
    """Specification, Digest: any seed, mask over the first 64 bytes and exclusion set."""
    rng = random.Random(2)
    for data in frames_of_every_kind(rng):
        seed = rng.getrandbits(64)
        mask = rng.getrandbits(64) & rng.getrandbits(64)
        exclude = rng.randrange(8)
        assert (pd.digest(data, seed=seed, mask=mask, exclude=exclude)
                == digest_ref(data, seed, mask, exclude)), (data.hex(), seed, mask, exclude)


@pytest.mark.parametrize("length", [64, 68, 1518])
def test_length_term_is_only_input_when_all_masked(pd, length):
    """Specification, Digest: a 64- or 68-byte frame under an all-ones mask feeds only
    n mod 256 and n / 256, with n the length without FCS."""
    data = raw_frame(7, length)
    n = length - 4
    expected = crc64(data[64:n] + bytes((n % 256, n // 256)), ALL_ONES)
    assert pd.digest(data, mask=ALL_ONES) == expected
    if length <= 68:
        assert pd.digest(data, mask=ALL_ONES) == crc64(bytes((n % 256, n // 256)), ALL_ONES)


def test_length_term_separates_lengths(pd):
    """Specification, Digest: frames whose kept bytes agree but whose lengths differ
    get different digests through the length term."""
    short = raw_frame(7, 64)
    longer = raw_frame(7, 65)
    assert pd.digest(short, mask=ALL_ONES) != pd.digest(longer, mask=ALL_ONES)


def test_fcs_is_not_fed(pd):
    """Specification, Digest: the last four bytes never enter the digest."""
    data = ipv4_frame(length=200)
    corrupted = data[:-4] + bytes(b ^ 0xFF for b in data[-4:])
    assert pd.digest(corrupted) == pd.digest(data)
    assert pd.digest(corrupted, mask=0) == pd.digest(data, mask=0)


def test_mac_addresses_masked_by_default(pd):
    """Specification, Digest: the default mask skips bytes 0 to 11."""
    data = raw_frame(99, 200, tap=0)
    assert pd.digest(retag(data, 3)) == pd.digest(data)
    assert pd.digest(retag(data, 3), mask=0) != pd.digest(data, mask=0)


def test_mask_bit_skips_its_byte(pd):
    """Specification, Digest: bit i of MASK skips byte i, for i up to 63 only."""
    data = bytearray(raw_frame(5, 200)[:-4])
    for position in (20, 63, 64):
        changed = bytearray(data)
        changed[position] ^= 0x5A
        a, b = with_fcs(data), with_fcs(changed)
        mask = 0xFFF | (1 << position if position < 64 else 0)
        same = pd.digest(a, mask=mask) == pd.digest(b, mask=mask)
        assert same == (position < 64)


@pytest.mark.parametrize("length", [64, 200, 1518])
@pytest.mark.parametrize("vlan", [None, 0x123])
def test_router_hop_copies_collide(pd, length, vlan):
    """Specification, Digest: copies before and after a router (TTL 64 and 63, other
    MACs, fresh checksum) have one digest at every length, tagged or not."""
    before = ipv4_frame(ttl=64, length=length, tap=0, vlan=vlan)
    after = ipv4_frame(ttl=63, length=length, tap=1, vlan=vlan)
    assert before[-4:] != after[-4:]
    assert pd.digest(before) == pd.digest(after)
    assert pd.digest(before, exclude=0) != pd.digest(after, exclude=0)
    assert pd.digest(before, exclude=1) != pd.digest(after, exclude=1)


def test_qinq_outer_tag_found(pd):
    """Specification, Digest: an 0x88A8 tag moves L3 to byte 18 like 0x8100."""
    before = ipv4_frame(ttl=10, length=128, vlan=7, tpid=0x88A8)
    after = ipv4_frame(ttl=9, length=128, tap=2, vlan=7, tpid=0x88A8)
    assert pd.digest(before) == pd.digest(after)


def test_ipv4_ethertype_with_other_version_not_excluded(pd):
    """Specification, Digest: EtherType 0x0800 is IPv4 only when byte L3 has high
    nibble 4, so a TTL change is seen otherwise."""
    before = bytearray(ipv4_frame(ttl=64, length=100)[:-4])
    before[14] = 0x65
    after = bytearray(before)
    after[14 + 8] = 63
    assert pd.digest(with_fcs(before)) != pd.digest(with_fcs(after))
    assert pd.digest(with_fcs(before)) == digest_ref(with_fcs(before))


def test_ipv6_hop_limit_excluded(pd):
    """Specification, Digest: IPv6 hop limit at L3 + 7 is skipped under EXCLUDE bit 2."""
    before = ipv6_frame(hop=64, length=120, tap=0)
    after = ipv6_frame(hop=63, length=120, tap=4)
    assert pd.digest(before) == pd.digest(after)
    assert pd.digest(before, exclude=0x3) != pd.digest(after, exclude=0x3)
    tagged = ipv6_frame(hop=64, length=120, vlan=3)
    tagged_after = ipv6_frame(hop=1, length=120, vlan=3, tap=1)
    assert pd.digest(tagged) == pd.digest(tagged_after)


def test_ipv6_bytes_at_ipv4_offsets_are_kept(pd):
    """Specification, Digest: the IPv4 TTL and checksum offsets are data in IPv6."""
    data = bytearray(ipv6_frame(length=120)[:-4])
    changed = bytearray(data)
    changed[14 + 8] ^= 1
    assert pd.digest(with_fcs(data)) != pd.digest(with_fcs(changed))


def test_seed_enters_digest(pd):
    """Specification, Digest: the CRC starts from SEED."""
    data = raw_frame(1, 64)
    assert pd.digest(data, seed=0) == digest_ref(data, seed=0)
    assert pd.digest(data, seed=0) != pd.digest(data)


def test_select_bit_matches_reference(pd):
    """Specification, Tool-port select: XOR of the address bits, 0 for other frames."""
    rng = random.Random(3)
    seen = set()
    for data in frames_of_every_kind(rng):
        assert pd.select_bit(data) == select_ref(data), data.hex()
        seen.add(select_ref(data))
    assert seen == {0, 1}


@pytest.mark.parametrize("vlan", [None, 9])
def test_select_bit_symmetric(pd, vlan):
    """Specification, Tool-port select: both directions of a flow get one bit."""
    rng = random.Random(4)
    for _ in range(50):
        a, b = rng.getrandbits(32), rng.getrandbits(32)
        forward = ipv4_frame(a, b, length=90, vlan=vlan)
        reverse = ipv4_frame(b, a, length=90, vlan=vlan)
        assert pd.select_bit(forward) == pd.select_bit(reverse) == select_ref(forward)
        a6, b6 = rng.getrandbits(128), rng.getrandbits(128)
        forward6 = ipv6_frame(a6, b6, length=100, vlan=vlan)
        reverse6 = ipv6_frame(b6, a6, length=100, vlan=vlan)
        assert pd.select_bit(forward6) == pd.select_bit(reverse6) == select_ref(forward6)


def test_select_bit_zero_for_other_frames(pd):
    """Specification, Tool-port select: frames that are neither IPv4 nor IPv6 get 0."""
    for key in range(64):
        assert pd.select_bit(raw_frame(key << 56 | 0xFFFFFFFF, 64)) == 0


def test_fcs32_is_ethernet_crc(pd):
    """Specification, Receive path and buffer: the FCS is the Ethernet CRC-32, sent
    least significant byte first."""
    value = pd.fcs32(b"123456789")
    if isinstance(value, (bytes, bytearray)):
        assert bytes(value) == bytes.fromhex("2639f4cb")
    else:
        assert value == 0xCBF43926
    frame = raw_frame(3, 100)
    tail = pd.fcs32(frame[:-4])
    if not isinstance(tail, (bytes, bytearray)):
        tail = tail.to_bytes(4, "little")
    assert bytes(tail) == frame[-4:]
