import pytest

from fake import FakeTransport, TOOL_PHYS
from pdctl.device import Device


def load(fake, phy, admitted, held, frames, dropped, underran=0):
    fake.set_counter('ADMITTED', phy, admitted)
    fake.set_counter('TX_HELD', phy, held)
    fake.set_counter('TX_FRAMES', phy, frames)
    fake.set_counter('TX_RESET_DROP', phy, dropped)
    fake.set_counter('TX_UNDERRUN', phy, underran)


def identity_rows(fake):
    device = Device(fake)
    device.snapshot()
    counters = device.counters()
    return {row[0]: row for row in device.check_identity(counters)}


@pytest.mark.parametrize('variant', ['A', 'B'])
def test_identity_holds(variant):
    fake = FakeTransport(variant)
    for phy in TOOL_PHYS[variant]:
        load(fake, phy, 1_000_000 + phy, 37, 999_950 + phy, 87)
    rows = identity_rows(fake)
    assert sorted(rows) == list(TOOL_PHYS[variant])
    for phy in TOOL_PHYS[variant]:
        assert tuple(rows[phy][1:6]) == (1_000_000 + phy, 37, 999_950 + phy, 0, 87)
        assert rows[phy][6] is True


@pytest.mark.parametrize('variant', ['A', 'B'])
def test_identity_fails_on_each_side(variant):
    tool = TOOL_PHYS[variant][-1]
    for broken in [(1001, 0, 1000, 0), (1000, 1, 1000, 0), (1000, 0, 999, 0), (1000, 0, 1000, 1),
                   (1 << 32, 0, 0, 0), (1000, 0, 1000, 0, 1), (1000, 0, 998, 0, 1)]:
        fake = FakeTransport(variant)
        for phy in TOOL_PHYS[variant]:
            load(fake, phy, 1000, 0, 1000, 0)
        load(fake, tool, *broken)
        rows = identity_rows(fake)
        assert rows[tool][6] is False, broken
        for phy in TOOL_PHYS[variant]:
            if phy != tool:
                assert rows[phy][6] is True


def test_identity_uses_high_words():
    fake = FakeTransport('B')
    load(fake, 5, (3 << 32) + 10, 0, (2 << 32) + 10, 1 << 32)
    assert identity_rows(fake)[5][6] is True


@pytest.mark.parametrize('variant', ['A', 'B'])
def test_identity_counts_underruns(variant):
    """An underrun frame is in TX_UNDERRUN and not in TX_FRAMES."""
    fake = FakeTransport(variant)
    for phy in TOOL_PHYS[variant]:
        load(fake, phy, 1000, 4, 990, 10, underran=4)
    rows = identity_rows(fake)
    for phy in TOOL_PHYS[variant]:
        assert rows[phy][4] == 4 and rows[phy][6] is True
