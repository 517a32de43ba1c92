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
    assert response == bytes([0x72, ID_BYTE[sim.variant], 0x01, 0x00, 0x00])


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
    assert response == bytes([0x72, ID_BYTE[sim.variant], 0x01, 0x00, 0x00])


def test_read_waits_in_simulated_time(sim):
    started = sim.now()
    wall = time.monotonic()
    assert sim.read(1, 3e-6) == b""
    assert abs(sim.now() - started - 3e-6) < 1e-8
    assert time.monotonic() - wall < 30
