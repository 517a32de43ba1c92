import pytest

from conftest import (CONTROL, L, T_DEFAULT, T_MIN, TICK, W_DEFAULT, counter,
                      ipv4_frame, raw_frame, run, select_ref)

from pdmodel import regs

START = 10_000
DUE = START + W_DEFAULT
BIG = 1_518
BIG_COST = 3 * (BIG + 20)
JUMBO = 9_600
JUMBO_COST = 3 * (JUMBO + 20)


def backlog(out):
    return out.virtual_start_q - 4 * out.due


def big_frames(pd, offsets, length=BIG):
    return [pd.Frame(tap, START + offset, raw_frame(100 + tap, length, tap))
            for tap, offset in enumerate(offsets)]


@pytest.mark.parametrize("gap, admitted", [(7_215, True), (7_214, False)])
def test_exact_boundary_at_minimum_tick(pd, gap, admitted):
    """Specification, Egress admission: with T = 7,663 the rule B + 4L <= 4T admits while
    B <= 28,860 quarter cycles, exactly one 9,600-byte frame. Two of them at one due are both
    admitted and leave B = 57,720, and a third 7,215 cycles later sees 28,860 (admitted, at the
    bound) while 7,214 cycles later it sees 28,864 (dropped)."""
    frames = big_frames(pd, [0, 0, gap], JUMBO)
    res = run(pd, frames, "A", writes=[pd.RegWrite(0, TICK, 100)])
    outs = res.ports[4]
    assert [backlog(out) for out in outs[:2]] == [0, JUMBO_COST]
    assert JUMBO_COST == 4 * (T_MIN - L)
    if admitted:
        assert len(outs) == 3
        assert backlog(outs[2]) == 2 * JUMBO_COST - 4 * gap == 4 * (T_MIN - L)
        assert counter(res, "ADMITTED", 4) == 3
        assert counter(res, "RATE_DROP", 4) == 0
    else:
        assert len(outs) == 2
        assert counter(res, "ADMITTED", 4) == 2
        assert counter(res, "RATE_DROP", 4) == 1
    assert all(out.deadline == out.due + T_MIN for out in outs)


@pytest.mark.parametrize("gap, admitted", [(5_503, True), (5_502, False)])
def test_exact_boundary_at_default_tick(pd, gap, admitted):
    """Specification, Egress admission: at T = 9,375 the bound is B <= 35,708. Two 9,600-byte
    frames at one due are admitted (the second sees 28,860) and leave B = 57,720, so a third
    must come 5,503 cycles later (B = 35,708) to be admitted."""
    frames = big_frames(pd, [0, 0, gap], JUMBO)
    res = run(pd, frames, "B")
    outs = res.ports[5]
    assert [backlog(out) for out in outs[:2]] == [0, JUMBO_COST]
    assert len(outs) == (3 if admitted else 2)
    assert counter(res, "RATE_DROP", 5) == (0 if admitted else 1)
    if admitted:
        assert backlog(outs[2]) == 2 * JUMBO_COST - 4 * gap == 4 * (T_DEFAULT - L)


@pytest.mark.parametrize("length, cost", [(9_600, 28_860), (16_383, 49_209), (20_000, 49_209)])
def test_cost_of_long_frames(pd, length, cost):
    """Specification, Egress admission: a frame of any length costs 3 (len + 20), with len
    saturated at 16,383. The longer ones are length errors at any FRAME_MAX and never
    reach admission, so the cost is taken from regs.wire_units."""
    assert regs.wire_units(length) == cost


def test_backlog_counts_wire_bytes_in_quarter_cycles(pd):
    """Specification, Egress admission: a frame adds 3 (len + 20), and the backlog
    falls by 4 per cycle of due gap and saturates at zero."""
    lengths = [64, 65, 1000, 64]
    offsets = [0, 10, 20, 2_000]
    frames = [pd.Frame(tap, START + offset, raw_frame(tap, length, tap))
              for tap, (length, offset) in enumerate(zip(lengths, offsets))]
    res = run(pd, frames, "A")
    outs = res.ports[4]
    b1 = 3 * 84
    b2 = b1 - 40 + 3 * 85
    b3 = b2 - 40
    assert [backlog(out) for out in outs] == [0, b1 - 40, b3, 0]
    assert [out.virtual_start_q for out in outs][:2] == [4 * DUE, 4 * (DUE + 10) + b1 - 40]


@pytest.mark.parametrize("gap", [2_400, 1 << 17, (1 << 19) + 5, 1 << 20, (1 << 20) + 1_000, 656_250])
def test_idle_port_backlog_cleared(pd, gap):
    """Specification, Egress admission: an idle port's backlog reaches zero and stays
    there however long the gap, including gaps of 2^20 cycles where a 20-bit due
    difference wraps to zero (656,250 cycles is the 7 ms gap)."""
    frames = big_frames(pd, [0, 0])
    late = raw_frame(55, 64, 2)
    frames.append(pd.Frame(2, START + gap, late))
    res = run(pd, frames, "A")
    outs = res.ports[4]
    assert len(outs) == 3
    assert outs[2].data == late
    assert outs[2].due == DUE + gap
    assert backlog(outs[2]) == 0


def test_saturated_port_drops_for_rate(pd):
    """Specification, Egress admission: unique 1,518-byte frames on four taps offer four
    times a tool port's rate, and the port admits about a quarter of them."""
    frames = []
    for index in range(200):
        for tap in range(4):
            frames.append(pd.Frame(tap, START + 1_154 * index + tap,
                                   raw_frame(index * 8 + tap, BIG, tap)))
    res = run(pd, frames, "A", writes=[pd.RegWrite(0, CONTROL, 0x1)])
    outs = res.ports[4]
    admitted = counter(res, "ADMITTED", 4)
    assert admitted == len(outs)
    assert admitted + counter(res, "RATE_DROP", 4) == 800
    assert 200 <= admitted <= 200 + 8
    for out in outs:
        assert backlog(out) + 4 * L <= 4 * T_DEFAULT


def test_select_bit_chooses_tool_port(pd):
    """Specification, Tool-port select: in variant A bit 0 goes to PHY 4 and bit 1 to
    PHY 5 unless SELECT_EN is clear. Variant B sends all to PHY 5."""
    frames = []
    for index in range(16):
        data = ipv4_frame(0x0A000000 + index, 0x0A0000FF, length=64, tap=0)
        frames.append(pd.Frame(0, START + 200 * index, data))
    ports = {frame.data: 4 + select_ref(frame.data) for frame in frames}
    assert set(ports.values()) == {4, 5}
    res = run(pd, frames, "A")
    for port, outs in res.ports.items():
        assert all(ports[out.data] == port for out in outs)
    assert sum(len(outs) for outs in res.ports.values()) == 16
    off = run(pd, frames, "A", writes=[pd.RegWrite(0, CONTROL, 0x1)])
    assert len(off.ports[4]) == 16
    assert not off.ports.get(5)
    single = run(pd, frames, "B")
    assert len(single.ports[5]) == 16
    assert not single.ports.get(4)


# TRANSMIT RESET
def test_tx_hold_drops_survivors_offered(pd):
    """Specification, Resets and clock loss (tx) and Egress admission step 2: survivors
    released while the port is held are freed and counted in TX_RESET_DROP and TX_HELD,
    while those due well before or after are sent. Due times sit at least 700 cycles from the
    hold's edges, more than D plus the release pipeline."""
    frames = [pd.Frame(0, START + 2_000 * k, raw_frame(k, 64, 0)) for k in range(10)]
    hold = (DUE + 3_234, DUE + 8_734, 4)
    res = run(pd, frames, "A", holds=[hold])
    sent = [out.data for out in res.ports[4]]
    assert sent == [frames[k].data for k in (0, 1, 5, 6, 7, 8, 9)]
    assert counter(res, "TX_RESET_DROP", 4) == 3
    assert counter(res, "TX_HELD", 4) == 3
    assert counter(res, "ADMITTED", 4) == 7
    assert counter(res, "ADMITTED", 4) + counter(res, "TX_HELD", 4) == (
        counter(res, "TX_FRAMES", 4) + counter(res, "TX_RESET_DROP", 4))
    assert all(backlog(out) == 0 for out in res.ports[4])


def test_tx_hold_other_port_unaffected(pd):
    """Specification, Resets and clock loss (tx): a hold on PHY 5 does not touch PHY 4."""
    frames = [pd.Frame(0, START + 2_000 * k, raw_frame(k, 64, 0)) for k in range(5)]
    res = run(pd, frames, "A", holds=[(DUE - 1_000, DUE + 20_000, 5)])
    assert len(res.ports[4]) == 5
    assert counter(res, "TX_RESET_DROP", 5) == 0


def test_tx_hold_resumes_with_zero_backlog(pd):
    """Specification, Resets and clock loss (tx): four 1,518-byte frames admitted at one
    due leave 18,456 quarter cycles of backlog. After a hold from due + 1,000 to
    due + 1,500 the next survivor (due + 2,000) is admitted with B = 0, where plain decay
    would leave 10,456. Each frame admitted before the hold is either sent or flushed."""
    frames = big_frames(pd, [0, 0, 0, 0])
    after = raw_frame(77, 64, 0)
    frames.append(pd.Frame(0, START + 2_000, after))
    res = run(pd, frames, "A", holds=[(DUE + 1_000, DUE + 1_500, 4)])
    outs = res.ports[4]
    assert outs[-1].data == after
    assert backlog(outs[-1]) == 0
    before = [out for out in outs if out.data != after]
    assert len(before) + counter(res, "TX_RESET_DROP", 4) == 4
    assert counter(res, "ADMITTED", 4) == 5
    assert counter(res, "TX_HELD", 4) == 0
