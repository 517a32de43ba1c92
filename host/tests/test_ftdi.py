import pytest

import ftdi1  # noqa: F401  (Debian python3-ftdi1, which FtdiTransport loads when used)

from pdctl.ftdi import FtdiTransport


def test_missing_chip_is_a_clear_error():
    with pytest.raises(OSError, match='open s:0x0403:0x6014:PD-NONE'):
        FtdiTransport('s:0x0403:0x6014:PD-NONE')
