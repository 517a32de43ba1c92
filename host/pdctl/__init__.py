from .device import (Device, Identity, IdentityRow, PdError, ProtocolError, Refused, SLOTS,
                     Unknown)
from .transport import Transport, TransportTimeout
