import pytest

import pdctl.__main__ as cli
from fake import FakeTransport, parse_requests
from pdctl import config
from pdctl.device import Device, PdError, Refused

FRAME_MAX = 0x003C
CONTROL = 0x0004


def register_writes(fake, start=0):
    return [(request[1] << 8 | request[2], int.from_bytes(request[3:7], 'big'))
            for request in parse_requests(fake.written[start:]) if request[0] == 0x57]


def settings_file(tmp_path, text):
    path = tmp_path / 'settings.txt'
    path.write_text(text)
    return str(path)


# SETTINGS FILE
@pytest.mark.parametrize('text, value', [('frame-max 1518', 1518), ('frame-max 9600', 9600),
                                         ('frame-max 0x2400', 9216)])
def test_frame_max_setting(tmp_path, text, value):
    assert config.parse_settings(settings_file(tmp_path, text + '\n')) == {'frame_max': value}


@pytest.mark.parametrize('text', ['frame-max 1517', 'frame-max 9601', 'frame-max', 'frame-max 1518 9600',
                                  'frame-max 2000\nframe-max 3000', 'frame-max big'])
def test_bad_frame_max_setting(tmp_path, text):
    with pytest.raises(config.ConfigError):
        config.parse_settings(settings_file(tmp_path, text + '\n'))


# WRITE WITH INGEST STOPPED
@pytest.mark.parametrize('variant', ['A', 'B'])
def test_frame_max_stops_and_restarts_ingest(variant):
    """With ingest running the write is framed by CONTROL writes that stop and restore it, and
    the value is read back."""
    fake = FakeTransport(variant)
    device = Device(fake)
    start = len(fake.written)
    assert device.set_frame_max(1518) == 1518
    assert fake.register_value('FRAME_MAX') == 1518
    assert register_writes(fake, start) == [(CONTROL, 0x2), (FRAME_MAX, 1518), (CONTROL, 0x3)]
    assert fake.register_value('CONTROL') == 0x3
    assert (0x52, 0x00, FRAME_MAX) in [tuple(r) for r in parse_requests(fake.written[start:])]
    assert not fake.refusals


def test_frame_max_leaves_stopped_ingest_alone():
    fake = FakeTransport('B')
    device = Device(fake)
    device.stop()
    start = len(fake.written)
    assert device.set_frame_max(9000) == 9000
    assert register_writes(fake, start) == [(FRAME_MAX, 9000)]
    assert fake.register_value('CONTROL') == 0x2


def test_frame_max_written_while_ingest_runs_is_refused_by_the_bridge():
    """The fake refuses like the register block, so a plain write while ingest runs fails."""
    fake = FakeTransport('A')
    device = Device(fake)
    with pytest.raises(Refused):
        device.write('FRAME_MAX', 2000)
    assert fake.register_value('FRAME_MAX') == 9600


def test_refused_frame_max_is_an_error_and_ingest_comes_back():
    fake = FakeTransport('A')
    device = Device(fake)
    fake.inject('refuse', lambda fake, request: request[:3] == b'\x57\x00\x3c')
    with pytest.raises(Refused):
        device.set_frame_max(4000)
    assert fake.register_value('FRAME_MAX') == 9600
    assert fake.register_value('CONTROL') == 0x3


@pytest.mark.parametrize('value', [1517, 9601, 0])
def test_frame_max_out_of_range_writes_nothing(value):
    fake = FakeTransport('A')
    device = Device(fake)
    start = len(fake.written)
    with pytest.raises(PdError):
        device.set_frame_max(value)
    assert register_writes(fake, start) == []


def test_frame_max_read_back_must_match(monkeypatch):
    fake = FakeTransport('B')
    device = Device(fake)
    original = fake._write_register

    def off_by_one(address, value):
        status = original(address, value)
        if address == FRAME_MAX and not status:
            fake.values['FRAME_MAX'] = value - 1
        return status
    monkeypatch.setattr(fake, '_write_register', off_by_one)
    with pytest.raises(PdError, match='FRAME_MAX reads 4999 after a write of 5000'):
        device.set_frame_max(5000)
    assert fake.register_value('CONTROL') == 0x3


def test_settings_write_frame_max_last_with_ingest_stopped():
    fake = FakeTransport('A')
    device = Device(fake)
    written = device.apply_settings({'window': 938, 'tick': 7663, 'frame_max': 2000})
    assert written == [('WINDOW', 938), ('TICK', 7663), ('FRAME_MAX', 2000)]
    assert fake.register_value('FRAME_MAX') == 2000
    assert fake.register_value('CONTROL') == 0x3


def test_settings_refuse_frame_max_out_of_range_before_writing():
    fake = FakeTransport('A')
    device = Device(fake)
    start = len(fake.written)
    with pytest.raises(PdError):
        device.apply_settings({'window': 938, 'frame_max': 12000})
    assert register_writes(fake, start) == []


# COMMAND LINE
def run_cli(monkeypatch, fake, argv):
    monkeypatch.setattr(cli, 'open_transport', lambda args: fake)
    return cli.main(['--sim', 'A'] + argv)


def test_frame_max_command(monkeypatch, capsys):
    fake = FakeTransport('A')
    assert run_cli(monkeypatch, fake, ['frame-max', '1518']) == 0
    assert 'FRAME_MAX = 1518' in capsys.readouterr().out
    assert run_cli(monkeypatch, FakeTransport('A'), ['frame-max', '9601']) == 1
    assert 'outside 1518 to 9600' in capsys.readouterr().err


@pytest.mark.parametrize('variant', ['A', 'B'])
def test_snapshot_prints_tx_underrun_and_the_identity(monkeypatch, capsys, variant):
    fake = FakeTransport(variant)
    tool = {'A': 4, 'B': 5}[variant]
    for name, value in (('ADMITTED', 10), ('TX_HELD', 2), ('TX_FRAMES', 8), ('TX_UNDERRUN', 1),
                        ('TX_RESET_DROP', 3)):
        fake.set_counter(name, tool, value)
    assert run_cli(monkeypatch, fake, ['snapshot']) == 0
    out = capsys.readouterr().out
    assert any(line.split()[0] == 'TX_UNDERRUN' for line in out.splitlines() if line.strip())
    assert 'ADMITTED + TX_HELD = TX_FRAMES + TX_UNDERRUN + TX_RESET_DROP' in out
    assert '%8d  10 + 2 = 12, 8 + 1 + 3 = 12  holds' % tool in out

    fake.set_counter('TX_UNDERRUN', tool, 0)
    assert run_cli(monkeypatch, fake, ['snapshot']) == 1
    assert '8 + 0 + 3 = 11  FAILS' in capsys.readouterr().out
