import os
import time

import pytest

from pdctl.sim import SimTransport
from pdctl.transport import TransportTimeout

IMAGES = ["A", "B", "fallback"]
ID_BYTE = {"A": 0x41, "B": 0x42, "fallback": 0x46}
READY = 110e-6                      # the engine leaves its reset sweep at about 100 us
BUILD = os.environ.get("PD_COSIM_BUILD")


@pytest.fixture(params=IMAGES)
def sim(request):
    transport = SimTransport(request.param, build_dir=BUILD)
    transport.sleep(READY)
    yield transport
    transport.close()


def register_read(sim, address, timeout=20e-6):
    sim.write(bytes([0x52, address >> 8, address & 0xFF]))
    return sim.read(5, timeout)


def flash_command(sim, data):
    """One flash command as a transfer per byte, CS# released after the last."""
    request = bytearray()
    for k, value in enumerate(data):
        request += bytes([0x46, 1 if k == len(data) - 1 else 0, value])
    sim.write(bytes(request))
    response = sim.read(2 * len(data), 2e-6 * len(data) + 20e-6)
    assert len(response) == 2 * len(data)
    assert response[0::2] == bytes([0x66]) * len(data)
    return response[1::2]


def test_id(sim):
    response = register_read(sim, 0x0000)
    assert response == bytes([0x72, ID_BYTE[sim.variant], 0x01, 0x02, 0x01])


def test_flash_page_read(sim):
    page = bytes((7 * k + 3) & 0xFF for k in range(256))
    address = 0x400100
    sim.flash_poke(address, page)
    assert flash_command(sim, [0x9F, 0, 0, 0])[1:] == bytes([0xEF, 0x40, 0x18])
    data = flash_command(sim, [0x03, address >> 16, address >> 8 & 0xFF, address & 0xFF] + [0] * 256)
    assert data[4:] == page
    assert sim.flash_peek(address, 256) == page


def test_write_times_out_when_host_stops_reading(sim):
    """Responses fill the chip's buffer toward the host, the bridge stops reading, and write() waits."""
    sim.write_timeout = 200e-6
    requests = bytes([0x52, 0x00, 0x00]) * 1000
    started = sim.now()
    with pytest.raises(TransportTimeout):
        sim.write(requests)
    waited = sim.now() - started
    assert 199.99e-6 < waited < 210e-6
    assert sim.fifo_levels() == (sim.fifo_to_device, sim.fifo_to_host)

    # A usb reset purges both buffers. The bridge leaves its reset 4,096 core cycles (44 us)
    # after the clock returns and then answers the request waiting in the chip.
    sim.usb_reset(5e-6)
    assert sim.fifo_levels() == (0, 0)
    response = register_read(sim, 0x0000, timeout=60e-6)
    assert response == bytes([0x72, ID_BYTE[sim.variant], 0x01, 0x02, 0x01])


def test_read_waits_in_simulated_time(sim):
    started = sim.now()
    wall = time.monotonic()
    assert sim.read(1, 3e-6) == b""
    assert abs(sim.now() - started - 3e-6) < 1e-8
    assert time.monotonic() - wall < 30


@pytest.fixture
def fallback():
    transport = SimTransport("fallback", build_dir=BUILD)
    transport.sleep(READY)
    yield transport
    transport.close()


def register_write(sim, address, value):
    sim.write(bytes([0x57, address >> 8, address & 0xFF]) + value.to_bytes(4, "big"))
    response = sim.read(2, 20e-6)
    assert len(response) == 2 and response[0] == 0x77
    return response[1]


def flash_status(sim):
    return flash_command(sim, [0x05, 0])[1]


def test_flash_program_and_erase(fallback):
    sim = fallback
    address = 0x010000
    page = bytes((5 * k + 1) & 0xFF for k in range(256))

    # a program without write enable is ignored
    flash_command(sim, [0x02, 0x01, 0x00, 0x00, 0x12])
    assert flash_status(sim) == 0x00
    assert sim.flash_log() == []

    flash_command(sim, [0x06])
    assert flash_status(sim) == 0x02
    flash_command(sim, [0x02, 0x01, 0x00, 0x00] + list(page))
    started = sim.now()
    assert flash_status(sim) == 0x03

    # only the status read is answered while the page is programmed
    assert flash_command(sim, [0x9F, 0, 0, 0])[1:] == b"\xff\xff\xff"
    while flash_status(sim) & 0x01:
        pass
    assert 20e-6 <= sim.now() - started < 25e-6
    assert flash_status(sim) == 0x00
    assert flash_command(sim, [0x03, 0x01, 0x00, 0x00] + [0] * 256)[4:] == page

    flash_command(sim, [0x06])
    flash_command(sim, [0xD8, 0x01, 0x23, 0x45])
    started = sim.now()
    while flash_status(sim) & 0x01:
        pass
    assert 200e-6 <= sim.now() - started < 205e-6
    assert sim.flash_peek(0x010000, 0x10000) == b"\xff" * 0x10000
    assert [event[1:] for event in sim.flash_log()] == [("program", 0x010000, 256), ("erase", 0x010000, 65536)]


def test_flash_command_cut_by_usb_reset(fallback):
    """A usb reset inside a page program's data raises CS# mid-byte, so nothing is written."""
    sim = fallback
    flash_command(sim, [0x06])
    request = bytearray()
    data = [0x02, 0x40, 0x00, 0x00] + [0x00] * 256
    for k, value in enumerate(data):
        request += bytes([0x46, 1 if k == len(data) - 1 else 0, value])
    sim.write(bytes(request))
    sim.sleep(30e-6)
    sim.usb_reset(5e-6)
    assert sim.flash_log()[-1][1] == "abort"
    sim.sleep(50e-6)
    assert flash_status(sim) == 0x02
    assert sim.flash_peek(0x400000, 256) == b"\xff" * 256


def test_mdio_writes_to_every_phy(fallback):
    sim = fallback
    for phy in range(6):
        command = 1 << 31 | 1 << 26 | phy << 21 | 4 << 16 | 0x0100 + phy
        while register_write(sim, 0x0050, command) != 0:
            pass
    assert register_write(sim, 0x0050, 1 << 31 | 1 << 26 | 9 << 16) == 1
    while int.from_bytes(register_read(sim, 0x0050)[1:], "big") >> 31:
        pass
    assert [sim.mdio_phy_regs(phy)[4] for phy in range(6)] == [0x0100 + phy for phy in range(6)]


def test_sram_window_passes_only_its_steps():
    """Capture step k (0.167 k ns) reads right when early - 6.3 <= 0.167 k <= late + 0.367."""
    windows = {(3.8, 1.5): list(range(8)), (6.6, 0.5): [2, 3, 4, 5], (6.0, 0.2): [0, 1, 2, 3], (7.5, 1.5): []}
    with SimTransport("A", build_dir=BUILD) as sim:
        sim.sleep(READY)

        # W down to its floor, which ramps at one cycle in four for 3.96 ms
        assert register_write(sim, 0x0010, 938) == 0
        sim.sleep(4.0e-3)

        seen = {}
        for window in windows:
            sim.set_sram_window(*window)
            seen[window] = []
            for step in range(8):
                assert register_write(sim, 0x0038, step) == 0
                while int.from_bytes(register_read(sim, 0x0038)[1:], "big") >> 16 & 1:
                    pass
                frames = sum(sim.tool_frames(phy) for phy in (4, 5))
                errors = sum(sim.tool_fcs_errors(phy) for phy in (4, 5))
                sim.send_frames(0, 10, seed=step, length=(64, 128))
                sim.sleep(80e-6)
                assert sum(sim.tool_frames(phy) for phy in (4, 5)) - frames == 10
                if sum(sim.tool_fcs_errors(phy) for phy in (4, 5)) == errors:
                    seen[window].append(step)
        assert seen == windows


def test_case_run_passes_model_check():
    """A case's frames with host reads and a W write through the bridge, checked against the model."""
    case = os.path.join(os.path.dirname(__file__), "..", "..", "tests", "cases", "a_chain_mixed.case")
    with SimTransport("A", build_dir=BUILD, case=case) as sim:
        sim.sleep(READY)
        assert register_read(sim, 0x0000)[1] == 0x41
        assert register_write(sim, 0x0010, 90000) == 0
        sim.send_frames(2, 20, seed=5)
        sim.sleep(320e-6)
        sim.finish()
        assert not sim.run_failed
        passed, report = sim.check()
        assert passed, report

        # the checker sees one changed byte of a frame
        lines = sim.case_path.read_text().splitlines()
        frame = next(k for k, line in enumerate(lines) if line.startswith("F "))
        fields = lines[frame].split()
        fields[4] = fields[4][:60] + ("1" if fields[4][60] == "0" else "0") + fields[4][61:]
        lines[frame] = " ".join(fields)
        sim.case_path.write_text("\n".join(lines) + "\n")
        passed, report = sim.check()
        assert not passed
