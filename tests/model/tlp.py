POSTED = 0
NONPOSTED = 1
COMPLETION = 2

PREFIX = 0x8D

# type: (base DW, data, class)
TYPES = {
    0x03: (3, False, NONPOSTED),
    0x20: (4, False, NONPOSTED),
    0x4C: (3, True, NONPOSTED),
    0x40: (3, True, POSTED),
    0x60: (4, True, POSTED),
    0x30: (4, False, POSTED),
    0x70: (4, True, POSTED),
    0x0A: (3, False, COMPLETION),
    0x4A: (3, True, COMPLETION),
}

MPS_BYTES = {0: 128, 1: 256, 2: 512, 3: 512}


def header_dw0(tlp_type, length=0, ohc=0, tc=0, attr=0, ts=0):
    length &= 0x3FF
    return ((tlp_type & 0xFF)
            | ((ohc & 0x1F) << 8)
            | ((tc & 7) << 13)
            | (((length >> 8) & 3) << 16)
            | ((attr & 7) << 18)
            | ((ts & 7) << 21)
            | ((length & 0xFF) << 24))


def field_type(dw):
    return dw & 0xFF


def field_ohc(dw):
    return (dw >> 8) & 0x1F


def field_length(dw):
    length = ((dw >> 24) & 0xFF) | (((dw >> 16) & 3) << 8)
    return 1024 if length == 0 else length


def base_size(tlp_type):
    return 4 if tlp_type & 0x20 else 3


def has_data(tlp_type):
    return bool(tlp_type & 0x40)


def ohc_count(dw):
    return bin(field_ohc(dw) & 7).count("1")


def make_tlp(rng, tlp_type, length=None, ohc=0, prefixes=0, payload=None, tag=0, raw_dw0=None):
    """Build the DW list of one TLP. length is in DW; payload is bytes when given."""
    dws = []
    for _ in range(prefixes):
        dws.append(PREFIX | (rng.getrandbits(24) << 8))
    if length is None:
        length = 1
    dw0 = header_dw0(tlp_type, length, ohc, rng.getrandbits(3), rng.getrandbits(3), rng.getrandbits(3))
    if raw_dw0 is not None:
        dw0 = raw_dw0
    dws.append(dw0)
    for index in range(1, base_size(tlp_type)):
        if index == 1:
            dws.append(((tag & 0xFFFF) << 16) | rng.getrandbits(16))
        else:
            dws.append(rng.getrandbits(32))
    for _ in range(ohc_count(dw0)):
        dws.append(rng.getrandbits(32))
    if has_data(tlp_type):
        count = field_length(dw0)
        if payload is None:
            payload = bytes(rng.getrandbits(8) for _ in range(4 * count))
        assert len(payload) == 4 * count
        for index in range(count):
            dws.append(int.from_bytes(payload[4 * index:4 * index + 4], "little"))
    return dws


class Framer:
    """TLP framing across flits, DW by DW."""

    def __init__(self):
        self.current = []

    def copy(self):
        other = Framer()
        other.current = list(self.current)
        return other

    def idle(self):
        return not self.current

    def total(self):
        prefixes = 0
        while prefixes < len(self.current) and field_type(self.current[prefixes]) & 0x80:
            prefixes += 1
        if prefixes >= len(self.current):
            return None
        dw0 = self.current[prefixes]
        tlp_type = field_type(dw0)
        size = prefixes + base_size(tlp_type) + ohc_count(dw0)
        if has_data(tlp_type):
            size += field_length(dw0)
        return size

    def push(self, dw):
        if not self.current:
            if field_type(dw) == 0:
                return None
        self.current.append(dw)
        total = self.total()
        if total is not None and len(self.current) == total:
            dws = self.current
            self.current = []
            return dws
        return None


def decode(dws, mps):
    prefixes = 0
    while field_type(dws[prefixes]) & 0x80:
        prefixes += 1
    dw0 = dws[prefixes]
    tlp_type = field_type(dw0)
    header_length = prefixes + base_size(tlp_type) + ohc_count(dw0)
    data = has_data(tlp_type)
    length = field_length(dw0) if data else 0
    malformed = []
    if tlp_type not in TYPES or any(field_type(dws[i]) != PREFIX for i in range(prefixes)):
        malformed.append(1)
    if field_ohc(dw0) & 0x18:
        malformed.append(2)
    if header_length > 8:
        malformed.append(3)
    if data and 4 * length > MPS_BYTES[mps]:
        malformed.append(4)
    payload = b"".join(dw.to_bytes(4, "little") for dw in dws[header_length:])
    cls = TYPES[tlp_type][2] if tlp_type in TYPES else None
    return {
        "header": dws[:header_length],
        "header_length": header_length,
        "class": cls,
        "payload": payload,
        "malformed": malformed,
    }


def credits(tlp):
    if tlp["class"] == COMPLETION:
        return 0, 0
    return 1, (len(tlp["payload"]) + 15) // 16


def blocks(tlp):
    return (len(tlp["payload"]) + 31) // 32
