import os
import random

import pytest

from fake import TAPS, TOOL_PHYS, counter_index
from interrupt import Interrupter, Watcher, in_page_data, in_register_write
from pdctl import config
from pdctl.device import Device, PdError, Refused
from pdctl.sim import SimTransport

pytestmark = pytest.mark.cosim

HERE = os.path.dirname(os.path.abspath(__file__))
CASES = os.path.join(HERE, '..', '..', 'tests', 'cases')
BUILD = os.environ.get('PD_COSIM_BUILD')
READY = 110e-6                     # the bridge leaves reset at 44 us and the sweep ends near 100 us
RAMP = 4.1e-3
VARIANTS = ['A', 'B']
FAST = pytest.mark.fast


def images(*names, fast=()):
    return [pytest.param(name, marks=FAST) if name in fast else name for name in names]


@pytest.fixture
def open_sim(run_record):
    sims = []

    def start(variant, plusargs=()):
        sim = SimTransport(variant, build_dir=BUILD, plusargs=list(plusargs))
        sims.append(sim)
        run_record['sims'].append(sim)
        sim.sleep(READY)
        return sim
    yield start
    for sim in sims:
        sim.close()


def quiet(*args):
    pass


def short_window(device, sim):
    # A decrease of W ramps down by one cycle in every four, so the 93,767 cycles left by the
    # reset take 3.96 ms to reach 938, and traffic is sent only after that.
    device.stop()
    device.apply_settings(config.parse_settings(os.path.join(CASES, 'pdctl_settings.txt')))
    device.start()
    sim.sleep(RAMP)


def tool_totals(sim, variant):
    return (sum(sim.tool_frames(phy) for phy in TOOL_PHYS[variant]),
            sum(sim.tool_fcs_errors(phy) for phy in TOOL_PHYS[variant]))


def wait_for_frames(sim, variant, target, limit, step=10e-6):
    """Sleep until the tool ports have sent `target` frames in all, then 20 us more."""
    deadline = sim.now() + limit
    while tool_totals(sim, variant)[0] < target and sim.now() < deadline:
        sim.sleep(step)
    sim.sleep(20e-6)
    return tool_totals(sim, variant)


def drain(sim, device, variant, limit):
    """Sleep until the wheel is empty and the tool ports have been quiet for 20 us."""
    deadline = sim.now() + limit
    last = None
    while sim.now() < deadline:
        frames = tool_totals(sim, variant)[0]
        if frames == last and device.read('STATUS') >> 17 & 1:
            return True
        last = frames
        sim.sleep(20e-6)
    return False


def trace_counters(path):
    values = {}
    for line in open(path):
        words = line.split()
        if len(words) == 3 and words[0] == 'CNT':
            values[int(words[1])] = int(words[2], 0)
    return values


def compare_with_trace(counters, trace):
    differences = []
    for (name, phy), value in counters.items():
        index = counter_index(name, phy or 0)
        if trace.get(index, 0) != value:
            differences.append('%s[%s] pdctl %d trace %d' % (name, phy, value, trace.get(index, 0)))
    return differences


def identity_failures(device, counters):
    return [row for row in device.check_identity(counters) if not row[6]]


def preload_protected(sim):
    generator = random.Random(5)
    fallback = generator.randbytes(0x400000)
    jump = generator.randbytes(0x10000)
    sim.flash_poke(0x400000, fallback)
    sim.flash_poke(0xFF0000, jump)
    return fallback, jump


def assert_protected_unchanged(sim, fallback, jump):
    assert sim.flash_peek(0x400000, 0x400000) == fallback, 'fallback slot changed'
    assert sim.flash_peek(0xFF0000, 0x10000) == jump, 'jump block changed'


def first_difference(actual, expected):
    if len(actual) != len(expected):
        return 'length %d against %d' % (len(actual), len(expected))
    for k in range(len(expected)):
        if actual[k] != expected[k]:
            return 'offset 0x%x: 0x%02x against 0x%02x' % (k, actual[k], expected[k])
    return None


@pytest.mark.fast
def test_compare_helpers_catch_faults():
    data = bytes(range(256)) * 4
    assert first_difference(data, data) is None
    assert first_difference(data[:100] + b'\x00' + data[101:], data) == 'offset 0x64: 0x00 against 0x64'
    assert compare_with_trace({('TX_FRAMES', 4): 7}, {counter_index('TX_FRAMES', 4): 7}) == []
    assert compare_with_trace({('TX_FRAMES', 4): 7}, {counter_index('TX_FRAMES', 4): 8})
    assert compare_with_trace({('LOOKUPS', None): 3}, {counter_index('LOOKUPS'): 4})


# BRING-UP
@pytest.mark.parametrize('variant', VARIANTS)
def test_bringup(open_sim, variant):
    sim = open_sim(variant)
    device = Device(sim)
    identity = device.identify()
    assert identity.variant == variant and tuple(identity.version) == (1, 3, 0)
    status = device.read('STATUS')
    assert status >> 18 & 3 == 3, 'PLLs not locked: STATUS 0x%08x' % status

    device.stop()
    board = config.parse_board(os.path.join(CASES, 'pdctl_board.txt'))
    config.run_board(device, board, report=quiet)
    for phy, steps in board:
        registers = sim.mdio_phy_regs(phy)
        for _, op, register, value, mask in steps:
            if op == 'write' and register != 0:
                assert registers[register] == value, (phy, register)
        assert registers[0] & 0xFDFF == 0x1140

    settings = config.parse_settings(os.path.join(CASES, 'pdctl_settings.txt'))
    device.apply_settings(settings)
    assert device.read('WINDOW') == 938 and device.read('TICK') == 7663
    assert device.read('SEED_LO') == 0x89ABCDEF and device.read('SEED_HI') == 0x01234567
    assert device.read('EXCLUDE') == 0x7
    if variant == 'B':
        assert device.read('PREFERENCE') == settings['preference']
    device.start()
    assert device.read('CONTROL') & 3 == (3 if variant == 'A' else 1)
    assert device.snapshot() == 0
    assert sim.model_errors() == 0


# FRAME_MAX
@pytest.mark.fast
def test_frame_max_judges_received_frames(open_sim):
    """frame-max with ingest running stops it, writes and reads back, and restarts it; a plain
    write while ingest runs is refused. Frames longer than the value are length errors."""
    sim = open_sim('A')
    device = Device(sim)
    assert device.read('FRAME_MAX') == 9600
    assert device.set_frame_max(1518) == 1518
    assert device.read('CONTROL') & 3 == 3
    with pytest.raises(Refused):
        device.write('FRAME_MAX', 2000)
    assert device.read('FRAME_MAX') == 1518

    sim.send_frames(0, 6, seed=1, length=(1519, 2000))
    sim.send_frames(1, 6, seed=2, length=(64, 1518))
    sim.sleep(150e-6)
    assert device.set_frame_max(9600) == 9600
    sim.send_frames(0, 3, seed=3, length=(9000, 9600))
    sim.send_frames(1, 2, seed=4, length=(9601, 9700))
    sim.sleep(250e-6)
    assert device.snapshot() == 0
    counters = device.counters()
    assert [counters[('RX_FRAMES', tap)] for tap in (0, 1)] == [9, 8]
    assert [counters[('RX_LEN_ERR', tap)] for tap in (0, 1)] == [6, 2]
    assert counters[('RX_FCS_ERR', 0)] == counters[('RX_FCS_ERR', 1)] == 0
    assert sim.model_errors() == 0


# TRAFFIC AND COUNTERS
@pytest.mark.parametrize('variant', VARIANTS)
def test_traffic_counters(open_sim, variant):
    sim = open_sim(variant)
    device = Device(sim)
    short_window(device, sim)
    sent = 0
    for tap in TAPS[variant][:2]:
        sim.send_frames(tap, 40, seed=tap + 1, length=(64, 256))
        sent += 40
    assert drain(sim, device, variant, 1e-3)
    frames, errors = tool_totals(sim, variant)
    assert errors == 0

    # Two taps at line rate exceed B's single tool port, so some survivors drop for rate.
    assert device.snapshot() == 0
    counters = device.counters()
    for tap in TAPS[variant][:2]:
        assert counters[('RX_FRAMES', tap)] == 40
    admitted = sum(counters[('ADMITTED', phy)] for phy in TOOL_PHYS[variant])
    rate = sum(counters[('RATE_DROP', phy)] for phy in TOOL_PHYS[variant])
    assert admitted + rate == sent
    assert sum(counters[('TX_FRAMES', phy)] for phy in TOOL_PHYS[variant]) == admitted == frames
    assert not identity_failures(device, counters)

    trace = sim.finish()
    passed, report = sim.check()
    assert passed, report
    assert compare_with_trace(counters, trace_counters(trace)) == []


def test_traffic_counters_mismatch_is_seen(open_sim):
    # The same run with one counter changed must fail the comparison and the identity.
    sim = open_sim('A')
    device = Device(sim)
    short_window(device, sim)
    sim.send_frames(0, 20, seed=9, length=(64, 128))
    wait_for_frames(sim, 'A', 20, 300e-6)
    device.snapshot()
    counters = device.counters()
    tool = next(phy for phy in TOOL_PHYS['A'] if counters[('TX_FRAMES', phy)])
    counters[('TX_FRAMES', tool)] -= 1
    assert identity_failures(device, counters)
    trace = sim.finish()
    assert compare_with_trace(counters, trace_counters(trace))


# COUNTING IDENTITY ACROSS RESETS
@pytest.mark.parametrize('variant, taps', [('A', 2), ('B', 2), ('B', 1)])
def test_identity_after_transmit_reset(open_sim, variant, taps):
    sim = open_sim(variant)
    device = Device(sim)
    short_window(device, sim)
    tool = TOOL_PHYS[variant][-1]
    for tap in TAPS[variant][:taps]:
        sim.send_frames(tap, 60, seed=20 + tap, length=(64, 200))
    sim.sleep(40e-6)
    device.write('RESET', 1 << (8 + tool))
    sim.sleep(30e-6)
    device.write('RESET', 0)
    assert drain(sim, device, variant, 1.5e-3)

    assert device.snapshot() == 0
    counters = device.counters()
    assert counters[('TX_HELD', tool)] + counters[('TX_RESET_DROP', tool)] > 0, 'the reset met no frame'
    assert not identity_failures(device, counters), device.check_identity(counters)
    trace = sim.finish()
    passed, report = sim.check()
    assert passed, report
    assert compare_with_trace(counters, trace_counters(trace)) == []


@pytest.mark.parametrize('variant', VARIANTS)
def test_identity_after_engine_reset(open_sim, variant):
    sim = open_sim(variant)
    device = Device(sim)
    short_window(device, sim)
    for tap in TAPS[variant][:2]:
        sim.send_frames(tap, 60, seed=30 + tap, length=(64, 200))
    sim.sleep(45e-6)
    device.write('RESET', 1 << 16)
    deadline = sim.now() + 200e-6
    while device.read('STATUS') >> 16 & 1 and sim.now() < deadline:
        sim.sleep(5e-6)
    assert not device.read('STATUS') >> 16 & 1, 'sweep still running'
    assert device.read('WINDOW') == 938
    device.start(clear=False)
    assert drain(sim, device, variant, 1.5e-3)

    assert device.snapshot() == 0
    counters = device.counters()
    assert not identity_failures(device, counters), device.check_identity(counters)
    trace = sim.finish()
    passed, report = sim.check()
    assert passed, report


# CAPTURE PHASE SWEEP
class SweepTraffic:
    def __init__(self, sim, variant):
        self.sim = sim
        self.variant = variant
        self.results = {}

    def __call__(self, step):
        frames, errors = tool_totals(self.sim, self.variant)
        self.sim.send_frames(0, 12, seed=100 + step, length=(64, 128))
        after = wait_for_frames(self.sim, self.variant, frames + 12, 150e-6)
        self.results[step] = (after[0] - frames, after[1] - errors)
        return after[1] - errors


@pytest.mark.parametrize('variant, early, late, passing, middle', [
    ('A', 7.05, 1.5, [5, 6, 7], 6), ('B', 7.05, 1.5, [5, 6, 7], 6),
    ('A', 5.5, 0.7, [0, 1, 2, 3, 4, 5, 6], 3)])
def test_capture_sweep_partial_window(open_sim, variant, early, late, passing, middle):
    # The SRAM model drives valid data from `early` ns after its clock edge to `late` ns after
    # the next one, and the passing steps were found with the same model.
    sim = open_sim(variant)
    device = Device(sim)
    short_window(device, sim)
    sim.set_sram_window(early, late)
    traffic = SweepTraffic(sim, variant)
    chosen = device.capture_sweep(traffic)
    clean = sorted(step for step, (frames, errors) in traffic.results.items()
                   if errors == 0 and frames == 12)
    assert clean == passing, traffic.results
    assert chosen == middle
    value = device.read('CAPTURE_PHASE')
    assert value & 7 == middle and value >> 8 & 7 == middle and not value >> 16 & 1


@pytest.mark.parametrize('variant', VARIANTS)
def test_capture_sweep_no_step_passes(open_sim, variant):
    # The window closes before it opens, so every step must fail and the sweep with it.
    sim = open_sim(variant)
    device = Device(sim)
    short_window(device, sim)
    sim.set_sram_window(8.0, 0.5)
    traffic = SweepTraffic(sim, variant)
    with pytest.raises(PdError):
        device.capture_sweep(traffic)
    assert all(errors > 0 for _, errors in traffic.results.values()), traffic.results


# FLASH
# A flash write reads the rest of each block that it touches and verifies the whole block, about
# 80 ms of simulated time a block, which A and B run at about 50 us per second. The bridge's flash
# path is the same in every image, so the block-sized cases run in the fallback, and A runs the
# page-program reset and the busy timing.
def flash_image(length, seed):
    return random.Random(seed).randbytes(length)


@pytest.mark.parametrize('variant, address, length', [('fallback', 0x800000, 3 * 0x10000)])
def test_flash_write_and_verify(open_sim, variant, address, length):
    sim = open_sim(variant)
    fallback, jump = preload_protected(sim)
    sim.flash_poke(address, b'\x00' * length)
    device = Device(sim)
    data = flash_image(length, 1)
    device.flash_write(address, data)
    assert first_difference(sim.flash_peek(address, length), data) is None
    assert device.flash_read(address, 64) == data[:64]
    events = sim.flash_log()
    assert any(kind == 'erase' for _, kind, _, _ in events)
    assert sum(kind == 'program' for _, kind, _, _ in events) == (length + 255) // 256
    assert_protected_unchanged(sim, fallback, jump)


@pytest.mark.parametrize('variant', ['fallback'])
def test_flash_verify_catches_corrupt_byte(open_sim, variant):
    sim = open_sim(variant)
    data = flash_image(1024, 2)
    programmed = []
    planted = []

    # The write reads the block before it erases it, so the byte is changed at the first read
    # after a page program, which is the verify.
    def corrupt(request, flash_command):
        if request[0] != 0x46 or flash_command:
            return
        if request[2] == 0x02:
            programmed.append(sim.now())
        if request[2] == 0x03 and programmed and not planted:
            sim.flash_poke(0x020000 + 300, bytes([data[300] ^ 0x04]))
            planted.append(sim.now())
    device = Device(Watcher(sim, corrupt))
    with pytest.raises(PdError):
        device.flash_write(0x020000, data, verify=True)
    assert planted


@pytest.mark.parametrize('variant', images('A', 'fallback', fast=['A', 'fallback']))
def test_flash_refuses_fallback_slot(open_sim, variant):
    sim = open_sim(variant)
    fallback, jump = preload_protected(sim)
    device = Device(sim)
    with pytest.raises(PdError):
        device.flash_erase(0x400000, 0x10000)
    with pytest.raises(PdError):
        device.flash_write(0xFF0000, b'\x00' * 256)
    assert not [event for event in sim.flash_log() if event[1] in ('erase', 'program')]
    assert_protected_unchanged(sim, fallback, jump)


@pytest.mark.parametrize('variant, pages', [('A', 3), ('fallback', 6)])
def test_flash_multi_page_busy(open_sim, variant, pages):
    # program and erase at the part's figures: 3 ms a page, the slowest, and 0.5 ms an erase
    sim = open_sim(variant, ['+flash_program_ns=3000000', '+flash_erase_ns=500000'])
    device = Device(sim)
    data = flash_image(pages * 256, 3)
    device.flash_write(0x030000, data)
    assert first_difference(sim.flash_peek(0x030000, len(data)), data) is None
    events = sim.flash_log()
    programs = [when for when, kind, _, _ in events if kind == 'program']
    assert len(programs) == pages
    assert all(later - earlier >= 3e-3 for earlier, later in zip(programs, programs[1:]))
    assert not [event for event in events if event[1] == 'abort']


# MDIO
@pytest.mark.parametrize('variant', images('A', 'B', 'fallback', fast=['fallback']))
def test_mdio_back_to_back(open_sim, variant):
    sim = open_sim(variant)
    device = Device(sim)
    for phy in range(6):
        device.mdio_write(phy, 20, 0x0A00 + phy)
        device.mdio_write(phy, 4, 0x0001 + (phy << 5))
    for phy in range(6):
        registers = sim.mdio_phy_regs(phy)
        assert registers[20] == 0x0A00 + phy and registers[4] == 0x0001 + (phy << 5)
        assert device.mdio_read(phy, 20) == 0x0A00 + phy
        assert device.mdio_read(phy, 2) == registers[2]
    assert sim.model_errors() == 0


# USB RESETS
@pytest.mark.parametrize('variant', images('A', 'fallback', fast=['fallback']))
def test_usb_reset_in_page_program(open_sim, variant):
    sim = open_sim(variant)
    fallback, jump = preload_protected(sim)

    # The data after the cut holds a page program of 0x400000, which would run if the stream
    # resumed inside the command.
    data = bytearray(flash_image(3 * 256, 4))
    data[256 + 41:256 + 45] = b'\x02\x40\x00\x00'
    data = bytes(data)
    link = Interrupter(sim, in_page_data(40, page=1))
    device = Device(link)
    device.flash_write(0x040000, data)
    assert link.fired, 'the stream was never cut'
    assert first_difference(sim.flash_peek(0x040000, len(data)), data) is None
    assert_protected_unchanged(sim, fallback, jump)
    assert device.identify().variant == variant
    assert device.flash_read(0x040000, 16) == data[:16]


@pytest.mark.parametrize('variant, offset', [
    pytest.param('A', 4, marks=FAST), ('A', 7), ('B', 4), ('B', 7),
    pytest.param('fallback', 4, marks=FAST), ('fallback', 7)])
def test_usb_reset_in_register_write(open_sim, variant, offset):
    # Offset 7 lets the whole request through and keeps its response, so the write was done.
    sim = open_sim(variant)
    fallback, jump = preload_protected(sim)
    link = Interrupter(sim, in_register_write(0x0014, offset), hold_responses=offset == 7)
    device = Device(link)
    device.write('TICK', 8000)
    assert link.fired
    assert device.read('TICK') == 8000
    device.write('PREFERENCE', 0x0123)
    assert device.read('PREFERENCE') == 0x0123
    assert device.identify().variant == variant
    assert_protected_unchanged(sim, fallback, jump)
