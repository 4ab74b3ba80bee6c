import flit as fl
import tlp as tl
from lanes import LANES


class Partner:
    """Link partner transmitter: TLP packing into flits, DLLPs, ordered sets, replays and errors."""

    def __init__(self, rng, os_every=24, skp_counts=None, stream=None):
        self.rng = rng
        self.seq = 1
        self.stream = [] if stream is None else stream
        self.sent = {}
        self.pending = []
        self.os_every = os_every
        self.skp_counts = skp_counts
        self.flits_since_os = 0
        self.next_errors = []
        self.next_dllp = None
        self.dllp_source = None
        self.tag = 0
        self.flit_count = 0

    # ordered sets and marks
    def ordered_set(self, counts=None):
        if counts is None:
            if self.skp_counts is not None:
                counts = self.skp_counts(self.rng)
            else:
                counts = [self.rng.randint(1, 4) for _ in range(LANES)]
        seeds = [self.rng.randint(1, (1 << 23) - 1) for _ in range(LANES)]
        self.stream.append(("os", list(counts), seeds))
        self.flits_since_os = 0

    def mark(self, name):
        self.stream.append(("mark", name))

    # flits
    def corrupt_next(self, errors):
        self.next_errors.extend(errors)

    def dllp(self):
        if self.next_dllp is not None:
            dllp = self.next_dllp
            self.next_dllp = None
            return dllp
        if self.dllp_source is not None:
            return self.dllp_source(self)
        return None

    def put(self, data):
        if self.os_every and self.flits_since_os >= self.os_every:
            self.ordered_set()
        data = bytearray(data)
        errors = []
        for error in self.next_errors:
            errors.extend(error(bytes(data)) if callable(error) else [error])
        for position, value in errors:
            data[position] ^= value
        self.next_errors = []
        self.stream.append(("flit", bytes(data)))
        self.flits_since_os += 1
        self.flit_count += 1

    def emit_payload(self):
        tlp_bytes = b"".join(dw.to_bytes(4, "little") for dw in self.pending)
        self.pending = []
        data = fl.build_flit(tlp_bytes, fl.FLIT_PAYLOAD, self.seq, self.dllp())
        self.sent[self.seq] = data
        self.seq = (self.seq + 1) % 1024
        self.put(data)

    def idle(self, dllp=None):
        assert not self.pending, "an idle flit inside a TLP"
        if dllp is not None:
            self.next_dllp = dllp
        data = fl.build_flit(bytes(4 * fl.TLP_DW), fl.FLIT_IDLE, self.rng.getrandbits(10), self.dllp())
        self.put(data)

    def replay(self, first, last):
        assert not self.pending
        seq = first
        while True:
            self.put(self.sent[seq])
            if seq == last:
                break
            seq = (seq + 1) % 1024

    # TLP packing
    def dw(self, value):
        self.pending.append(value)
        if len(self.pending) == fl.TLP_DW:
            self.emit_payload()

    def send(self, dws):
        for value in dws:
            self.dw(value)

    def nop(self, count=1):
        for _ in range(count):
            self.dw(0)

    def position(self):
        return len(self.pending)

    def align(self, modulo, residue=0):
        while len(self.pending) % modulo != residue:
            self.nop()

    def flush(self):
        while self.pending:
            self.nop()

    def new_tag(self):
        self.tag = (self.tag + 1) & 0xFFFF
        return self.tag

    def tlp(self, tlp_type, length=None, **options):
        dws = tl.make_tlp(self.rng, tlp_type, length, tag=self.new_tag(), **options)
        self.send(dws)
        return dws

    def bytes_tlp(self, tlp_type, payload_bytes, **options):
        """A TLP of payload_bytes, rounded up to whole DW."""
        return self.tlp(tlp_type, (payload_bytes + 3) // 4, **options)


# error patterns
def correctable(rng, interleaves=(0, 1, 2)):
    errors = []
    for interleave in interleaves:
        position = rng.choice(fl.interleave_positions(interleave))
        errors.append((position, rng.randint(1, 255)))
    return errors


def miscorrection(rng, interleave=None, base=None):
    """Two bad bytes in one interleave that the decoder takes for one error at a third position."""
    if interleave is None:
        interleave = rng.randint(0, 2)
    positions = fl.interleave_positions(interleave)
    while True:
        first, second = rng.sample(positions, 2)
        e1 = rng.randint(1, 255)
        e2 = rng.randint(1, 255)
        s0 = e1 ^ e2
        s1 = fl.gf_mul(e1, fl.GF_EXP[first // 3]) ^ fl.gf_mul(e2, fl.GF_EXP[second // 3])
        if s0 == 0 or s1 == 0:
            continue
        p = (fl.GF_LOG[s1] - fl.GF_LOG[s0]) % 255
        if 3 * p + interleave >= fl.FLIT_BYTES:
            continue
        errors = [(first, e1), (second, e2)]
        if base is not None:
            data = bytearray(base)
            for position, value in errors:
                data[position] ^= value
            corrected, status = fl.fec_decode(data)
            if status != "corrected" or fl.crc_good(corrected):
                continue
        return errors


def uncorrectable(rng, interleave=None):
    """Two bad bytes of one value in one interleave: S0 is 0 and S1 is not."""
    if interleave is None:
        interleave = rng.randint(0, 2)
    first, second = rng.sample(fl.interleave_positions(interleave), 2)
    value = rng.randint(1, 255)
    return [(first, value), (second, value)]


def out_of_range(rng, interleave=None):
    """Two bad bytes whose error position lies outside the interleave."""
    if interleave is None:
        interleave = rng.randint(0, 2)
    positions = fl.interleave_positions(interleave)
    while True:
        first, second = rng.sample(positions, 2)
        e1 = rng.randint(1, 255)
        e2 = rng.randint(1, 255)
        s0 = e1 ^ e2
        s1 = fl.gf_mul(e1, fl.GF_EXP[first // 3]) ^ fl.gf_mul(e2, fl.GF_EXP[second // 3])
        if s0 == 0 or s1 == 0:
            continue
        p = (fl.GF_LOG[s1] - fl.GF_LOG[s0]) % 255
        if 3 * p + interleave >= fl.FLIT_BYTES:
            return [(first, e1), (second, e2)]
