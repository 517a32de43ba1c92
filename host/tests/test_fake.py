import pytest

from fake import FakeTransport, USB_LOSS_HOLD, USB_RELEASE, counter_address
from pdctl.transport import TransportTimeout


def exchange(fake, request, count):
    fake.write(request)
    return fake.read(count, 1e-3)


def test_register_read_and_write():
    fake = FakeTransport('B')
    assert exchange(fake, b'\x52\x00\x00', 5) == b'\x72\x42\x01\x03\x00'
    assert exchange(fake, b'\x57\x00\x10\x00\x00\x03\xe8', 2) == b'\x77\x00'
    assert exchange(fake, b'\x52\x00\x10', 5) == b'\x72\x00\x00\x03\xe8'
    assert exchange(fake, b'\x57\x00\x10\x00\x00\x00\x01', 2) == b'\x77\x00'
    assert fake.register_value('WINDOW') == 938
    assert exchange(fake, b'\x52\x7f\xf0', 5) == b'\x72\x00\x00\x00\x00'


def test_unknown_opcode_answers_7f():
    fake = FakeTransport()
    assert exchange(fake, b'\x01\x52\x00\x00', 6) == b'\x7f\x72\x41\x01\x03\x00'


def test_mdio_busy_refuses_second_start():
    fake = FakeTransport()
    fake.add_phy(3)
    start = (1 << 31) | (1 << 26) | (3 << 21) | (0 << 16) | 0x1140
    request = b'\x57\x00\x50' + start.to_bytes(4, 'big')
    assert exchange(fake, request + request, 4) == b'\x77\x00\x77\x01'
    assert fake.register_value('MDIO_CMD') >> 31 == 1
    fake.sleep(30e-6)
    assert fake.register_value('MDIO_CMD') >> 31 == 0
    assert fake.phys[3][0] == 0x1140


def test_snapshot_latches_and_flags():
    fake = FakeTransport('A')
    fake.set_counter('RX_FRAMES', 2, 0x1_0000_0005)
    address = counter_address('RX_FRAMES', 2)
    read = b'\x52' + address.to_bytes(2, 'big')
    assert exchange(fake, read, 5) == b'\x72\x00\x00\x00\x00'
    assert exchange(fake, b'\x53', 2) == b'\x73\x00'
    assert exchange(fake, read, 5) == b'\x72\x00\x00\x00\x05'
    fake.rx_up = 0x3B
    fake.set_counter('RX_FRAMES', 2, 9)
    assert exchange(fake, b'\x53', 2) == b'\x73\x04'
    assert exchange(fake, read, 5) == b'\x72\x00\x00\x00\x05'


def test_flash_program_waits_for_busy():
    fake = FakeTransport('fallback')
    stream = bytearray()
    for c, d in [(1, 0x06), (0, 0x02), (0, 0x01), (0, 0x00), (0, 0x00), (0, 0xA5), (1, 0x5A)]:
        stream += bytes([0x46, c, d])
    assert exchange(fake, bytes(stream), 14)[-2:] == b'\x66\xff'
    assert fake.flash.memory[0x10000:0x10002] == b'\xa5\x5a'
    assert fake.flash.busy(fake.now())

    # commands while busy are ignored
    exchange(fake, b'\x46\x01\x06', 2)
    assert fake.flash.ignored
    status = exchange(fake, b'\x46\x00\x05\x46\x01\x00', 4)
    assert status[3] & 1
    fake.sleep(1e-3)
    status = exchange(fake, b'\x46\x00\x05\x46\x01\x00', 4)
    assert status[3] == 0


def test_full_host_fifo_blocks_writes():
    fake = FakeTransport()
    with pytest.raises(TransportTimeout):
        fake.write(b'\x52\x00\x00' * 1000)
    assert len(fake.to_host) <= fake.fifo_to_host


def test_stall_until_usb_reset():
    fake = FakeTransport()
    fake.inject('drop', lambda fake, request: request[0] == 0x57)
    fake.write(b'\x57\x00\x10\x00\x00\x03\xe8\x52\x00\x00')
    assert fake.read(7, 1e-3) == b''
    assert fake.register_value('WINDOW') == 1000
    fake.usb_reset(USB_LOSS_HOLD / 2)
    assert fake.read(5, 1e-3) == b''
    fake.usb_reset(2 * USB_LOSS_HOLD)
    fake.write(b'\x52\x00\x00')
    assert fake.read(5, USB_RELEASE / 2) == b''
    assert fake.read(5, USB_RELEASE) == b'\x72\x41\x01\x03\x00'
