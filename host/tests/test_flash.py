import random

import pytest

from fake import FakeTransport, FakeFlash, USB_LOSS_HOLD, flash_commands
from pdctl.device import Device, PdError

FALLBACK = range(0x400000, 0x800000)
JUMP = range(0xFF0000, 0x1000000)


def pattern(length, seed):
    generator = random.Random(seed)
    return generator.randbytes(length)


def preload(fake):
    # known contents in the protected regions, so that any change there shows
    fake.flash.memory[0x400000:0x800000] = pattern(0x400000, 1)
    fake.flash.memory[0xFF0000:] = pattern(0x10000, 2)
    return bytes(fake.flash.memory[0x400000:0x800000]), bytes(fake.flash.memory[0xFF0000:])


def assert_same(actual, expected, base=0):
    assert len(actual) == len(expected), f'{len(actual)} bytes against {len(expected)}'
    if actual != expected:
        first = next(k for k in range(min(len(actual), len(expected))) if actual[k] != expected[k])
        raise AssertionError(f'first difference at 0x{base + first:06x}: '
                             f'0x{actual[first]:02x} against 0x{expected[first]:02x}')


def modifying_commands(fake):
    commands, _ = flash_commands(fake.written)
    return [c for c in commands if c[0] in (0x06, 0x02, 0x20, 0x52, 0xD8, 0x60, 0xC7)]


def test_compare_catches_one_byte():
    data = pattern(4096, 3)
    bad = bytearray(data)
    bad[1234] ^= 0x10
    with pytest.raises(AssertionError, match='0x0004d2'):
        assert_same(bytes(bad), data)


# PROTECTED RANGES
@pytest.mark.parametrize('address, length', [
    (0x400000, 0x10000), (0x7F0000, 0x10000), (0x3F0000, 0x20000), (0xFF0000, 0x10000),
    (0xFE0000, 0x20000), (0x000000, 0x1000000)])
def test_erase_refused_in_protected_range(address, length):
    fake = FakeTransport('fallback')
    fallback, jump = preload(fake)
    device = Device(fake)
    with pytest.raises((PdError, ValueError)):
        device.flash_erase(address, length)
    assert not modifying_commands(fake)
    assert not fake.flash.erases
    assert bytes(fake.flash.memory[0x400000:0x800000]) == fallback
    assert bytes(fake.flash.memory[0xFF0000:]) == jump


@pytest.mark.parametrize('address, length', [
    (0x400000, 256), (0x7F0000, 256), (0x3F0000, 0x10100), (0xFF0000, 256), (0xFE0000, 0x10100)])
def test_write_refused_in_protected_range(address, length):
    fake = FakeTransport('A')
    fallback, jump = preload(fake)
    device = Device(fake)
    with pytest.raises((PdError, ValueError)):
        device.flash_write(address, pattern(length, 4))
    assert not modifying_commands(fake)
    assert bytes(fake.flash.memory[0x400000:0x800000]) == fallback
    assert bytes(fake.flash.memory[0xFF0000:]) == jump


def test_protected_range_with_option():
    fake = FakeTransport('fallback', flash=FakeFlash(erase_time=5e-3))
    preload(fake)
    device = Device(fake)
    device.flash_erase(0x400000, 0x10000, allow_protected=True)
    assert bytes(fake.flash.memory[0x400000:0x410000]) == b'\xff' * 0x10000
    data = pattern(512, 5)
    device.flash_write(0x400000, data, allow_protected=True)
    assert bytes(fake.flash.memory[0x400000:0x400200]) == data


# ERASE AND PROGRAM
@pytest.mark.parametrize('variant', ['A', 'fallback'])
def test_erase_and_write_blocks(variant):
    fake = FakeTransport(variant, flash=FakeFlash(program_time=0.8e-3, erase_time=30e-3))
    fallback, jump = preload(fake)
    fake.flash.memory[0x800000:0x830000] = pattern(0x30000, 6)
    device = Device(fake)
    device.flash_erase(0x800000, 0x20000)
    assert bytes(fake.flash.memory[0x800000:0x820000]) == b'\xff' * 0x20000
    assert bytes(fake.flash.memory[0x820000:0x830000]) == pattern(0x30000, 6)[0x20000:]

    data = pattern(0x20000, 7)
    device.flash_write(0x800000, data)
    assert_same(bytes(fake.flash.memory[0x800000:0x820000]), data, 0x800000)
    assert not fake.flash.ignored, 'commands sent while the flash was busy'
    assert bytes(fake.flash.memory[0x400000:0x800000]) == fallback
    assert bytes(fake.flash.memory[0xFF0000:]) == jump


def test_multi_page_write_waits_for_program():
    fake = FakeTransport('B', flash=FakeFlash(program_time=3e-3))
    device = Device(fake)
    data = pattern(16 * 256, 8)
    device.flash_write(0x010000, data)
    assert_same(bytes(fake.flash.memory[0x010000:0x011000]), data, 0x010000)
    assert not fake.flash.ignored
    assert len(fake.flash.programs) == 16


def test_verify_catches_bad_byte():
    fake = FakeTransport('A')
    fake.flash.stuck[0x000345] = 0xEF
    device = Device(fake)
    data = bytes(0x10 | (k & 0xFF) for k in range(1024))
    with pytest.raises(PdError):
        device.flash_write(0x000000, data, verify=True)


def test_read_back_without_verify():
    fake = FakeTransport('A')
    fake.flash.stuck[0x000345] = 0xEF
    device = Device(fake)
    data = bytes(0x10 | (k & 0xFF) for k in range(1024))
    device.flash_write(0x000000, data, verify=False)
    readback = device.flash_read(0x000000, 1024)
    with pytest.raises(AssertionError, match='0x000345'):
        assert_same(readback, data)


# USB RESET INSIDE A PAGE PROGRAM
def page_data(index, page=0):
    state = {'page': 0}

    def match(fake, request):
        command = fake.flash.command
        if request[0] != 0x46 or command[:1] != [0x02] or len(command) != 4 + index:
            return False
        state['page'] += 1
        return state['page'] == page + 1
    return match


@pytest.mark.parametrize('mid_byte', [False, True])
@pytest.mark.parametrize('index', [0, 37, 255])
def test_usb_reset_in_page_data(index, mid_byte):
    fake = FakeTransport('fallback', flash=FakeFlash(program_time=1e-3))
    fallback, jump = preload(fake)
    device = Device(fake)

    # After the cut the page carries a page program of 0x400000, which the flash would run if
    # the stream resumed inside the command with the write enable latch still set.
    data = bytearray(pattern(3 * 256, 9))
    trap = (b'\x02\x40\x00\x00' + b'\x00' * 16)[:255 - index]
    data[257 + index:257 + index + len(trap)] = trap
    data = bytes(data)
    fake.inject('drop', page_data(index, page=1), mid_byte=mid_byte)
    device.flash_write(0x020000, data)

    assert fake.usb_resets and all(hold > USB_LOSS_HOLD for _, hold in fake.usb_resets)
    assert_same(bytes(fake.flash.memory[0x020000:0x020300]), data, 0x020000)
    assert bytes(fake.flash.memory[0x400000:0x800000]) == fallback
    assert bytes(fake.flash.memory[0xFF0000:]) == jump
    assert all(0x020000 <= address < 0x020300 for address, _ in fake.flash.programs)
    assert not fake.flash.ignored

    # write disable after the reset, before the page is sent again
    reset = sum(fake.usb_resets[0])
    after = [command for when, command in fake.flash.commands if when > reset]
    assert b'\x04' in after
    assert after.index(b'\x04') < next(k for k, c in enumerate(after) if c[0] == 0x02)
    assert device.flash_read(0x020000, 0x300) == data
