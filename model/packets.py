"""Link packets: layout, payload packing and CRC-32 as the interface document gives them."""

import numpy as np

PACKET_WORDS = 128
HEADER_WORDS = 16
PATTERN = (0xFFFF, 0xFFFF, 0x0000, 0xBA98)

DATA = "data"
IDLE = "idle"
LOST = "lost"

CRC_POLY = 0x04C11DB7
CRC_INIT = 0xFFFFFFFF
CRC_XOR = 0xFFFFFFFF
CRC_CHECK = 0xFC891918


class PacketError(ValueError):
    pass


def _crc_table():
    table = []
    for byte in range(256):
        crc = byte << 24
        for _ in range(8):
            crc = ((crc << 1) ^ CRC_POLY) if crc & 0x80000000 else (crc << 1)
            crc &= 0xFFFFFFFF
        table.append(crc)
    return table


_TABLE = _crc_table()


def crc32_step(state, word):
    """Advance the raw CRC register (no final XOR) by one 16-bit word, MSB first."""
    for byte in ((word >> 8) & 0xFF, word & 0xFF):
        state = ((state << 8) & 0xFFFFFFFF) ^ _TABLE[((state >> 24) ^ byte) & 0xFF]
    return state


def crc32_bytes(data):
    state = CRC_INIT
    for byte in data:
        state = ((state << 8) & 0xFFFFFFFF) ^ _TABLE[((state >> 24) ^ byte) & 0xFF]
    return state ^ CRC_XOR


def crc32_words(words):
    state = CRC_INIT
    for word in words:
        state = crc32_step(state, int(word) & 0xFFFF)
    return state ^ CRC_XOR


if crc32_bytes(b"123456789") != CRC_CHECK:
    raise RuntimeError("CRC-32 self-check failed: check value is not 0xFC891918")


def payload_words(samples):
    return 3 * samples // 2


def pack_payload(values):
    """Pack (SAMPLES, 2) 12-bit I/Q into 16-bit words, I[11:0] then Q[11:0], MSB first."""
    values = np.asarray(values, dtype=np.int64)
    if values.ndim != 2 or values.shape[1] != 2 or values.shape[0] % 2:
        raise PacketError(f"payload must be (even SAMPLES, 2), got {values.shape}")
    if values.min(initial=0) < -2048 or values.max(initial=0) > 2047:
        raise PacketError("payload sample outside 12 bits")
    packed = ((values[:, 0] & 0xFFF) << 12) | (values[:, 1] & 0xFFF)
    pairs = (packed[0::2] << 24) | packed[1::2]
    words = np.stack([(pairs >> 32) & 0xFFFF, (pairs >> 16) & 0xFFFF, pairs & 0xFFFF], axis=1)
    return [int(w) for w in words.reshape(-1)]


def unpack_payload(words):
    words = np.asarray(words, dtype=np.int64).reshape(-1, 3)
    pairs = (words[:, 0] << 32) | (words[:, 1] << 16) | words[:, 2]
    packed = np.stack([(pairs >> 24) & 0xFFFFFF, pairs & 0xFFFFFF], axis=1).reshape(-1)
    values = np.stack([(packed >> 12) & 0xFFF, packed & 0xFFF], axis=1)
    return np.where(values >= 2048, values - 4096, values)


def build_packet(samples, link, slot, kind=IDLE, beam=0, subband=0, payload=None,
                 zero=(False, False), saturated=False, schedule_id=0, sequence=0,
                 seconds=0, ticks=0):
    """One 128-word packet. Idle packets ignore beam, subband and payload, lost ones the payload."""
    length = payload_words(samples)
    if samples % 2 or HEADER_WORDS + length + 2 > PACKET_WORDS:
        raise PacketError(f"SAMPLES = {samples} does not fit a packet")
    if kind not in (DATA, IDLE, LOST):
        raise PacketError(f"unknown packet kind {kind!r}")
    if not 0 <= slot < 128 or link not in (0, 1):
        raise PacketError(f"link {link} slot {slot} out of range")

    if kind == IDLE:
        beam, subband, saturated = 0, 0, False
    if kind != DATA:
        saturated = False
        body = [0] * length
    else:
        if payload is None:
            raise PacketError("data packet without payload")
        body = pack_payload(payload)
        if len(body) != length:
            raise PacketError(f"payload has {len(body)} words, expected {length}")
    if not (0 <= beam < 16 and 0 <= subband < 64):
        raise PacketError(f"beam {beam} subband {subband} out of range")

    words = list(PATTERN)
    words.append((kind == DATA) << 15 | (kind == LOST) << 14 | link << 13 | slot << 6)
    words.append(beam << 12 | subband << 6 | bool(zero[0]) << 5 | bool(zero[1]) << 4
                 | bool(saturated) << 3)
    sequence &= 0xFFFFFF
    words.append((schedule_id & 0xFF) << 8 | sequence >> 16)
    words.append(sequence & 0xFFFF)
    seconds &= 0xFFFFFFFF
    ticks &= 0xFFFFFFFF
    words += [seconds >> 16, seconds & 0xFFFF, ticks >> 16, ticks & 0xFFFF]
    words += [0] * 4
    words += body

    crc = crc32_words(words[4:])
    words += [crc >> 16, crc & 0xFFFF]
    words += [0] * (PACKET_WORDS - len(words))
    return words


def _decode(words, samples):
    length = payload_words(samples)
    end = HEADER_WORDS + length
    crc = crc32_words(words[4:end])
    if words[end] != crc >> 16 or words[end + 1] != crc & 0xFFFF:
        raise PacketError(f"CRC error: packet has {words[end]:04x}{words[end + 1]:04x}, "
                          f"computed {crc:08x}")
    if any(words[end + 2:]):
        raise PacketError("fill after the CRC is not zero")
    if any(words[12:16]):
        raise PacketError("words 12 to 15 are not zero")

    flags, ident = words[4], words[5]
    if flags & 0x3F or ident & 0x7:
        raise PacketError("reserved header bits set")
    valid, lost = bool(flags >> 15 & 1), bool(flags >> 14 & 1)
    if valid and lost:
        raise PacketError("valid and lost both set")
    kind = DATA if valid else LOST if lost else IDLE
    payload = unpack_payload(words[HEADER_WORDS:end])
    packet = {
        "kind": kind,
        "link": flags >> 13 & 1,
        "slot": flags >> 6 & 0x7F,
        "beam": ident >> 12,
        "subband": ident >> 6 & 0x3F,
        "zero": (bool(ident >> 5 & 1), bool(ident >> 4 & 1)),
        "saturated": bool(ident >> 3 & 1),
        "schedule_id": words[6] >> 8,
        "sequence": (words[6] & 0xFF) << 16 | words[7],
        "seconds": words[8] << 16 | words[9],
        "ticks": words[10] << 16 | words[11],
        "samples": samples,
        "payload": payload,
        "crc": crc,
    }
    if kind != DATA and payload.any():
        raise PacketError(f"{kind} packet with a non-zero payload")
    if kind == IDLE and (packet["beam"] or packet["subband"] or packet["saturated"]):
        raise PacketError("idle packet names a slice")
    if kind == LOST and packet["saturated"]:
        raise PacketError("lost packet with the saturation flag")
    return packet


def decode_packet(words, samples=None):
    """Check framing and CRC and return the fields. Without samples, the one size whose CRC holds."""
    words = [int(w) for w in words]
    if len(words) != PACKET_WORDS:
        raise PacketError(f"packet has {len(words)} words, expected {PACKET_WORDS}")
    if any(not 0 <= w <= 0xFFFF for w in words):
        raise PacketError("word outside 16 bits")
    if tuple(words[:4]) != PATTERN:
        raise PacketError("alignment words are " + " ".join(f"{w:04x}" for w in words[:4]))
    if samples is not None:
        return _decode(words, samples)

    found = []
    for size in range(2, 2 * (PACKET_WORDS - HEADER_WORDS - 2) // 3 + 1, 2):
        try:
            found.append(_decode(words, size))
        except PacketError:
            pass
    if len(found) != 1:
        raise PacketError("CRC error at every packet size" if not found
                          else "packet size is ambiguous")
    return found[0]


def write_packets(path, packets):
    with open(path, "w") as handle:
        for words in packets:
            handle.write("".join(f"{w:04x}\n" for w in words))


def read_packets(path):
    with open(path) as handle:
        words = [int(line, 16) for line in handle if line.strip()]
    if len(words) % PACKET_WORDS:
        raise PacketError(f"{path}: {len(words)} words is not a whole number of packets")
    return [words[i:i + PACKET_WORDS] for i in range(0, len(words), PACKET_WORDS)]
