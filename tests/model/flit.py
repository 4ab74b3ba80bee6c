FLIT_BYTES = 256
TLP_DW = 59
DLP_OFFSET = 236
CRC_OFFSET = 242
FEC_OFFSET = 250

CRC_POLY = 0x42F0E1EBA9EA3693
MASK64 = (1 << 64) - 1

FLIT_IDLE = 0
FLIT_PAYLOAD = 1

DLLP_ACK = 0x01
DLLP_NAK = 0x02
DLLP_FC_POSTED = 0x10
DLLP_FC_NONPOSTED = 0x11
DLLP_FC_COMPLETION = 0x12


def crc64(data):
    crc = MASK64
    for byte in data:
        for bit in range(8):
            feedback = (crc >> 63) ^ ((byte >> bit) & 1)
            crc = (crc << 1) & MASK64
            if feedback:
                crc ^= CRC_POLY
    return crc


# GF(2^8), x^8 + x^4 + x^3 + x^2 + 1, alpha = 2
GF_EXP = [0] * 510
GF_LOG = [0] * 256
_value = 1
for _power in range(255):
    GF_EXP[_power] = _value
    GF_LOG[_value] = _power
    _value <<= 1
    if _value & 0x100:
        _value ^= 0x11D
for _power in range(255, 510):
    GF_EXP[_power] = GF_EXP[_power - 255]


def gf_mul(a, b):
    if a == 0 or b == 0:
        return 0
    return GF_EXP[GF_LOG[a] + GF_LOG[b]]


def gf_div(a, b):
    if a == 0:
        return 0
    return GF_EXP[(GF_LOG[a] - GF_LOG[b]) % 255]


def interleave_positions(interleave):
    return [j for j in range(FLIT_BYTES) if j % 3 == interleave]


def syndromes(flit, interleave):
    s0 = 0
    s1 = 0
    for j in interleave_positions(interleave):
        p = j // 3
        s0 ^= flit[j]
        s1 ^= gf_mul(flit[j], GF_EXP[p])
    return s0, s1


def fec_encode(flit):
    flit = bytearray(flit)
    for j in range(FEC_OFFSET, FLIT_BYTES):
        flit[j] = 0
    for interleave in range(3):
        checks = [j for j in range(FEC_OFFSET, FLIT_BYTES) if j % 3 == interleave]
        s0, s1 = syndromes(flit, interleave)
        pa = checks[0] // 3
        pb = checks[1] // 3
        alpha_a = GF_EXP[pa]
        alpha_b = GF_EXP[pb]
        y = gf_div(s1 ^ gf_mul(s0, alpha_a), alpha_a ^ alpha_b)
        x = s0 ^ y
        flit[checks[0]] = x
        flit[checks[1]] = y
    return flit


def fec_decode(flit):
    """Return (corrected bytes, status) with status clean, corrected or uncorrectable."""
    flit = bytearray(flit)
    status = "clean"
    for interleave in range(3):
        s0, s1 = syndromes(flit, interleave)
        if s0 == 0 and s1 == 0:
            continue
        if s0 == 0 or s1 == 0:
            return flit, "uncorrectable"
        p = (GF_LOG[s1] - GF_LOG[s0]) % 255
        if 3 * p + interleave >= FLIT_BYTES:
            return flit, "uncorrectable"
        flit[3 * p + interleave] ^= s0
        status = "corrected"
    return flit, status


def dlp_bytes(flit_type, seq, dllp=None):
    """dllp is None, ('ack', seq), ('nak', seq), ('fc', type, hdr, data) or ('raw', b2, b3, b4, b5)."""
    dlp = bytearray(6)
    dlp[0] = ((flit_type & 3) << 6) | ((seq >> 8) & 3)
    dlp[1] = seq & 0xFF
    if dllp is None:
        dlp[2] = 0x00
    elif dllp[0] in ("ack", "nak"):
        dlp[2] = DLLP_ACK if dllp[0] == "ack" else DLLP_NAK
        dlp[3] = dllp[1] & 0xFF
        dlp[4] = (dllp[1] >> 8) & 3
    elif dllp[0] == "fc":
        dlp[2] = DLLP_FC_POSTED + dllp[1]
        dlp[3] = dllp[2] & 0xFF
        dlp[4] = dllp[3] & 0xFF
        dlp[5] = (dllp[3] >> 8) & 0xF
    elif dllp[0] == "raw":
        dlp[2:6] = bytes(dllp[1:5])
    return dlp


def build_flit(tlp_bytes, flit_type, seq, dllp=None):
    assert len(tlp_bytes) == 4 * TLP_DW
    flit = bytearray(FLIT_BYTES)
    flit[0:DLP_OFFSET] = tlp_bytes
    flit[DLP_OFFSET:CRC_OFFSET] = dlp_bytes(flit_type, seq, dllp)
    crc = crc64(flit[0:CRC_OFFSET])
    flit[CRC_OFFSET:FEC_OFFSET] = crc.to_bytes(8, "little")
    return fec_encode(flit)


def crc_good(flit):
    return crc64(flit[0:CRC_OFFSET]) == int.from_bytes(flit[CRC_OFFSET:FEC_OFFSET], "little")
