import pytest

from fake import (FakeTransport, USB_LOSS_HOLD, COUNTER_GROUPS, GLOBAL_COUNTERS, TAPS, TOOL_PHYS,
                  counter_address, parse_requests, flash_commands)
from pdctl.device import Device, PdError, ProtocolError, Refused, Unknown
from pdctl.transport import TransportTimeout


def requests_of(fake, action):
    start = len(fake.written)
    result = action()
    return result, parse_requests(fake.written[start:])


def register_write(address, value):
    return b'\x57' + address.to_bytes(2, 'big') + value.to_bytes(4, 'big')


def register_read(address):
    return b'\x52' + address.to_bytes(2, 'big')


def writes_to(fake, address):
    return [value for _, written, value in fake.writes if written == address]


def counter_names(variant):
    """Every counter of an image as (name, phy)."""
    names = []
    for group, name in enumerate(COUNTER_GROUPS):
        if group in (0, 1, 2, 3, 4):
            phys = range(6)
        elif group in (5, 6, 7, 8, 9):
            phys = TAPS[variant]
            if group == 6 and variant != 'B':
                phys = ()
        elif group == 15:
            continue
        else:
            phys = TOOL_PHYS[variant]
        names += [(name, phy) for phy in phys]
    return names


# IDENTIFY
@pytest.mark.parametrize('variant', ['A', 'B', 'fallback'])
def test_identify(variant):
    fake = FakeTransport(variant)
    identity, requests = requests_of(fake, Device(fake).identify)
    assert identity.variant == variant
    assert tuple(identity.version) == (1, 3, 0)
    assert identity.raw == fake.register_value('ID')
    assert register_read(0x0000) in requests


# ENCODING
def test_register_read_encoding():
    fake = FakeTransport('A')
    device = Device(fake)
    value, requests = requests_of(fake, lambda: device.read('WINDOW'))
    assert requests == [b'\x52\x00\x10']
    assert value == 93768
    value, requests = requests_of(fake, lambda: device.read(0x0014))
    assert requests == [b'\x52\x00\x14']
    assert value == 9375


def test_register_write_encoding():
    fake = FakeTransport('A')
    device = Device(fake)
    _, requests = requests_of(fake, lambda: device.write('WINDOW', 5000))
    assert requests[0] == b'\x57\x00\x10\x00\x00\x13\x88'
    assert [r for r in requests if r[0] == 0x57] == [requests[0]]
    assert fake.register_value('WINDOW') == 5000
    _, requests = requests_of(fake, lambda: device.write(0x0034, 0x7FFF))
    assert requests[0] == b'\x57\x00\x34\x00\x00\x7f\xff'
    assert fake.register_value('PREFERENCE') == 0x7FFF


def test_snapshot_encoding_and_flags():
    fake = FakeTransport('A')
    device = Device(fake)
    flags, requests = requests_of(fake, device.snapshot)
    assert requests == [b'\x53']
    assert flags == 0
    fake.rx_up = 0x3F & ~(1 << 2)
    fake.tx_up = False
    assert device.snapshot() == 0x44


def test_snapshot_fallback():
    fake = FakeTransport('fallback')
    assert Device(fake).snapshot() == 0x7F


def test_flash_read_encoding():
    fake = FakeTransport('A')
    fake.flash.memory[0x400100:0x400103] = b'\x11\x22\x33'
    data, requests = requests_of(fake, lambda: Device(fake).flash_read(0x400100, 3))
    assert data == b'\x11\x22\x33'
    example = [b'\x46\x00\x03', b'\x46\x00\x40', b'\x46\x00\x01', b'\x46\x00\x00',
               b'\x46\x00\x00', b'\x46\x00\x00', b'\x46\x01\x00']
    assert any(requests[k:k + 7] == example for k in range(len(requests))), \
        'the read is not sent as in the host protocol example'


def test_flash_transfer_control_bits():
    fake = FakeTransport('A')
    device = Device(fake)
    data = bytes((7 * k + 3) & 0xFF for k in range(600))
    device.flash_write(0x010000, data)
    assert device.flash_read(0x010000, len(data)) == data
    assert bytes(fake.flash.memory[0x010000:0x010000 + 600]) == data

    # every transfer's reserved bits are 0, and C ends every command
    transfers = [r for r in parse_requests(fake.written) if r[0] == 0x46]
    assert all(r[1] & 0xFE == 0 for r in transfers)
    commands, trailing = flash_commands(fake.written)
    assert trailing == b''

    # page programs stay inside their page and follow a write enable
    programs = [k for k, c in enumerate(commands) if c[0] == 0x02]
    assert programs
    for k in programs:
        address = int.from_bytes(commands[k][1:4], 'big')
        assert (address & 0xFF) + len(commands[k]) - 4 <= 256
        assert commands[k - 1] == b'\x06'
    assert not fake.flash.ignored


# WINDOW AND ORDER
def fill_counters(fake, variant):
    expected = {}
    for k, (name, phy) in enumerate(counter_names(variant)):
        value = (k + 1) * 0x1_0000_0001 + phy
        fake.set_counter(name, phy, value)
        expected[(name, phy)] = value
    for n, name in enumerate(GLOBAL_COUNTERS):
        fake.set_counter(name, n, 0x7700 + n)
        expected[(name, None)] = 0x7700 + n
    return expected


def global_value(counters, name):
    values = [value for (counter, phy), value in counters.items() if counter == name]
    assert len(values) == 1, f'{name} appears {len(values)} times'
    return values[0]


@pytest.mark.parametrize('variant', ['A', 'B'])
def test_counters_matched_in_order(variant):
    fake = FakeTransport(variant)
    expected = fill_counters(fake, variant)
    device = Device(fake)
    device.snapshot()
    counters = device.counters()
    for key, value in expected.items():
        if key[1] is None:
            assert global_value(counters, key[0]) == value
        else:
            assert counters[key] == value, key
    assert fake.max_outstanding > 1, 'counters were read one round trip at a time'
    assert fake.timeouts == 0
    assert not fake.usb_resets


def test_window_respects_host_fifo():
    fake = FakeTransport('A')
    fake.fifo_to_host = 64
    fake.fifo_to_device = 64
    expected = fill_counters(fake, 'A')
    device = Device(fake)
    device.snapshot()
    counters = device.counters()
    assert counters[('RX_FRAMES', 5)] == expected[('RX_FRAMES', 5)]
    assert fake.timeouts == 0
    assert not fake.usb_resets


def test_explicit_window_is_kept():
    fake = FakeTransport('B')
    fill_counters(fake, 'B')
    device = Device(fake, window=4)
    device.snapshot()
    device.counters()
    assert 1 < fake.max_outstanding <= 4


# TIME-OUT AND RECOVERY
def is_counter_read(fake, request):
    return request[0] == 0x52 and int.from_bytes(request[1:3], 'big') >= 0x1000


@pytest.mark.parametrize('kind', ['drop', 'lose'])
def test_missing_response_recovers(kind):
    fake = FakeTransport('A')
    expected = fill_counters(fake, 'A')
    device = Device(fake)
    device.snapshot()
    fake.inject(kind, is_counter_read, skip=7)
    counters = device.counters()
    for key, value in expected.items():
        if key[1] is not None:
            assert counters[key] == value, key
    assert fake.timeouts >= 1
    assert fake.usb_resets, 'no usb reset after the time-out'
    assert all(hold > USB_LOSS_HOLD for _, hold in fake.usb_resets)

    # later commands succeed
    assert device.read('TICK') == 9375
    assert device.identify().variant == 'A'


def test_silent_bridge_is_an_error():
    fake = FakeTransport('A')
    device = Device(fake)
    fake.dead = True
    with pytest.raises((PdError, TransportTimeout)):
        device.read('WINDOW')
    assert fake.usb_resets
    assert fake.now() < 60.0


@pytest.mark.parametrize('kind', ['drop', 'lose'])
def test_register_write_recovers(kind):
    fake = FakeTransport('A')
    device = Device(fake)
    fake.inject(kind, lambda fake, request: request[:3] == b'\x57\x00\x10')
    device.write('WINDOW', 20000)
    assert fake.register_value('WINDOW') == 20000
    assert fake.usb_resets
    assert register_read(0x0010) in parse_requests(fake.written), 'WINDOW was not read back'
    device.write('TICK', 8000)
    assert fake.register_value('TICK') == 8000


@pytest.mark.parametrize('kind', ['drop', 'lose'])
@pytest.mark.parametrize('register, value', [('CONTROL', 0x103), ('RESET', 0x10000)])
def test_self_clearing_write_is_unknown(kind, register, value):
    fake = FakeTransport('A')
    device = Device(fake)
    address = {'CONTROL': 0x0004, 'RESET': 0x0008}[register]
    fake.inject(kind, lambda fake, request: request[:3] == register_write(address, 0)[:3])
    with pytest.raises(Unknown):
        device.write(register, value)
    assert len(writes_to(fake, address)) == (1 if kind == 'drop' else 0), 'written again'
    assert device.read('ID') >> 24 == 0x41


# REFUSED WRITES AND BAD RESPONSES
def test_refused_write_raises():
    fake = FakeTransport('A')
    device = Device(fake)
    fake.inject('refuse', lambda fake, request: request[:3] == b'\x57\x00\x10')
    with pytest.raises(Refused):
        device.write('WINDOW', 1234)
    requests = parse_requests(fake.written)
    assert sum(r[:3] == b'\x57\x00\x10' for r in requests) == 1, 'refused write was retried'
    assert fake.register_value('WINDOW') == 93768


def test_refused_write_stops_the_window():
    fake = FakeTransport('B')
    device = Device(fake)
    device.write('CONTROL', 0)
    fake.inject('refuse', lambda fake, request: request[:3] == b'\x57\x00\x14')
    with pytest.raises(Refused):
        device.apply_settings({'window': 5000, 'tick': 8000, 'preference': 0x0111,
                               'seed': 0x9ABCDEF012345678, 'mask': 0xFFF, 'exclude': 0x1F})
    requests = parse_requests(fake.written)
    assert sum(r[:3] == b'\x57\x00\x14' for r in requests) == 1, 'refused write was retried'
    assert fake.written_when_refused is not None
    later = parse_requests(fake.written[fake.written_when_refused:])
    assert not any(r[0] == 0x57 for r in later), 'writes sent after the refusal was seen'


def test_mdio_refusal_raises():
    fake = FakeTransport('A')
    fake.add_phy(1)
    device = Device(fake)
    fake.inject('refuse', lambda fake, request: request[:3] == b'\x57\x00\x50')
    with pytest.raises(Refused):
        device.mdio_write(1, 0, 0x1140)
    assert fake.phys[1][0] != 0x1140


def test_bad_opcode_reply_is_protocol_error():
    fake = FakeTransport('A')
    device = Device(fake)
    fake.inject('garble', lambda fake, request: request[:3] == b'\x57\x00\x14')
    with pytest.raises(ProtocolError):
        device.write('TICK', 3000)


def test_bad_opcode_in_a_window_is_protocol_error():
    fake = FakeTransport('B')
    fill_counters(fake, 'B')
    device = Device(fake)
    device.snapshot()
    fake.inject('garble', is_counter_read, skip=2)
    with pytest.raises(ProtocolError):
        device.counters()


def test_wrong_response_code_is_protocol_error():
    fake = FakeTransport('A')
    device = Device(fake)
    fake.inject('code', lambda fake, request: request[0] == 0x57)
    with pytest.raises(ProtocolError):
        device.write('TICK', 3000)


# MDIO
def test_mdio_back_to_back():
    fake = FakeTransport('B')
    for phy in (0, 1, 2, 3, 4, 5):
        fake.add_phy(phy)
    device = Device(fake)
    for phy in (0, 1, 2, 3, 4, 5):
        device.mdio_write(phy, 0, 0x1140)
        device.mdio_write(phy, 20, 0x0C00 + phy)
    for phy in (0, 1, 2, 3, 4, 5):
        assert device.mdio_read(phy, 20) == 0x0C00 + phy
        assert device.mdio_read(phy, 0) == 0x1140
    assert not fake.refusals
    assert len(fake.mdio_writes) == 12


def test_mdio_read_encoding():
    fake = FakeTransport('A')
    fake.add_phy(7, {2: 0x2000})
    device = Device(fake)
    assert device.mdio_read(7, 2) == 0x2000
    starts = [value for value in writes_to(fake, 0x0050) if value >> 31]
    assert starts == [(1 << 31) | (2 << 26) | (7 << 21) | (2 << 16)]
