"""Packet encoder, decoder and CRC-32 written from the interface document."""

PACKET_WORDS = 128
ALIGNMENT = (0xFFFF, 0xFFFF, 0x0000, 0xBA98)
POLYNOMIAL = 0x04C11DB7


class LinkError(Exception):
    pass


def payload_length(samples):
    return 3 * samples // 2


def crc32_bits(values, width):
    crc = 0xFFFFFFFF
    for value in values:
        for bit in range(width - 1, -1, -1):
            feedback = ((crc >> 31) ^ (value >> bit)) & 1
            crc = (crc << 1) & 0xFFFFFFFF
            if feedback:
                crc ^= POLYNOMIAL
    return crc ^ 0xFFFFFFFF


def crc32_words(words):
    return crc32_bits(words, 16)


def crc32_bytes(data):
    return crc32_bits(data, 8)


def pack_payload(values):
    """(I, Q) pairs of 12-bit signed values to 16-bit words, MSB first."""
    stream = 0
    bits = 0
    for real, imag in values:
        for component in (real, imag):
            if not -2048 <= component <= 2047:
                raise LinkError("sample component %d does not fit 12 bits" % component)
            stream = (stream << 12) | (component & 0xFFF)
            bits += 12
    if bits % 16:
        raise LinkError("odd number of samples")
    return [(stream >> (bits - 16 * (n + 1))) & 0xFFFF for n in range(bits // 16)]


def unpack_payload(words):
    stream = 0
    for word in words:
        stream = (stream << 16) | word
    count = len(words) * 16 // 24
    values = []
    for n in range(count):
        sample = (stream >> (24 * (count - 1 - n))) & 0xFFFFFF
        pair = []
        for field in (sample >> 12, sample & 0xFFF):
            pair.append(field - 4096 if field & 0x800 else field)
        values.append(tuple(pair))
    return values


def encode(samples, fields):
    """One packet from a dict of fields, the same names that decode returns."""
    length = payload_length(samples)
    valid = fields["kind"] == "data"
    lost = fields["kind"] == "lost"
    words = list(ALIGNMENT)
    words.append(valid << 15 | lost << 14 | fields["link"] << 13 | fields["slot"] << 6)
    words.append(fields["beam"] << 12 | fields["subband"] << 6 | fields["zero"][0] << 5
                 | fields["zero"][1] << 4 | fields["saturated"] << 3)
    words.append(fields["schedule_id"] << 8 | fields["sequence"] >> 16)
    words.append(fields["sequence"] & 0xFFFF)
    words += [fields["seconds"] >> 16, fields["seconds"] & 0xFFFF]
    words += [fields["ticks"] >> 16, fields["ticks"] & 0xFFFF]
    words += [0] * 4
    if valid:
        words += pack_payload(fields["payload"])
    else:
        words += [0] * length
    crc = crc32_words(words[4:])
    words += [crc >> 16, crc & 0xFFFF]
    words += [0] * (PACKET_WORDS - len(words))
    return words


def decode(words, samples):
    """Fields of one packet, or LinkError on any framing, field or CRC fault."""
    length = payload_length(samples)
    if len(words) != PACKET_WORDS:
        raise LinkError("packet of %d words" % len(words))
    if any(not 0 <= word <= 0xFFFF for word in words):
        raise LinkError("word out of 16-bit range")
    if tuple(words[:4]) != ALIGNMENT:
        raise LinkError("alignment words %s" % " ".join("%04x" % w for w in words[:4]))

    crc = crc32_words(words[4:16 + length])
    received = words[16 + length] << 16 | words[17 + length]
    if crc != received:
        raise LinkError("CRC %08x, computed %08x" % (received, crc))

    # Reserved bits and padding
    if words[4] & 0x3F or words[5] & 0x7 or any(words[12:16]):
        raise LinkError("reserved header bits set")
    if any(words[18 + length:]):
        raise LinkError("padding after the CRC is not zero")

    valid = words[4] >> 15 & 1
    lost = words[4] >> 14 & 1
    if valid and lost:
        raise LinkError("valid and lost both set")
    fields = {
        "kind": "data" if valid else "lost" if lost else "idle",
        "link": words[4] >> 13 & 1,
        "slot": words[4] >> 6 & 0x7F,
        "beam": words[5] >> 12,
        "subband": words[5] >> 6 & 0x3F,
        "zero": (bool(words[5] >> 5 & 1), bool(words[5] >> 4 & 1)),
        "saturated": bool(words[5] >> 3 & 1),
        "schedule_id": words[6] >> 8,
        "sequence": (words[6] & 0xFF) << 16 | words[7],
        "seconds": words[8] << 16 | words[9],
        "ticks": words[10] << 16 | words[11],
        "payload": unpack_payload(words[16:16 + length]),
        "crc": crc,
    }
    if fields["slot"] >= 2 * samples:
        raise LinkError("slot %d beyond %d slots" % (fields["slot"], 2 * samples))
    if fields["kind"] != "data" and any(words[16:16 + length]):
        raise LinkError("%s packet with a payload" % fields["kind"])
    if fields["kind"] == "idle" and (fields["beam"] or fields["subband"] or fields["saturated"]):
        raise LinkError("idle packet names a slice or saturation")
    return fields
