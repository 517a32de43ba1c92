import pytest

from fake import FakeTransport, FakeFlash, USB_LOSS_HOLD
from interrupt import Interrupter, in_page_data, in_register_write
from pdctl.device import Device, Unknown
from test_flash import assert_same, pattern, preload


@pytest.mark.parametrize('hold_responses', [False, True])
@pytest.mark.parametrize('index', [0, 100])
def test_cut_in_page_program(index, hold_responses):
    fake = FakeTransport('fallback', flash=FakeFlash(program_time=1e-3))
    fallback, jump = preload(fake)
    link = Interrupter(fake, in_page_data(index, page=1), hold_responses)
    device = Device(link)

    data = bytearray(pattern(3 * 256, 11))
    data[257 + index:257 + index + 4] = b'\x02\x40\x00\x00'
    device.flash_write(0x030000, bytes(data))

    assert link.fired and link.lost
    assert fake.usb_resets and all(hold > USB_LOSS_HOLD for _, hold in fake.usb_resets)
    assert_same(bytes(fake.flash.memory[0x030000:0x030300]), bytes(data), 0x030000)
    assert bytes(fake.flash.memory[0x400000:0x800000]) == fallback
    assert bytes(fake.flash.memory[0xFF0000:]) == jump
    assert not fake.flash.ignored
    assert device.identify().variant == 'fallback'


@pytest.mark.parametrize('offset', [0, 1, 4, 6])
def test_cut_in_register_write(offset):
    fake = FakeTransport('B')
    link = Interrupter(fake, in_register_write(0x0010, offset))
    device = Device(link)
    device.write('WINDOW', 20000)
    assert link.fired
    assert fake.register_value('WINDOW') == 20000
    device.write('TICK', 8000)
    assert device.read('TICK') == 8000


def test_cut_in_stats_clear():
    fake = FakeTransport('A')
    link = Interrupter(fake, in_register_write(0x0004, 4))
    device = Device(link)
    with pytest.raises(Unknown):
        device.write('CONTROL', 0x103)
    assert device.read('ID') >> 24 == 0x41
